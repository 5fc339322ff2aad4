read_db $::env(SCAN_DATABASE)

# Tap, fill and decap cells have supply pins only and no simulation model.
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
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
