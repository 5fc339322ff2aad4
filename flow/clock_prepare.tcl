# The tree builder would put the SRAM clock pins on a macro tree of their own, clocked well
# before the flip-flops. They are taken off here and joined to the register tree after it is built.
global sram_clock_nets
set block [ord::get_db_block]
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 921 "[dict size $sram_clock_nets] SRAM clock pins held back from the tree"

# CLOCK GATE CLONES
# A gate that clocks registers across a wide area puts a deep tree below itself and a short one
# above, while a small gate is the other way round, and the builder balances the two with delay
# chains that overshoot at SS. Each large gate is therefore cloned, one clone for each group of at
# most CLOCK_GATE_SINKS registers, found by halving the sinks along the longer side of their box.
# A group whose box is wider or taller than CLOCK_GATE_SPAN is halved too: the tree builder put
# the leaf buffers of one such group (88 registers over 147 um) up to 100 um from their registers.
# Every clone shares the enable and test enable of its original and sits at its group's centre,
# so every gate drives a short local tree.
set gate_limit $::env(CLOCK_GATE_SINKS)
set gate_span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]

proc sink_groups {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink name x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $width <= $span && $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $sinks]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [sink_groups [lrange $sorted $half end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set clones 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
  }
  set groups [sink_groups $sinks $gate_limit $gate_span]
  if {[llength $groups] < 2} continue
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink name x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set clone $gate
      set net $output
    } else {
      set clone_name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
      foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block ${clone_name}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [$block findITerm [lindex $sink 0]]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $clone setLocation $centre_x $centre_y
    $clone setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 925 "$clones clock gate clones for groups of at most $gate_limit registers and $::env(CLOCK_GATE_SPAN) um"

# The enables now reach gates across the die, so their nets are buffered before the tree is built.
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
