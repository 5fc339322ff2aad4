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
  if {[info exists ::port_clock_pins]} {
    lassign [port_skew] slow_skew slow_mean fast_skew fast_mean
    append line [format " port skew %.1f / %.1f ps," $slow_skew $fast_skew]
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
# The tree step balances the mean clock arrival of the gate branches on placement estimates, and
# the routed clock wires move them: on the final drop of 570b4a6 they came out 55.1 and 35.3 ps
# apart at SS and FF on sign-off's parasitics, and one whole buffer on each early branch left 36.3
# and 24.2 ps (run record "The final drop routed, its ECO stage and sign-off"). Each branch may now
# take a chain of up to three delay buffers at its gate's clock input (at the root buffer for the
# ungated registers), of the tree step's delay buffer in its three threshold voltages, whose delays
# are measured one by one on the earliest branch. For a pair of targets, one a corner, every branch
# takes the chain whose summed delays bring its means nearest both, as shares of the plan's budgets
# (30 ps at SS, 20 ps at FF). The stage takes the pair of targets whose chains leave the smallest
# spread, as the larger of the two shares; below 0.7 of each budget a tighter spread is not worth
# more buffers, and it takes the fewest. Nothing is inserted unless that lowers the larger share by
# a twentieth. A second round, from the measured means, adds one buffer to a branch or takes its
# last one out, where that brings the branch nearer its targets by a twentieth.
set balance_buffers 0
set balance_names 0
set balance_flavors {}
foreach suffix {SL L R} {
  lappend balance_flavors [regsub {_[A-Z]+$} $::env(CLOCK_BALANCE_BUFFER) _$suffix]
}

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

# The clock pins of each branch's registers. No register is added or taken out before the balance
# ends.
set branch_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend branch_pins [branch_root $inst] [cell_pin [sta::find_instance [$inst getName]] CLK]
}

proc mean_pair {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

proc branch_means {} {
  set means {}
  dict for {root pins} $::branch_pins { lappend means [list $root {*}[mean_pair $pins] [llength $pins]] }
  return [lsort -real -index 1 $means]
}

proc spread_of {means} {
  set slow [lsort -real [lmap branch $means { lindex $branch 1 }]]
  set fast [lsort -real [lmap branch $means { lindex $branch 2 }]]
  return [list [expr {[lindex $slow end] - [lindex $slow 0]}] [expr {[lindex $fast end] - [lindex $fast 0]}]]
}

proc share {pair} { return [expr {max([lindex $pair 0] / 30.0, [lindex $pair 1] / 20.0)}] }

# Puts a delay buffer of the given master in front of a branch's root pin and returns its name.
proc insert_balance {root master} {
  lassign $root name pin_name
  set pin [cell_pin [sta::find_instance $name] $pin_name]
  incr ::balance_buffers
  incr ::balance_names
  set buffer eco_balance_$::balance_names
  insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name $buffer \
    -net_name eco_balance_net_$::balance_names
  set net [[sta::sta_to_db_pin $pin] getNet]
  $net setSigType CLOCK
  # The new buffer is found from the pin, since insert_buffer may add to the names it is given.
  return [[[$net getFirstOutput] getInst] getName]
}

# Takes a buffer out and joins its loads to its input net.
proc remove_buffer {name} {
  set buffer [[ord::get_db_block] findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] { if {[$iterm getInst] ne $buffer} { lappend loads $iterm } }
  odb::dbInst_destroy $buffer
  foreach iterm $loads { $iterm connect $input }
  odb::dbNet_destroy $output
}

proc remove_balance {name} {
  remove_buffer $name
  incr ::balance_buffers -1
}

set means [branch_means]
lassign [spread_of $means] slow_spread fast_spread
utl::info FLW 971 [format "%d gate branches, spread of their means %.1f ps at SS and %.1f ps at FF" \
  [llength $means] $slow_spread $fast_spread]

# The delay of one buffer of each master, on the earliest branch.
set first [lindex $means 0 0]
set first_pins [dict get $branch_pins $first]
lassign [mean_pair $first_pins] slow_before fast_before
set flavor_delays {}
foreach master $balance_flavors {
  set buffer [insert_balance $first $master]
  lassign [mean_pair $first_pins] slow_after fast_after
  lappend flavor_delays [list [expr {$slow_after - $slow_before}] [expr {$fast_after - $fast_before}]]
  remove_balance $buffer
  utl::info FLW 972 [format "one %s delays a branch by %.1f ps at SS and %.1f ps at FF" $master \
    [expr {$slow_after - $slow_before}] [expr {$fast_after - $fast_before}]]
}

# Chains of up to three buffers: how many of each master, and their summed delays.
set chains {}
for {set a 0} {$a <= 3} {incr a} {
  for {set b 0} {$a + $b <= 3} {incr b} {
    for {set c 0} {$a + $b + $c <= 3} {incr c} {
      set slow 0.0
      set fast 0.0
      foreach count [list $a $b $c] delay $flavor_delays {
        set slow [expr {$slow + $count * [lindex $delay 0]}]
        set fast [expr {$fast + $count * [lindex $delay 1]}]
      }
      lappend chains [list [list $a $b $c] $slow $fast [expr {$a + $b + $c}]]
    }
  }
}

# How far a branch lies from the targets, as the larger share of the budgets; each buffer counts
# a hundredth, so that of two chains that fit about as well the shorter is taken.
proc distance {slow fast target_slow target_fast count} {
  return [expr {max(abs($slow - $target_slow) / 30.0, abs($fast - $target_fast) / 20.0) + 0.01 * $count}]
}

# Each branch's nearest chain for a pair of targets, with the spread, the buffer count and the mean
# insertion delay over all registers at both corners that result.
proc fit_chains {means target_slow target_fast} {
  set picks {}
  set slows {}
  set fasts {}
  set total 0
  set sum_slow 0.0
  set sum_fast 0.0
  set registers 0
  foreach branch $means {
    lassign $branch root slow fast count
    set best ""
    set best_distance 1e9
    foreach chain $::chains {
      lassign $chain counts chain_slow chain_fast buffers
      set value [distance [expr {$slow + $chain_slow}] [expr {$fast + $chain_fast}] $target_slow $target_fast $buffers]
      if {$value < $best_distance} { set best_distance $value; set best $chain }
    }
    lappend picks [lindex $best 0]
    lappend slows [expr {$slow + [lindex $best 1]}]
    lappend fasts [expr {$fast + [lindex $best 2]}]
    incr total [lindex $best 3]
    set sum_slow [expr {$sum_slow + $count * ($slow + [lindex $best 1])}]
    set sum_fast [expr {$sum_fast + $count * ($fast + [lindex $best 2])}]
    incr registers $count
  }
  set slows [lsort -real $slows]
  set fasts [lsort -real $fasts]
  return [list $picks [list [expr {[lindex $slows end] - [lindex $slows 0]}] \
    [expr {[lindex $fasts end] - [lindex $fasts 0]}]] $total \
    [list [expr {$sum_slow / $registers}] [expr {$sum_fast / $registers}]]]
}

# Targets from 30 ps before to 5 ps after the latest branch at each corner, in steps of 1 ps. The
# buffers raise the mean insertion delay, which the plan holds to 500 ps at SS and 260 ps at FF
# (plan, Clock tree budget): a pair of targets whose chains would put it within 5 and 3 ps of those
# budgets, or raise it where it lies there already, is not taken.
set latest_slow [lindex [lsort -real [lmap branch $means { lindex $branch 1 }]] end]
set latest_fast [lindex [lsort -real [lmap branch $means { lindex $branch 2 }]] end]
lassign [fit_chains $means -1e9 -1e9] picks spreads total insertion
set insertion_cap [list [expr {max(495.0, [lindex $insertion 0])}] [expr {max(257.0, [lindex $insertion 1])}]]
utl::info FLW 974 [format "mean insertion delay %.1f ps at SS and %.1f ps at FF, held to %.1f and %.1f ps" \
  {*}$insertion {*}$insertion_cap]
set best_value [expr {[share [list $slow_spread $fast_spread]] - 0.05}]
set best_fit ""
for {set ds -30} {$ds <= 5} {incr ds} {
  for {set df -30} {$df <= 5} {incr df} {
    set target_slow [expr {$latest_slow + $ds}]
    set target_fast [expr {$latest_fast + $df}]
    lassign [fit_chains $means $target_slow $target_fast] picks spreads total insertion
    if {[lindex $insertion 0] > [lindex $insertion_cap 0] || [lindex $insertion 1] > [lindex $insertion_cap 1]} continue
    set value [expr {max([share $spreads], 0.7) + 0.001 * $total}]
    if {$value < $best_value} {
      set best_value $value
      set best_fit [list $picks $target_slow $target_fast $spreads $total $insertion]
    }
  }
}

set balance_chains [dict create]
if {$best_fit eq ""} {
  utl::info FLW 980 "no chain of balance buffers lowers the spread by a twentieth of a budget"
} else {
  lassign $best_fit picks target_slow target_fast spreads total insertion
  utl::info FLW 975 [format "targets %.1f ps at SS and %.1f ps at FF: %d buffers, spread %.1f and %.1f ps, insertion %.1f and %.1f ps by the sum of delays" \
    $target_slow $target_fast $total {*}$spreads {*}$insertion]
  foreach branch $means counts $picks {
    set root [lindex $branch 0]
    foreach count $counts master $balance_flavors {
      for {set k 0} {$k < $count} {incr k} {
        dict lappend balance_chains $root [list [insert_balance $root $master] $master]
      }
    }
  }
  # Second round, from the measured means: one buffer more, or the last one out.
  set changes 0
  foreach branch [branch_means] {
    lassign $branch root slow fast
    set chain [expr {[dict exists $balance_chains $root] ? [dict get $balance_chains $root] : {}}]
    set now [distance $slow $fast $target_slow $target_fast 0]
    set best_move ""
    set best_move_value [expr {$now - 0.05}]
    foreach master $balance_flavors delay $flavor_delays {
      set value [distance [expr {$slow + [lindex $delay 0]}] [expr {$fast + [lindex $delay 1]}] \
        $target_slow $target_fast 0]
      if {$value < $best_move_value} { set best_move_value $value; set best_move [list add $master] }
    }
    if {[llength $chain]} {
      lassign [lindex $chain end] last master
      set delay [lindex $flavor_delays [lsearch $balance_flavors $master]]
      set value [distance [expr {$slow - [lindex $delay 0]}] [expr {$fast - [lindex $delay 1]}] \
        $target_slow $target_fast 0]
      if {$value < $best_move_value} { set best_move_value $value; set best_move [list remove $last] }
    }
    if {$best_move eq ""} continue
    incr changes
    lassign $best_move move item
    if {$move eq "add"} {
      dict lappend balance_chains $root [list [insert_balance $root $item] $item]
    } else {
      remove_balance $item
      dict set balance_chains $root [lrange $chain 0 end-1]
    }
  }
  utl::info FLW 976 "second round: $changes branches changed"
}
lassign [spread_of [branch_means]] slow_spread fast_spread
utl::info FLW 973 [format "%d balance buffers, spread %.1f ps at SS and %.1f ps at FF (estimate)" \
  $balance_buffers $slow_spread $fast_spread]
report_figures "branches balanced ($balance_buffers buffers, estimate)"

# PORT REGISTERS
# Sign-off holds the clock arrival of every register on a port path within 5% of the period of
# their mean, at every corner. These are the registers whose data input an input port reaches
# through logic alone, and those that reach an output port so; the scan enable is left out, since
# functional mode holds it low, and the scan inputs count, as they do in sign-off's count. On the
# final drop of 570b4a6 the useful skew below, with no bound of its own, put 73 of the 436 past it,
# 75.7 ps against 45.45 at SS. It now keeps each of them 5 ps inside the bound. At SS the stage
# reads the late arrival, as sign-off does; at FF it reads the early one, which on that database
# gave 50.2 ps where sign-off gave 61.7, so the bound is held at SS, where every run so far had the
# larger figure, and the FF figure is only a second guard.
set port_bound [expr {0.05 * [get_property [get_clocks clk] period] - 5.0}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} { lappend data_inputs $port }
}
set port_cells [dict create]
foreach pin [concat [sta::get_fanout -from $data_inputs -endpoints_only -flat] \
  [sta::get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[string match SDFH* [get_property $cell ref_name]]} { dict set port_cells [get_full_name $cell] $cell }
}
set port_clock_pins [lmap cell [dict values $port_cells] { cell_pin $cell CLK }]

# How far the latest port register's clock lies after their mean, at SS and at FF.
proc port_skew {} {
  set figures {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap pin $::port_clock_pins { get_property $pin $property }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend figures [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $mean
  }
  return $figures
}
lassign [port_skew] slow_skew slow_mean fast_skew fast_mean
utl::info FLW 977 [format "%d port registers, their latest clock %.1f ps after the mean at SS and %.1f ps at FF (bound %.2f ps)" \
  [llength $port_clock_pins] $slow_skew $fast_skew $port_bound]

# USEFUL SKEW
# A register that misses setup because its clock arrives early gets a delay buffer in front of its
# clock pin, when the paths that it launches and the shortest path into its data pin both have room
# for the delay. The delay of the buffer is measured after each insertion, and a register that
# still misses gets another while there is room. The paths into the scan input are left to the
# hold repair, since a scan hop is never critical for setup.
# The whole reroute moves the slack of a path by up to 18 ps on the base (run record "ECO
# closure"), so the repairs aim 20 ps above zero. Hold is repaired to 8 ps: at 6 ps, the stage's
# own extraction after the reroute gave 2.25 ps on the base and 2.22 ps on the final drop, and
# sign-off's gave 2.3 ps and -0.1 ps (run records "Base sign-off with the tree fixes" and "The final
# drop routed, its ECO stage and sign-off").
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
set skew_master BUFx2_ASAP7_75t_L
set skew_buffers 0
set skew_removed 0
set skew_step 25.0

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq ""} { return 1e9 }
  return $slack
}

proc arrival {pin} { return [get_property $pin arrival_max_rise] }

proc useful_skew {} {
  global setup_margin hold_margin skew_master skew_buffers skew_removed skew_step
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
    set clock_pin [cell_pin $cell CLK]
    set port_register [dict exists $::port_cells $inst_name]
    if {$port_register} {
      lassign [port_skew] slow_skew slow_mean
      set room [expr {$::port_bound - ([arrival $clock_pin] - $slow_mean)}]
      if {$room < $skew_step} {
        utl::info FLW 978 [format "no room to delay the clock of port register %s: needs %.1f ps, %.1f ps inside the port bound" \
          $inst_name $need $room]
        continue
      }
    }
    incr skew_buffers
    set before [arrival $clock_pin]
    insert_buffer -buffer_cell $skew_master -load_pins [list $clock_pin] \
      -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net_$skew_buffers
    # insert_buffer appends a number to the net name, so the net is found from the pin.
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    $net setSigType CLOCK
    set buffer [[[$net getFirstOutput] getInst] getName]
    set delay [expr {([arrival $clock_pin] - $before)}]
    if {$port_register} {
      lassign [port_skew] slow_skew slow_mean fast_skew fast_mean
      set slow_offset [expr {[get_property $clock_pin arrival_max_rise] - $slow_mean}]
      set fast_offset [expr {[get_property $clock_pin arrival_min_rise] - $fast_mean}]
      if {max($slow_offset, $fast_offset) > $::port_bound} {
        remove_buffer $buffer
        incr skew_removed
        utl::info FLW 979 [format "%s taken out again: port register %s would lie %.1f ps at SS and %.1f ps at FF after the mean" \
          $buffer $inst_name $slow_offset $fast_offset]
        continue
      }
    }
    utl::info FLW 966 [format "eco_skew_%d delays the clock of %s by %.1f ps (needed %.1f ps, launch room %.1f ps, hold room %.1f ps)" \
      $skew_buffers $inst_name $delay $need $launch_room $hold_room]
    incr changed
  }
  return $changed
}

for {set round 0} {$round < 3} {incr round} {
  if {![useful_skew]} break
}
report_figures "useful skew ([expr {$skew_buffers - $skew_removed}] buffers, estimate)"

# CONSTRAINTS AGAIN
# The port budgets count from a register whose clock arrives at the mean, picked when the
# constraints are read. The balance and the useful skew move the arrivals, so the constraints are
# read again before the repairs, as sign-off reads them on the finished database. The stage of
# c20ed10 did not: on the base, sign-off then found six paths from scan inputs 2.6 ps short of hold
# at FF, counted from a reference register behind a new balance buffer, where the stage's own
# extraction had shown all hold met (run record "ECO bounds for port registers, branch chains, and
# the base rebuilt with the tree of 19be716").
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
report_figures "constraints read again (estimate)"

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
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
report_figures "after (extracted)"
utl::info FLW 964 "ECO stage took [expr {[clock seconds] - $started}] s"
