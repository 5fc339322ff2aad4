read_db $::env(VIEWS_DATABASE)

# PHYSICAL-ONLY CELLS
# Fill, decap and tap cells have supply pins only.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

# NETLISTS
# The power-aware netlist keeps every cell, so that it can serve LVS at the top.
write_verilog -remove_cells $physical $::env(VIEWS_FOLDER)/caroni_imd.v
write_verilog -include_pwr_gnd $::env(VIEWS_FOLDER)/caroni_imd_power.v
