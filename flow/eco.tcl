set started [clock seconds]

# LIBRARIES AND DATABASE
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

# PARASITICS
# Sign-off extracts one SPEF a corner, named by its own corners. They are read before the
# constraints, because the port budgets pick their reference register from the clock arrivals
# at the moment the constraints are read.
set spef_names {slow SS fast FF}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $spef_names $corner].spef
}

# CONSTRAINTS
# The scan enable is left free, as in the flow, so that hold is repaired on the shift paths too.
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc slew_violations {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr count }
  }
  return $count
}

proc report_figures {label} {
  set line "ECO $label:"
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      set path [find_timing_paths -path_delay $side -scenes $corner]
      append line [format " %s/%s %.2f ps," $check $corner [get_property $path slack]]
    }
    append line " slew/$corner [slew_violations $corner],"
  }
  append line " setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min],"
  append line " cells [cell_count]"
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

report_figures before

# STARTING STATE
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

# INCREMENTAL START
remove_fillers
global_route -start_incremental

# Sign-off's parasitics stay on every net that the repairs leave alone, and a net that they change
# is estimated from its Steiner tree. Estimates from the global routes fail on this database,
# because a route restored from the stored guides can miss the pins of a changed net (RSZ-0074).
est::set_parasitics_src placement

proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  utl::error FLW 969 "[get_full_name $cell] has no pin $name"
}

# GATE BRANCH BALANCE
# The flow balances the mean clock arrival of the gate branches on placement estimates, and the
# routed clock wires move them by 5 to 9 ps (run record "Setup closure"). On sign-off's parasitics,
# the branches that arrive earliest get one delay buffer each at their gate's clock input (at the
# root buffer for the ungated registers). The stage picks the cut, from the arrivals and the
# measured delay of one buffer, that gives the smallest spread against the plan's budgets (30 ps
# at SS, 20 ps at FF), and inserts nothing unless that lowers the larger of the two shares.
set balance_master BUFx2_ASAP7_75t_L
set balance_buffers 0

proc branch_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set owner [$driver getInst]
    set master [[$owner getMaster] getName]
    if {[string match ICG* $master]} { return [list [$owner getName] CLK] }
    if {![regexp {^(BUF|HB)} $master]} break
    set net [[$owner findITerm A] getNet]
  }
  return [list clkbuf_regs_0_clk A]
}

proc branch_means {} {
  set branches [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [cell_pin [sta::find_instance [$inst getName]] CLK]
    dict lappend branches [branch_root $inst] \
      [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
  }
  set means {}
  dict for {root arrivals} $branches {
    set slow 0.0
    set fast 0.0
    foreach pair $arrivals {
      set slow [expr {$slow + [lindex $pair 0]}]
      set fast [expr {$fast + [lindex $pair 1]}]
    }
    lappend means [list $root [expr {$slow / [llength $arrivals]}] [expr {$fast / [llength $arrivals]}]]
  }
  return [lsort -real -index 1 $means]
}

proc spread {means {count 0} {slow_step 0} {fast_step 0}} {
  set slow {}
  set fast {}
  set k 0
  foreach branch $means {
    lassign $branch root mean_slow mean_fast
    if {$k < $count} {
      set mean_slow [expr {$mean_slow + $slow_step}]
      set mean_fast [expr {$mean_fast + $fast_step}]
    }
    lappend slow $mean_slow
    lappend fast $mean_fast
    incr k
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  return [list [expr {[lindex $slow end] - [lindex $slow 0]}] [expr {[lindex $fast end] - [lindex $fast 0]}]]
}

proc share {pair} { return [expr {max([lindex $pair 0] / 30.0, [lindex $pair 1] / 20.0)}] }

set means [branch_means]
lassign [spread $means] slow_spread fast_spread
utl::info FLW 971 [format "%d gate branches, spread of their means %.1f ps at SS and %.1f ps at FF" \
  [llength $means] $slow_spread $fast_spread]

# One buffer on the earliest branch gives its delay at both corners.
proc insert_balance {root} {
  global balance_master balance_buffers
  lassign $root name pin_name
  set pin [cell_pin [sta::find_instance $name] $pin_name]
  incr balance_buffers
  insert_buffer -buffer_cell $balance_master -load_pins [list $pin] \
    -buffer_name eco_balance_$balance_buffers -net_name eco_balance_net_$balance_buffers
  [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
}
set first [lindex $means 0 0]
insert_balance $first
set after [branch_means]
foreach branch $after {
  if {[lindex $branch 0] eq $first} {
    set slow_step [expr {[lindex $branch 1] - [lindex $means 0 1]}]
    set fast_step [expr {[lindex $branch 2] - [lindex $means 0 2]}]
  }
}
utl::info FLW 972 [format "one balance buffer delays a branch by %.1f ps at SS and %.1f ps at FF" $slow_step $fast_step]

set best_count 1
set best_share [share [spread $means 1 $slow_step $fast_step]]
for {set count 2} {$count < [llength $means]} {incr count} {
  set value [share [spread $means $count $slow_step $fast_step]]
  if {$value < $best_share} { set best_share $value; set best_count $count }
}
if {$best_share < [share [list $slow_spread $fast_spread]]} {
  foreach branch [lrange $means 1 [expr {$best_count - 1}]] { insert_balance [lindex $branch 0] }
} else {
  # The trial buffer is taken out again.
  set buffer [[ord::get_db_block] findInst eco_balance_1]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] { if {[$iterm getInst] ne $buffer} { lappend loads $iterm } }
  odb::dbInst_destroy $buffer
  foreach iterm $loads { $iterm connect $input }
  odb::dbNet_destroy $output
  set balance_buffers 0
}
lassign [spread [branch_means]] slow_spread fast_spread
utl::info FLW 973 [format "%d balance buffers, spread %.1f ps at SS and %.1f ps at FF (estimate)" \
  $balance_buffers $slow_spread $fast_spread]
report_figures "branches balanced ($balance_buffers buffers, estimate)"

# USEFUL SKEW
# A register that misses setup because its clock arrives early gets a delay buffer in front of its
# clock pin, when the paths that it launches and the shortest path into its data pin both have room
# for the delay. The delay of the buffer is measured after each insertion, and a register that
# still misses gets another while there is room. The paths into the scan input are left to the
# hold repair, since a scan hop is never critical for setup.
# The whole reroute moves the slack of a path by up to 18 ps on the base (run record "ECO
# closure"), so the repairs aim 20 ps above zero.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 6}]
set skew_master BUFx2_ASAP7_75t_L
set skew_buffers 0
set skew_step 25.0

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq ""} { return 1e9 }
  return $slack
}

proc arrival {pin} { return [get_property $pin arrival_max_rise] }

proc useful_skew {} {
  global setup_margin hold_margin skew_master skew_buffers skew_step
  set changed 0
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  # The paths are freed once the netlist changes, so their endpoints and slacks are taken first.
  set endpoints {}
  foreach path $paths { lappend endpoints [list [get_property $path endpoint] [get_property $path slack]] }
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst_name [get_full_name $cell]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set need [expr {$setup_margin - $slack}]
    set launch_room [expr {[pin_slack [cell_pin $cell QN] max] - $setup_margin}]
    set hold_room [expr {[pin_slack [cell_pin $cell D] min] - $hold_margin}]
    if {$launch_room < $skew_step || $hold_room < $skew_step / 2} {
      utl::info FLW 965 [format "no room to delay the clock of %s: needs %.1f ps, launch room %.1f ps, hold room %.1f ps" \
        $inst_name $need $launch_room $hold_room]
      continue
    }
    incr skew_buffers
    set clock_pin [cell_pin $cell CLK]
    set before [arrival $clock_pin]
    insert_buffer -buffer_cell $skew_master -load_pins [list $clock_pin] \
      -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net_$skew_buffers
    # insert_buffer appends a number to the net name, so the net is found from the pin.
    [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
    set delay [expr {([arrival $clock_pin] - $before)}]
    utl::info FLW 966 [format "eco_skew_%d delays the clock of %s by %.1f ps (needed %.1f ps, launch room %.1f ps, hold room %.1f ps)" \
      $skew_buffers $inst_name $delay $need $launch_room $hold_room]
    incr changed
  }
  return $changed
}

for {set round 0} {$round < 3} {incr round} {
  if {![useful_skew]} break
}
report_figures "useful skew ($skew_buffers buffers, estimate)"

# SLEW, CAPACITANCE, FANOUT
# Pins that the repair left below 90% of the limit came out up to 5% over it after the reroute.
repair_design -slew_margin 20 -cap_margin 20
report_figures "slew repaired (estimate)"

# HOLD
# repair_timing can leave a few endpoints short (RSZ-0064). Each of those gets a delay cell in
# front of its pin.
set delay_cell HB1xp67_ASAP7_75t_R
set delay_cells 0
proc repair_hold {} {
  global hold_margin delay_cell delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  foreach corner $::env(CORNERS) {
    # The paths are freed once the netlist changes, so their endpoints are taken first.
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -slack_max 0] {
      lappend pins [get_property $path endpoint]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      incr delay_cells
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -buffer_name eco_delay_$delay_cells -net_name eco_delay_net_$delay_cells
      utl::info FLW 961 "delay cell eco_delay_$delay_cells in front of [get_full_name $pin]"
    }
  }
}
repair_hold
report_figures "hold repaired (estimate)"

# SETUP
# Only sizing moves are used. With global-route estimates, buffering on the routed database let
# the incremental router lose a net's guides (GRT-0304) and then stop on a corrupt edge usage
# (GRT-0228).
repair_timing -setup -setup_margin $setup_margin -max_iterations 100 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_last_gasp
repair_hold
report_figures "setup repaired (estimate)"

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked while the placer runs.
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

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} { incr added; continue }
  lassign [dict get $cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} { incr resized } elseif {[$inst getLocation] ne $location} { incr moved }
}
utl::info FLW 962 "$added cells added ($delay_cells delay cells), $resized resized, $moved moved"

# ROUTING
# The incremental global route makes new routes for the nets that changed and keeps the others.
# Every wire is then taken out and the whole block is routed again along those routes. A detailed route that
# kept the other wires took as long, since it works the whole block in every iteration, and it
# stopped on a flop input with no access point beside a new buffer (DRT-1231, runs/r11_eco_stage.rst).
set rerouted 0
set clock_nets 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  if {[[$block findNet $name] getSigType] eq "CLOCK"} { incr clock_nets }
  incr rerouted
}
utl::info FLW 963 "$rerouted nets changed, $clock_nets of them clock nets"
global_route -end_incremental
if {$rerouted == 0} {
  # Nothing to repair: the routed wires stay as they are.
  utl::info FLW 970 "no net changed, the routing is kept"
} else {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
  }
  utl::info FLW 967 "wires of $destroyed nets taken out"
  if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
    utl::info FLW 968 "stopped before routing (ECO_STOP_BEFORE_ROUTE)"
    exit
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt -verbose 1
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# EXTRACTED FIGURES
# Extraction drops the router's patches, so it runs after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/7_eco.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/7_eco.spef
}
report_figures "after (extracted)"
utl::info FLW 964 "ECO stage took [expr {[clock seconds] - $started}] s"
