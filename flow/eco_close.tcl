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
# no wire, and sign-off's parasitics of the ECO stage's database stay those of the result.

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
# launching and capturing registers. Clock tree cells are never changed, since their delay moves
# every path of their branch.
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
