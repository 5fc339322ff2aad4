set corner $::env(VIEWS_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the model is written
# from a copy of the functional constraints without set_driving_cell.
set constraints $::env(LOG_DIR)/liberty_$corner.sdc
set input [open flow/func.sdc]
set output [open $constraints w]
foreach line [split [read $input] "\n"] {
  if {![string match "set_driving_cell *" $line]} { puts $output $line }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $constraints

# TIMING MODEL
# The fakeram Liberty is one typical view, so arcs through the SRAMs are estimates at both corners.
write_timing_model -scene $corner -library_name caroni_imd_$corner -cell_name caroni_imd \
  $::env(VIEWS_FOLDER)/caroni_imd_$corner.lib
