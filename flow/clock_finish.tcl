global sram_clock_nets
set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Takes a buffer out and returns what puts it back.
proc take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] { if {[$iterm getInst] ne $inst} { lappend loads $iterm } }
  set undo [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$input getName] [$output getName] $loads]
  odb::dbInst_destroy $inst
  foreach iterm $loads { $iterm connect $input }
  odb::dbNet_destroy $output
  return $undo
}

proc put_back {undo} {
  lassign $undo name master location orient input_name output_name loads
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $input_name]
  [$inst findITerm Y] connect $output
  foreach iterm $loads { $iterm disconnect; $iterm connect $output }
}

# Leaf buffers of the tree below a net: buffers that drive anything other than buffers.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_clock_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set drives_sinks 0
      foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        if {[is_clock_buffer [$load getInst]]} { lappend pending $output } else { set drives_sinks 1 }
      }
      if {$drives_sinks} { lappend leaves $inst }
    }
  }
  return [lsort -unique $leaves]
}

# SRAM CLOCK LEAVES
# Each SRAM clock pin gets its own buffer, fed from the net that feeds the nearest leaf buffer of
# its branch, so that it sits at the depth of the flip-flops and its 25 fF never loads a shared leaf.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {name net_name} $sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} { utl::error FLW 922 "clock net $net_name of $name is gone after the tree was built" }
  lassign [$pin getAvgXY] found pin_x pin_y
  set source $root
  set best {}
  foreach leaf [leaf_buffers $root] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set source [[$leaf findITerm A] getNet]
    }
  }
  set buffer_name "sram_clock_buffer_[regsub -all {[^A-Za-z0-9]} $name _]"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set branch [odb::dbNet_create $block ${buffer_name}_out]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
}
global_connect

# REGISTER TREE BALANCE
# The tree builder hangs the clock gates on a tree of their own and delays the tree of the ungated
# registers to match it. It overshoots, and the ungated registers (ports, reset, control) arrive
# about 30 ps after the gated ones, so every path between the two misses hold by that much. The
# delay buffers above the register tree are taken out one by one while that lowers the difference.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

proc gated_sink {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return 1 }
    if {![is_clock_buffer [$driver getInst]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set gated_pins {}
set free_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[gated_sink $iterm]} { lappend gated_pins [get_pins [$inst getName]/CLK] } else { lappend free_pins [get_pins [$inst getName]/CLK] }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc register_delay_chain {} {
  set chain {}
  set root [[ord::get_db_block] findInst clkbuf_regs_0_clk]
  if {$root eq "NULL"} { return $chain }
  set net [[$root findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

set difference [expr {[mean_arrival $free_pins] - [mean_arrival $gated_pins]}]
utl::info FLW 923 [format "ungated registers arrive %.1f ps after the gated ones, %d delay buffers above them" \
  $difference [llength [register_delay_chain]]]
while {[llength [set chain [register_delay_chain]]]} {
  set last [lindex $chain 0]
  set name [$last getName]
  set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  if {$difference < $delay / 2} break
  take_out $last
  estimate_parasitics -placement
  set difference [expr {[mean_arrival $free_pins] - [mean_arrival $gated_pins]}]
  utl::info FLW 924 [format "%s (%.1f ps) taken out, the difference is %.1f ps" $name $delay $difference]
}

# GATE BRANCH BALANCE
# Above the gates the builder's tree leaves their branches up to 80 ps apart at SS, and the 5%
# derates then charge the whole difference again on every path between two branches. Each branch
# that arrives early is held back by delay buffers at its gate's clock input (at the root buffer
# for the ungated registers), until the mean arrival of its registers at SS is within half a
# buffer of the latest branch.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]

proc branch_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[string match SDFH* $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

set branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pins [branch_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $pins]} { lappend branches [list [$inst findITerm CLK] $pins] }
  }
}
set register_root [$block findInst clkbuf_regs_0_clk]
if {$register_root ne "NULL"} {
  lappend branches [list [$register_root findITerm A] $free_pins]
}

proc branch_spread {branches} {
  set means {}
  foreach branch $branches { lappend means [mean_arrival [lindex $branch 1]] }
  set means [lsort -real $means]
  return [list [lindex $means 0] [lindex $means end]]
}

# BUILDER DELAYS ABOVE THE LATEST BRANCH
# The tree builder pads some paths from the root with delay buffers (delaybuf_*). On the path to
# the latest gate branch they set the target to which the balance below holds every other branch:
# on the final drop, three of them (86 ps at SS) put its latest branch 42 ps behind the base's. In
# rounds, the builder's delay buffers on the latest branch's path are taken out one at a time,
# largest delay first. A removal stays only if that branch then arrives earlier by at least half
# the buffer's own delay, and the latest of all branches earlier at all; otherwise the loads that
# it hung on the net above slow that net's driver by about as much as the buffer gave, and the
# buffer is put back. Taking out every buffer
# that lowered the latest arrival at all (run record "Base rebuilt in one piece") left a BUFx24
# with 16 loads and 163 ps of slew on the drop's clock.
proc builder_delays {clock_pin} {
  set found {}
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} break
    if {[string match delaybuf_* [$inst getName]]} { lappend found $inst }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

proc latest_branch {branches} {
  set latest {}
  set latest_mean -1e9
  foreach branch $branches {
    set mean [mean_arrival [lindex $branch 1]]
    if {$mean > $latest_mean} { set latest_mean $mean; set latest $branch }
  }
  return [list $latest $latest_mean]
}

set builder_removed 0
for {set round 0} {$round < 20} {incr round} {
  lassign [latest_branch $branches] latest latest_mean
  set candidates {}
  foreach inst [builder_delays [lindex $latest 0]] {
    set name [$inst getName]
    lappend candidates [list $inst [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]]
  }
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst delay
    set name [$inst getName]
    set undo [take_out $inst]
    estimate_parasitics -placement
    lassign [latest_branch $branches] next next_mean
    set own_mean [mean_arrival [lindex $latest 1]]
    if {$latest_mean - $own_mean >= $delay / 2 && $next_mean < $latest_mean} {
      incr builder_removed
      set kept 1
      utl::info FLW 931 [format "%s (%.1f ps) taken out, its branch arrives %.1f ps earlier, the latest at %.1f ps instead of %.1f" \
        $name $delay [expr {$latest_mean - $own_mean}] $next_mean $latest_mean]
      break
    }
    put_back $undo
    estimate_parasitics -placement
  }
  if {!$kept} break
}
utl::info FLW 932 "$builder_removed builder delay buffers taken out above the latest branch"

lassign [branch_spread $branches] earliest target
utl::info FLW 926 [format "%d branches arrive %.1f to %.1f ps before balancing" [llength $branches] $earliest $target]

# Takes out the delay buffer that drives a gate's clock pin, if there is one.
proc remove_last_delay {clock_pin} {
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match gate_delay_* [$driver getName]]} { return 0 }
  take_out $driver
  return 1
}

# Puts a delay buffer of the given master in front of a gate's clock pin.
set ::gate_delays_inserted 0
proc add_delay {clock_pin master} {
  set source [$clock_pin getNet]
  set name "gate_delay_$::gate_delays_inserted"
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [[$clock_pin getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  incr ::gate_delays_inserted
}

# The target stays at the latest branch before balancing. A branch that overshoots by more than
# half a buffer loses its last one again.
set step 25.0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach branch $branches {
    lassign $branch clock_pin pins
    set count [expr {int(floor(($target - [mean_arrival $pins]) / $step + 0.5))}]
    for {set k 0} {$k < $count} {incr k} {
      add_delay $clock_pin $delay_master
      incr changed
    }
    if {$count < 0 && [remove_last_delay $clock_pin]} { incr changed }
  }
  if {!$changed} break
  estimate_parasitics -placement
  set delays {}
  foreach inst [$block getInsts] {
    if {![string match gate_delay_* [$inst getName]]} continue
    set name [$inst getName]
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  lassign [branch_spread $branches] earliest latest
  utl::info FLW 927 [format "round %d: %d changes, delay buffers of %.1f ps, branches arrive %.1f to %.1f ps" \
    $round $changed $step $earliest $latest]
}

# A small branch whose one buffer is worth more than a step can swing past the target in every
# round and end on the late side. Each branch still more than half a step late loses its last
# buffer once more, with no buffer added after it.
set removed 0
foreach branch $branches {
  lassign $branch clock_pin pins
  if {[mean_arrival $pins] - $target > $step / 2 && [remove_last_delay $clock_pin]} { incr removed }
}
if {$removed} {
  estimate_parasitics -placement
  lassign [branch_spread $branches] earliest latest
  utl::info FLW 928 [format "%d late branches lost a buffer, branches arrive %.1f to %.1f ps" $removed $earliest $latest]
}

# FINE BALANCE AT BOTH CORNERS
# Whole buffers leave the branch means up to half a buffer (about 11 ps at SS) on either side of
# the target, so the means spread over about one buffer at SS, and at FF as much again as the
# branches differ there of their own. The delay buffer comes in three threshold voltages on one
# footprint, whose delays differ by 3.5 and 6.3 ps at SS and 1.0 and 1.8 ps at FF on the base's
# tree. A branch whose mean lies more than a quarter of a budget between gate branches (30 ps at
# SS, 20 ps at FF) from the target at either corner is given the count and mix of them, at most
# one buffer more or fewer, that brings it nearest the target at both corners, as shares of those
# budgets, if that is nearer by at least a twentieth. The rounds go on, from the new arrivals,
# while any branch still lies that far out and can be brought nearer by a mix that it has not had
# yet, so that no branch swings between two mixes. The SS target stays the
# latest branch before balancing. The FF target is the median of what each branch would give at
# FF with its SS mean on target.
set flavors {}
foreach suffix {SL L R} {
  lappend flavors [regsub {_[A-Z]+$} $::env(CLOCK_BALANCE_BUFFER) _$suffix]
}

proc mean_arrival_fast {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_min_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# The delay buffers in front of a gate's clock pin, nearest first.
proc delay_chain {clock_pin} {
  set chain {}
  set net [$clock_pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match gate_delay_* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

proc all_delays {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match gate_delay_* [$inst getName]]} { lappend names [$inst getName] }
  }
  return $names
}

# What each master gives a branch, against the coarse master, at both corners. Every delay buffer
# in place is switched to the master and the branch means are read. Over the branches, the change
# is fitted as a part per buffer and a part for the buffer next to the gate, whose output slew
# also sets the gate's own delay. A swapped cell loses the estimates of its nets, so they are made
# again after every swap.
set delays [all_delays]
set masters_before {}
foreach name $delays { lappend masters_before [[[$block findInst $name] getMaster] getName] }
set counts {}
foreach branch $branches { lappend counts [llength [delay_chain [lindex $branch 0]]] }
set means [dict create]
foreach master $flavors {
  foreach name $delays { replace_cell $name $master }
  estimate_parasitics -placement
  if {$master eq $::env(CLOCK_BALANCE_BUFFER)} {
    set sum_slow 0.0
    set sum_fast 0.0
    foreach name $delays {
      set sum_slow [expr {$sum_slow + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set sum_fast [expr {$sum_fast + [get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    }
    set ::buffer_delay [list [expr {$sum_slow / [llength $delays]}] [expr {$sum_fast / [llength $delays]}]]
  }
  set list {}
  foreach branch $branches count $counts {
    if {$count} { lappend list [list [mean_arrival [lindex $branch 1]] [mean_arrival_fast [lindex $branch 1]]] }
  }
  dict set means $master $list
}
foreach name $delays master $masters_before { replace_cell $name $master }
estimate_parasitics -placement
set used {}
foreach count $counts { if {$count} { lappend used $count } }

# Least squares of y = slope * n + offset.
proc fit {ns ys} {
  set k [llength $ns]
  set sn [tcl::mathop::+ {*}$ns]
  set sy [tcl::mathop::+ {*}$ys]
  set snn 0.0
  set sny 0.0
  foreach n $ns y $ys { set snn [expr {$snn + $n * $n}]; set sny [expr {$sny + $n * $y}] }
  set det [expr {$k * $snn - $sn * $sn}]
  if {abs($det) < 1e-9} { return [list [expr {$sy / $sn}] 0.0] }
  set slope [expr {($k * $sny - $sn * $sy) / $det}]
  return [list $slope [expr {($sy - $slope * $sn) / $k}]]
}

set reference $::env(CLOCK_BALANCE_BUFFER)
set ::flavor_delay [dict create]
foreach master $flavors {
  set slow_changes {}
  set fast_changes {}
  foreach now [dict get $means $master] then [dict get $means $reference] {
    lappend slow_changes [expr {[lindex $now 0] - [lindex $then 0]}]
    lappend fast_changes [expr {[lindex $now 1] - [lindex $then 1]}]
  }
  lassign [fit $used $slow_changes] slow_buffer slow_gate
  lassign [fit $used $fast_changes] fast_buffer fast_gate
  dict set ::flavor_delay $master [list $slow_buffer $fast_buffer $slow_gate $fast_gate]
  utl::info FLW 929 [format "%s against %s: %+.1f ps a buffer and %+.1f ps next to the gate at SS, %+.1f and %+.1f ps at FF" \
    $master $reference $slow_buffer $slow_gate $fast_buffer $fast_gate]
}

# The delay of a chain, nearest buffer first.
proc chain_delay {masters corner} {
  set sum 0.0
  foreach master $masters {
    set sum [expr {$sum + [lindex $::buffer_delay $corner] + [lindex [dict get $::flavor_delay $master] $corner]}]
  }
  if {[llength $masters]} {
    set sum [expr {$sum + [lindex [dict get $::flavor_delay [lindex $masters 0]] [expr {$corner + 2}]]}]
  }
  return $sum
}

# Every mix of at most one buffer more or fewer than the branch has, as counts of each master.
proc mixes {count} {
  set result {}
  for {set total [expr {max(0, $count - 1)}]} {$total <= $count + 1} {incr total} {
    for {set a 0} {$a <= $total} {incr a} {
      for {set b 0} {$a + $b <= $total} {incr b} {
        lappend result [list $a $b [expr {$total - $a - $b}]]
      }
    }
  }
  return $result
}

proc branch_spreads {branches} {
  set slow {}
  set fast {}
  foreach branch $branches {
    lappend slow [mean_arrival [lindex $branch 1]]
    lappend fast [mean_arrival_fast [lindex $branch 1]]
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  return [list [expr {[lindex $slow end] - [lindex $slow 0]}] [expr {[lindex $fast end] - [lindex $fast 0]}]]
}

set tried [dict create]
for {set round 0} {$round < 6} {incr round} {
  set states {}
  set ratio_sum 0.0
  foreach branch $branches {
    lassign $branch clock_pin pins
    set slow [mean_arrival $pins]
    set fast [mean_arrival_fast $pins]
    lappend states [list $slow $fast]
    set ratio_sum [expr {$ratio_sum + $fast / $slow}]
  }
  set ratio [expr {$ratio_sum / [llength $branches]}]
  set on_target {}
  foreach state $states {
    lassign $state slow fast
    lappend on_target [expr {$fast - $ratio * ($slow - $target)}]
  }
  set on_target [lsort -real $on_target]
  set target_fast [lindex $on_target [expr {[llength $on_target] / 2}]]
  set changed 0
  foreach branch $branches state $states {
    lassign $branch clock_pin pins
    lassign $state slow fast
    set now_share [expr {max(abs($slow - $target) / 30.0, abs($fast - $target_fast) / 20.0)}]
    if {$now_share <= 0.25} continue
    set chain [delay_chain $clock_pin]
    set have {}
    foreach inst $chain { lappend have [[$inst getMaster] getName] }
    set base_slow [expr {$slow - [chain_delay $have 0]}]
    set base_fast [expr {$fast - [chain_delay $have 1]}]
    set key [[$clock_pin getInst] getName]
    dict lappend tried $key $have
    set best {}
    set best_share 1e9
    foreach mix [mixes [llength $chain]] {
      set masters {}
      foreach count $mix master $flavors {
        for {set k 0} {$k < $count} {incr k} { lappend masters $master }
      }
      if {$masters in [dict get $tried $key]} continue
      set mix_slow [expr {$base_slow + [chain_delay $masters 0]}]
      set mix_fast [expr {$base_fast + [chain_delay $masters 1]}]
      set share [expr {max(abs($mix_slow - $target) / 30.0, abs($mix_fast - $target_fast) / 20.0)}]
      if {$share < $best_share - 1e-6} { set best_share $share; set best $mix }
    }
    if {$best_share > $now_share - 0.05} continue
    set wanted {}
    foreach count $best master $flavors {
      for {set k 0} {$k < $count} {incr k} { lappend wanted $master }
    }
    if {$have eq $wanted} continue
    incr changed
    while {[llength [delay_chain $clock_pin]] > [llength $wanted]} { remove_last_delay $clock_pin }
    while {[llength [delay_chain $clock_pin]] < [llength $wanted]} { add_delay $clock_pin [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)] }
    foreach inst [delay_chain $clock_pin] master $wanted {
      if {[[$inst getMaster] getName] ne $master} { replace_cell [$inst getName] $master }
    }
  }
  estimate_parasitics -placement
  lassign [branch_spreads $branches] slow_spread fast_spread
  utl::info FLW 930 [format "fine round %d: %d branches changed, FF target %.1f ps, spread %.1f ps at SS and %.1f ps at FF" \
    $round $changed $target_fast $slow_spread $fast_spread]
  if {!$changed} break
}
global_connect

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, so the constraints are read
# again now that the tree is final.
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
