read_db $::env(SCAN_DATABASE)

source flow/views/physical_cells.tcl
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
