global sram_clock_nets
set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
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
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] { if {[$iterm getInst] ne $last} { lappend loads $iterm } }
  odb::dbInst_destroy $last
  foreach iterm $loads { $iterm connect $input }
  odb::dbNet_destroy $output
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

lassign [branch_spread $branches] earliest target
utl::info FLW 926 [format "%d branches arrive %.1f to %.1f ps before balancing" [llength $branches] $earliest $target]

# Takes out the delay buffer that drives a gate's clock pin, if there is one.
proc remove_last_delay {clock_pin} {
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match gate_delay_* [$driver getName]]} { return 0 }
  set output [$clock_pin getNet]
  set source [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  $clock_pin connect $source
  odb::dbNet_destroy $output
  return 1
}

# The target stays at the latest branch before balancing. A branch that overshoots by more than
# half a buffer loses its last one again.
set step 25.0
set inserted 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach branch $branches {
    lassign $branch clock_pin pins
    set count [expr {int(floor(($target - [mean_arrival $pins]) / $step + 0.5))}]
    for {set k 0} {$k < $count} {incr k} {
      set source [$clock_pin getNet]
      set name "gate_delay_$inserted"
      set buffer [odb::dbInst_create $block $delay_master $name]
      lassign [[$clock_pin getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      incr inserted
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
global_connect

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, so the constraints are read
# again now that the tree is final.
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
