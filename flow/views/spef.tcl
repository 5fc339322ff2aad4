read_db $::env(VIEWS_DATABASE)

# ROUTING
# On an unrouted database extract_parasitics finds nothing and write_spef writes no file, both
# without an error, so the step stops here instead.
source [file join [file dirname [info script]] routed.tcl]
if {!$routed} { utl::error FLW 951 "$::env(VIEWS_DATABASE) has no routing to extract" }

# EXTRACTION
# The platform has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_FOLDER)/caroni_imd.spef

# Extraction leaves a capacitance summary in the working folder.
file delete caroni_imd.totCap
