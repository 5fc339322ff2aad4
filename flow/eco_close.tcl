set started [clock seconds]

# ECO CLOSING ROUND: THRESHOLD-VOLTAGE SWAPS
# The ECO stage (flow/eco.tcl) takes every wire out and routes the whole block again, which moves
# the slack of paths that it never touched. On the base of 095b9d3 it repaired hold to 8 ps on its
# estimates, and sign-off then gave -1.42 ps at FF on one path (scan_in[3] to u_pred.bil_w_third
# SI). A round that adds buffers must route again: with the other wires kept, the router stopped on
# untouched pins without an access point (DRT-1231), and each stop restarts the whole route (run
# record "ECO closing round and the router's allocator"). This round only swaps cells between the
# kit's three threshold-voltage flavors (R, L, SL). A cell's flavors have the same size, pins and
# obstructions in the kit's LEF and differ only in their implant layers, so a swap moves no cell and
# no wire, and sign-off's parasitics of the ECO stage's database stay those of the result. The
# round first brings the registers on port paths near the mean clock arrival and the gate branches
# near each other (CLOCK ARRIVALS below), then mends setup and hold.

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

# MARGINS
# The parasitics do not change, so the round's slacks are sign-off's, up to the constraints of each
# mode. A hold endpoint is mended to 3 ps and a setup endpoint to 3 ps, where swaps allow.
set hold_target [expr {[info exists ::env(ECO_CLOSE_HOLD_MARGIN)] ? $::env(ECO_CLOSE_HOLD_MARGIN) : 3}]
set setup_target [expr {[info exists ::env(ECO_CLOSE_SETUP_MARGIN)] ? $::env(ECO_CLOSE_SETUP_MARGIN) : 3}]
# At most this many swaps an endpoint.
set swap_limit 6

proc worst {side corner} {
  set path [find_timing_paths -path_delay $side -scenes $corner]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

proc slew_violations {} {
  set count 0
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -scenes $corner
    incr count [regexp -all {VIOLATED} [sta::redirect_string_end]]
  }
  return $count
}

# Logic cells of each flavor (fill and taps aside).
proc flavor_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} { dict incr counts $flavor }
  }
  return $counts
}

proc figures {label} {
  set line "ECO closing round, $label:"
  foreach corner $::env(CORNERS) {
    append line [format " setup/%s %.2f ps, hold/%s %.2f ps," $corner [worst max $corner] $corner [worst min $corner]]
  }
  append line " setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min],"
  append line " slew and capacitance violations [slew_violations], flavors [flavor_counts]"
  puts $line
}

# Slack of one endpoint pin, the worst over the corners.
proc endpoint_slack {pin side} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -path_delay $side -scenes $corner -to $pin]
    if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
  }
  return $worst
}

# The figures that a swap must not make worse: each corner's worst setup and hold slack, floored
# at the targets, and the count of slew and capacitance violations.
proc guard {} {
  global hold_target setup_target
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures [expr {min([worst max $corner], $setup_target)}] [expr {min([worst min $corner], $hold_target)}]
  }
  lappend figures [expr {-[slew_violations]}]
  return $figures
}

proc guard_holds {before after} {
  foreach b $before a $after {
    if {$a < $b - 0.005} { return 0 }
  }
  return 1
}

# FLAVORS
# The next flavor of a master towards slower (R has the highest threshold) or faster cells, where
# the library has it.
proc next_flavor {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem flavor]} { return "" }
  set order {SL L R}
  set index [expr {[lsearch $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name ${stem}_ASAP7_75t_[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
  return $name
}

# Cells of a path that a swap may change: the data cells between its start and its end, with the
# launching and capturing registers. The setup and hold mends never change a clock tree cell, since
# its delay moves every path of its branch; only the clock arrival step below does, under the guard.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [get_cells -of_objects $pin]
    if {$inst in $cells} continue
    set clock 0
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock} { lappend cells $inst }
  }
  return $cells
}

# One endpoint: tries each swap of the cells of its worst path in the given direction, keeps the
# one that raises the endpoint's slack most without making the guard worse, and repeats while the
# endpoint misses its target. The capturing register of a hold path may also go faster, since a
# flavor's hold time differs.
set swaps 0
proc mend {pin side target direction} {
  global swap_limit swaps
  set name [get_full_name $pin]
  set slack [endpoint_slack $pin $side]
  for {set count 0} {$count < $swap_limit && $slack < $target} {incr count} {
    set worst_corner ""
    set worst_slack 1e9
    foreach corner $::env(CORNERS) {
      set path [find_timing_paths -path_delay $side -scenes $corner -to $pin]
      if {$path ne "" && [get_property $path slack] < $worst_slack} {
        set worst_slack [get_property $path slack]
        set worst_corner $corner
      }
    }
    set candidates {}
    set end_inst [get_cells -of_objects $pin]
    foreach inst [path_cells [find_timing_paths -path_delay $side -scenes $worst_corner -to $pin]] {
      set master [get_property $inst ref_name]
      set directions [list $direction]
      if {$side eq "min" && $inst eq $end_inst} { set directions {slower faster} }
      foreach way $directions {
        set next [next_flavor $master $way]
        if {$next ne ""} { lappend candidates [list $inst $master $next] }
      }
    }
    set before [guard]
    set best ""
    set best_slack $slack
    foreach candidate $candidates {
      lassign $candidate inst master next
      replace_cell $inst $next
      set trial [endpoint_slack $pin $side]
      if {$trial > $best_slack + 0.05 && [guard_holds $before [guard]]} {
        set best $candidate
        set best_slack $trial
      }
      replace_cell $inst $master
    }
    if {$best eq ""} break
    lassign $best inst master next
    replace_cell $inst $next
    incr swaps
    utl::info FLW 989 [format "%s: %s from %s to %s, %s slack %.2f to %.2f ps" $name [get_full_name $inst] $master $next \
      [expr {$side eq "min" ? "hold" : "setup"}] $slack $best_slack]
    set slack $best_slack
  }
  utl::info FLW 990 [format "%s: %s slack %.2f ps after %d swaps" $name [expr {$side eq "min" ? "hold" : "setup"}] \
    $slack $count]
  return [expr {$slack >= $target}]
}

figures "sign-off's parasitics"

# CLOCK ARRIVALS: PORT SKEW AND BRANCH SPREAD
# Sign-off holds each register on a port path within 5% of the period of the mean clock arrival at
# all registers, at every corner, and the plan's clock tree budget holds the means of the gate
# branches within 30 ps at SS and 20 ps at FF (own check scripts/clock_tree/report.tcl). The ECO
# stage balances the branches and bounds its port registers before its whole-block reroute, which
# moves the clock wires too, and it measures the port registers from their own mean. On the final
# drop of af590ee it read 45.3 ps of port skew at SS after the reroute, where sign-off read 48.4 ps
# against 45.45 from the mean of all 18,556 registers: the eleven result registers of one leaf lay
# late, behind a BUFx16f that the tree builder's wire repair (-repair_clock_nets) had put between
# that leaf and its parent. The own check read the branch means 31.3 ps apart at SS there.
# This step measures both as sign-off and the own check do, and swaps the clock buffers and gates
# on the clock paths of the farthest port register and of the latest branch to the next faster
# flavor, and those of the earliest branch to the next slower one, which moves their clocks with no
# wire moved. Of all these swaps, one at a time, the one that lowers the larger of the figures'
# shares of their targets most stays, where the guard of the mends below holds; the step repeats
# while a figure misses its target. The targets lie inside the limits by the flow's and sign-off's
# differences seen so far: port skew 5 ps inside the bound, the branch spreads at 0.9 of the budgets.
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  utl::error FLW 993 "[get_full_name $cell] has no pin $name"
}
set port_target [expr {0.05 * [get_property [get_clocks clk] period] - 5.0}]
set spread_targets {arrival_max_rise 27.0 arrival_min_rise 18.0}
# Registers on port paths, counted as in the ECO stage: those that a data input reaches through
# logic alone, with the scan inputs, and those that reach an output port so.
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
# A register belongs to the clock gate that drives its tree, or to the ungated tree, as in the own
# check.
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set owner [$driver getInst]
    set master [[$owner getMaster] getName]
    if {[string match ICG* $master]} { return [$owner getName] }
    if {![regexp {^(BUF|HB)} $master]} break
    set net [[$owner findITerm A] getNet]
  }
  return ungated
}
set register_clock_pins {}
set branch_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [cell_pin [sta::find_instance [$inst getName]] CLK]
    lappend register_clock_pins $pin
    dict lappend branch_pins [branch_of $inst] $pin
  }
}

# The figures at SS (late arrivals) and FF (early arrivals): the farthest port register's offset
# from the mean, early or late, and its cell; each corner's spread of the branch means, with its
# earliest and latest branch.
proc clock_figures {} {
  set port 0.0
  set port_cell ""
  set spreads {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap pin $::register_clock_pins { get_property $pin $property }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict for {name cell} $::port_cells {
      set offset [expr {abs([get_property [cell_pin $cell CLK] $property] - $mean)}]
      if {$offset > $port} {
        set port $offset
        set port_cell $cell
      }
    }
    set means {}
    dict for {branch pins} $::branch_pins {
      set sum 0.0
      foreach pin $pins { set sum [expr {$sum + [get_property $pin $property]}] }
      lappend means [list [expr {$sum / [llength $pins]}] $branch]
    }
    set means [lsort -real -index 0 $means]
    lappend spreads [list [expr {[lindex $means end 0] - [lindex $means 0 0]}] [lindex $means 0 1] [lindex $means end 1]]
  }
  return [list $port $port_cell {*}$spreads]
}

# The larger of the figures' shares of their targets.
proc clock_share {figures} {
  lassign $figures port port_cell slow fast
  return [expr {max($port / $::port_target, [lindex $slow 0] / [dict get $::spread_targets arrival_max_rise],
                    [lindex $fast 0] / [dict get $::spread_targets arrival_min_rise])}]
}

# The clock cells from a register's clock pin to the root, leaf first.
proc clock_path_cells {cell} {
  set cells {}
  set net [[sta::sta_to_db_pin [cell_pin $cell CLK]] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set owner [$driver getInst]
    set master [[$owner getMaster] getName]
    if {![regexp {^(BUF|HB|ICG)} $master]} break
    lappend cells [sta::find_instance [$owner getName]]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$owner findITerm $input] getNet]
  }
  return $cells
}

# A register of a branch, for the clock path that its branch shares.
proc branch_cell {branch} {
  return [get_cells -of_objects [lindex [dict get $::branch_pins $branch] 0]]
}

proc clock_line {label figures} {
  lassign $figures port port_cell slow fast
  utl::info FLW 992 [format "%s: port skew %.2f ps (%s, target %.2f), branch spread %.2f ps at SS (%s to %s, target %.1f) and %.2f ps at FF (%s to %s, target %.1f)" \
    $label $port [get_full_name $port_cell] $::port_target [lindex $slow 0] [lindex $slow 1] [lindex $slow 2] \
    [dict get $::spread_targets arrival_max_rise] [lindex $fast 0] [lindex $fast 1] [lindex $fast 2] \
    [dict get $::spread_targets arrival_min_rise]]
}

set clock_figures [clock_figures]
clock_line "clock arrivals" $clock_figures
set clock_swaps 0
while {[clock_share $clock_figures] > 1.0 && $clock_swaps < 20} {
  lassign $clock_figures port port_cell slow fast
  set candidates {}
  if {$port > $port_target} {
    foreach inst [clock_path_cells $port_cell] { lappend candidates [list $inst faster] }
  }
  foreach spread [list $slow $fast] property {arrival_max_rise arrival_min_rise} {
    if {[lindex $spread 0] <= [dict get $spread_targets $property]} continue
    foreach inst [clock_path_cells [branch_cell [lindex $spread 2]]] { lappend candidates [list $inst faster] }
    foreach inst [clock_path_cells [branch_cell [lindex $spread 1]]] { lappend candidates [list $inst slower] }
  }
  set before [guard]
  set best ""
  set best_share [expr {[clock_share $clock_figures] - 0.01}]
  foreach candidate [lsort -unique $candidates] {
    lassign $candidate inst direction
    set master [get_property $inst ref_name]
    set next [next_flavor $master $direction]
    if {$next eq ""} continue
    replace_cell $inst $next
    set trial [clock_figures]
    if {[clock_share $trial] < $best_share && [guard_holds $before [guard]]} {
      set best [list $inst $master $next]
      set best_share [clock_share $trial]
    }
    replace_cell $inst $master
  }
  if {$best eq ""} {
    utl::warn FLW 994 "no clock cell swap brings the clock arrivals nearer their targets"
    break
  }
  lassign $best inst master next
  replace_cell $inst $next
  incr clock_swaps
  incr swaps
  set clock_figures [clock_figures]
  clock_line "clock cell [get_full_name $inst] from $master to $next" $clock_figures
}
utl::info FLW 996 "$clock_swaps clock cell swaps"

# Endpoints that miss a target at any corner, ports aside (no cell to swap at an output port's end).
proc short_endpoints {side target} {
  set pins {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $target] {
      set pin [get_property $path endpoint]
      if {![$pin is_top_level_port] && $pin ni $pins} { lappend pins $pin }
    }
  }
  return $pins
}

# SETUP, THEN HOLD
# Setup goes first, towards faster cells; hold then goes towards slower ones, and its guard keeps
# every setup figure at least where setup left it.
set short 0
foreach pin [short_endpoints max $setup_target] {
  if {![mend $pin max $setup_target faster]} { incr short }
}
foreach pin [short_endpoints min $hold_target] {
  if {![mend $pin min $hold_target slower]} { incr short }
}
utl::info FLW 991 "$swaps swaps, $short endpoints still under their targets"
figures "after the swaps"

# DATABASE
# Nothing moved, so the fill and the wires of the ECO stage's database stay as they are.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 988 "ECO closing round took [expr {[clock seconds] - $started}] s"
