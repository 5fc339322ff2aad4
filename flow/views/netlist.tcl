read_db $::env(VIEWS_DATABASE)

source [file join [file dirname [info script]] physical_cells.tcl]

# NETLISTS
# The power-aware netlist keeps every cell, so that it can serve LVS at the top.
write_verilog -remove_cells $physical $::env(VIEWS_FOLDER)/caroni_imd.v
write_verilog -include_pwr_gnd $::env(VIEWS_FOLDER)/caroni_imd_power.v
