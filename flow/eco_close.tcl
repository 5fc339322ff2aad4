set started [clock seconds]

# ECO CLOSING ROUND, ON TRIAL
# The ECO stage (flow/eco.tcl) takes every wire out and routes the whole block again, which moves
# the slack of paths that it never touched. On the base of 095b9d3 it repaired hold to
# 8 ps on its estimates, and its own extraction after the reroute then gave -1.51 ps at FF, where
# sign-off gave -1.42 ps on the same path (scan_in[3] to u_pred.bil_w_third SI). This round reads
# sign-off's parasitics of the ECO stage's database, mends only the endpoints that miss its
# margins, and routes again only the nets that it changes and the nets beside its new cells, so
# that every other wire, and the slack of every other path, stays as sign-off measured it.

# LIBRARIES, DATABASE, PARASITICS AND CONSTRAINTS
# As in the ECO stage: the parasitics are read before the constraints, since the port budgets
# pick their reference register from the clock arrivals when the constraints are read, and the scan
# enable is left free, so that the shift paths are timed too.
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set spef_names {slow SS fast FF}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_names $corner].spef
}
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# MARGINS
# Only the nets that this round changes are routed again, so its estimates move little: a hold
# endpoint is mended up to 4 ps, and a delay that would leave the endpoint's setup slack under 5 ps
# is taken out again. Setup is repaired, to 5 ps, only where it misses, by sizing within each cell's
# footprint. On the base of 095b9d3 a size-up made for margin alone (2.8 ps at SS) left the scan
# enable pin of a flop beside it without an access point (DRT-1231), where the router kept the
# other wires.
set hold_target [expr {[info exists ::env(ECO_CLOSE_HOLD_MARGIN)] ? $::env(ECO_CLOSE_HOLD_MARGIN) : 4}]
set setup_floor [expr {[info exists ::env(ECO_CLOSE_SETUP_MARGIN)] ? $::env(ECO_CLOSE_SETUP_MARGIN) : 5}]
set delay_master BUFx2_ASAP7_75t_R
set delay_chain 3

proc worst {side corner} {
  set path [find_timing_paths -path_delay $side -scenes $corner]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

proc figures {label} {
  set line "ECO closing round, $label:"
  foreach corner $::env(CORNERS) {
    append line [format " setup/%s %.2f ps, hold/%s %.2f ps," $corner [worst max $corner] $corner [worst min $corner]]
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr count }
  }
  append line " setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min],"
  append line " cells $count"
  puts $line
}

# Pins of each signal net, with the master, place and orientation of their cells.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Slack of one endpoint pin at one corner.
proc endpoint_slack {pin side corner} {
  set path [find_timing_paths -path_delay $side -scenes $corner -to $pin]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

proc hold_slack {pin} {
  return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) { endpoint_slack $pin min $corner }]]
}

proc setup_slack {pin} {
  return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) { endpoint_slack $pin max $corner }]]
}

figures "sign-off's parasitics"

set hold_short {}
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port] && [lsearch -exact $hold_short $pin] < 0} { lappend hold_short $pin }
  }
}
set setup_short [expr {min([worst max slow], [worst max fast]) < 0}]
if {[llength $hold_short] == 0 && !$setup_short} {
  # Nothing misses: the ECO stage's database is written on unchanged.
  utl::info FLW 987 "every endpoint meets the closing margins; the database is kept"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 988 "ECO closing round took [expr {[clock seconds] - $started}] s"
  exit
}

# STARTING STATE
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
remove_fillers
global_route -start_incremental
# Sign-off's parasitics stay on every net that is left alone, and a changed net is estimated from
# its Steiner tree, as in the ECO stage.
est::set_parasitics_src placement

# SETUP
if {$setup_short} {
  repair_timing -setup -setup_margin $setup_floor -max_iterations 100 -match_cell_footprint -skip_pin_swap \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
  figures "setup sized (estimate)"
}

# HOLD
# Each short endpoint gets a chain of up to three delay buffers in front of its pin, placed at the
# pin. A buffer that would leave the endpoint's setup slack under the floor is taken out again,
# and the endpoint is reported.
set delay_buffers 0
# Takes a buffer out and joins its loads to its input net.
proc remove_delay {name} {
  set buffer [[ord::get_db_block] findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] { if {[$iterm getInst] ne $buffer} { lappend loads $iterm } }
  odb::dbInst_destroy $buffer
  foreach iterm $loads { $iterm connect $input }
  odb::dbNet_destroy $output
}
set microns [$block getDbUnitsPerMicron]
foreach pin $hold_short {
  set name [get_full_name $pin]
  set inserted 0
  while {[hold_slack $pin] < $hold_target && $inserted < $delay_chain} {
    incr delay_buffers
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_master -load_pins [list $pin] \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name eco_close_$delay_buffers -net_name eco_close_net_$delay_buffers
    # insert_buffer may append a number to the names, so the buffer is found from the pin.
    set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    if {[setup_slack $pin] < $setup_floor} {
      set buffer_name [$buffer getName]
      remove_delay $buffer_name
      utl::warn FLW 989 "$buffer_name taken out again: it would leave $name under $setup_floor ps of setup"
      break
    }
    incr inserted
  }
  utl::info FLW 990 [format "%s: %d delay buffers, hold %.2f ps, setup %.2f ps" $name $inserted \
    [hold_slack $pin] [setup_slack $pin]]
}
figures "hold mended (estimate)"

# LEGALIZATION
# Only new and resized cells move: every other cell is locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net whose pins or cells changed, and every net of at most eight pins with a pin on a cell
# beside a new or changed cell: a new neighbour can take a pin's only access point, and the router
# then stops on a pin that was not touched (DRT-1231, run record "ECO stage"). Larger nets, such as
# the scan enable's, and clock nets keep their wires: on the base of 095b9d3, with a scan enable net
# taken out beside a new cell, the router found no access point for a far pin of that net among the
# kept wires (run record "ECO closing round and the router's allocator").
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $inst
  }
}
set reroute {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set reroute $name 1 }
}
set reach $microns
foreach inst $changed_cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach neighbour [$block getInsts] {
    set other [$neighbour getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 8} continue
      dict set reroute [$net getName] 1
    }
  }
}
global_route -end_incremental
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
utl::info FLW 991 "[llength $changed_cells] cells new or changed, [dict size $reroute] nets to route again, wires of $destroyed taken out"
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  utl::info FLW 968 "stopped before routing (ECO_STOP_BEFORE_ROUTE)"
  exit
}

# ROUTING
# The router keeps every other wire. On the base of 095b9d3 it still stopped on the scan enable pin
# of a flop far from every change (left_col[183], DRT-1231), whose own net kept its wires. The error
# that reaches the script carries only its id, so the pins are read from the round's log: every net
# with a pin on such a pin's cell or on a cell within 2 um of it, clock nets aside, loses its wires,
# and the route runs again, three times at most. Should it stop once more, every wire is taken out
# and the block is routed along its global routes, as in the ECO stage.
# On the base this cleared that pin, and in the third iteration of the next route the scan input
# of u_seq.u_had_plain.group_sum[1][13] lost its access point; each stop restarts the whole route,
# about 20 minutes an iteration, so no run of this round has finished (run record "ECO closing round
# and the router's allocator").
proc take_out_beside {inst reach} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set count 0
  foreach neighbour [$block getInsts] {
    set other [$neighbour getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
    }
  }
  return $count
}
proc pins_without_access {} {
  set log [open [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]]
  set text [read $log]
  close $log
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $pins} { lappend pins $pin }
  }
  return $pins
}
set route_drc $::env(REPORTS_DIR)/7_eco_close_route_drc.rpt
set handled {}
set routed 0
for {set attempt 0} {$attempt < 4} {incr attempt} {
  if {![catch {detailed_route -output_drc $route_drc -verbose 1} message]} {
    set routed 1
    break
  }
  set taken 0
  foreach pin [pins_without_access] {
    if {$pin in $handled} continue
    lappend handled $pin
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL"} { incr taken [take_out_beside $inst [expr {2 * $microns}]] }
  }
  utl::warn FLW 992 "detailed route stopped ($message); pins without access so far: [join $handled {, }];\
 wires of $taken more nets taken out"
  if {$taken == 0} break
}
if {!$routed} {
  utl::warn FLW 993 "every wire is taken out and the block routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $route_drc -verbose 1
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# EXTRACTED FIGURES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/7_eco_close.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/7_eco_close.spef
}
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
figures "after (extracted)"
utl::info FLW 988 "ECO closing round took [expr {[clock seconds] - $started}] s"
