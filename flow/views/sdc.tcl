# Both corners are loaded, so that each delay references the register nearest the mean clock
# arrival at both.
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

# The flow leaves scan_en free in functional mode. The hand-off constraints hold it low, as
# sign-off does.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# Port budgets count from the mean clock arrival at the registers, measured on the tree.
set ::clock_tree_built 1
set mode $::env(VIEWS_MODE)
read_sdc flow/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_FOLDER)/caroni_imd_$mode.sdc
