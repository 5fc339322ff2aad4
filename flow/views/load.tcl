source $::env(PLATFORM_TCL)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_DATABASE)

# PARASITICS
# An unrouted database gets placement estimates, so that the views can be tried before routing.
source [file join [file dirname [info script]] routed.tcl]
if {$routed} {
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_FOLDER)/caroni_imd.spef
  }
} else {
  utl::warn FLW 952 "$::env(VIEWS_DATABASE) is not routed, so timing rests on placement estimates"
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
