set block [ord::get_db_block]
set failures 0
set open_items 0

# PENDING MISSES
# A miss listed in signoff/pending under its own key (no colon) is reported
# as open and does not fail the check, the same way the sign-off treats its
# pending rows. The list must exist, so that a lost file cannot hide a miss.
# The base's rows carry the check's name, and the final drop's the name after
# "satd8_", so that a row of one revision never hides a miss of the other.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set pending_prefix [expr {$revision eq "base" ? "" : "${revision}_"}]
set pending {}
set pending_file signoff/pending
if {![file exists $pending_file]} {
  puts "FAIL  pending_list           $pending_file is missing"
  exit 1
}
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {$key ne "" && [string first ":" $key] < 0} { lappend pending $key }
}
close $handle

proc result {name passed detail} {
  global failures open_items pending pending_prefix
  if {$passed} {
    set verdict PASS
  } elseif {[lsearch -exact $pending $pending_prefix$name] >= 0} {
    set verdict OPEN
    incr open_items
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-5s %-22s %s" $verdict $name $detail]
}

proc um {value} { return [ord::dbu_to_microns $value] }

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Settings as the flow reads them from its configuration.
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
proc setting {name} {
  set file [open $::config]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} { return "" }
  return [string trim $value]
}

lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# CELLS
# Fill and decap cells of a routed database have supply pins only. They are no logic, so they
# count neither as cells nor in the utilization.
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 0 }
  }
  return 1
}

set macros {}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[physical_only $master]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set macro_area 0.0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  set macro_area [expr {$macro_area + ($right - $left) * ($top - $bottom)}]
}

# Each revision is held to its own figures from the plan's sizing, 2 points of utilization and
# 10% of placed cells either side.
set targets {base {48.0 110000} satd8 {52.0 119000}}
if {![dict exists $targets $revision]} {
  puts "FAIL  revision               no targets for $revision"
  exit 1
}
lassign [dict get $targets $revision] utilization_target cells_target

# The utilization figure is the routed database's. A placed database is held to it less the growth
# from placement to routing (clock tree, hold and slew buffers), 3.4 points in the first full pass.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} { set utilization_target [expr {$utilization_target - 3.4}] }

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
result utilization [expr {abs($utilization - $utilization_target) <= 2.0}] \
  [format "%.1f%% of the core less the macros (%.0f of %.0f um2), target %.1f +-2 (%s, %s)" \
    $utilization $cell_area [expr {$core_area - $macro_area}] $utilization_target $revision \
    [expr {$routed ? "routed" : "placed"}]]
result placed_cells [expr {abs($cells - $cells_target) <= 0.1 * $cells_target}] \
  "$cells standard cells without taps, target $cells_target +-10% ($revision)"
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result slvt_share [expr {$share <= 25.0}] [format "%.1f%% SLVT (%d cells), at most 25%%" $share $slvt]

# MACROS
proc macros_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [um [[$inst getBBox] xMin]] $inst] }
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $found] { lappend ordered [lindex $entry 1] }
  return $ordered
}

# The side that holds a macro's signal pins, after its orientation.
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] left bottom right top
  set pin [$inst findITerm clk]
  lassign [box_um [$pin getBBox]] pin_left pin_bottom pin_right pin_top
  return [expr {($pin_left + $pin_right) / 2 < ($left + $right) / 2 ? "west" : "east"}]
}

set top_line [macros_of fakeram7_256x32]
set originals [macros_of fakeram_256x128]
set problems {}
if {[llength $top_line] != 6 || [llength $originals] != 4} { lappend problems "expected 6 and 4 macros" }
set index 0
foreach inst $top_line {
  lassign [box_um [$inst getBBox]] left bottom right top
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} { lappend problems "[$inst getName] is [$inst getOrient], not $expected" }
  if {abs($bottom - $core_bottom) > 0.01} { lappend problems "[$inst getName] is not flush with the south edge" }
  if {$right > ($core_left + $core_right) / 2} { lappend problems "[$inst getName] is not in the west half" }
  incr index
}
if {abs([um [[[lindex $top_line 0] getBBox] xMin]] - $core_left) > 0.01} { lappend problems "top-line row is not flush with the west edge" }
set index 0
foreach inst $originals {
  lassign [box_um [$inst getBBox]] left bottom right top
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} { lappend problems "[$inst getName] is [$inst getOrient], not $expected" }
  if {abs($top - $core_top) > 0.01} { lappend problems "[$inst getName] is not flush with the north edge" }
  incr index
}
if {abs([um [[[lindex $originals end] getBBox] xMax]] - $core_right) > 0.01} { lappend problems "original macros are not flush with the east edge" }
foreach inst $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  if {$left < $core_left - 0.001 || $right > $core_right + 0.001 || $bottom < $core_bottom - 0.001 || $top > $core_top + 0.001} {
    lappend problems "[$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is [$inst getPlacementStatus]" }
}
result macro_placement [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "6 top-line macros in facing pairs on the south-west edge, 4 original macros in the north-east corner"}]

# Facing pairs: each macro's pin side looks into a channel whose far side is its partner's pin side.
set problems {}
foreach group [list $top_line $originals] {
  foreach {west east} $group {
    lassign [box_um [$west getBBox]] west_left - west_right -
    lassign [box_um [$east getBBox]] east_left - - -
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} { lappend problems "[$west getName] and [$east getName] do not face" }
    if {$east_left - $west_right < 8.0} { lappend problems "channel of [$west getName] is [format %.1f [expr {$east_left - $west_right}]] um" }
  }
}
result macro_channels [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "every pair faces its pins into a channel of at least 8 um"}]

# Passage between the two groups.
set passage 1e9
foreach small $top_line {
  lassign [box_um [$small getBBox]] a_left a_bottom a_right a_top
  foreach large $originals {
    lassign [box_um [$large getBBox]] b_left b_bottom b_right b_top
    set dx [expr {max(0.0, max($b_left - $a_right, $a_left - $b_right))}]
    set dy [expr {max(0.0, max($b_bottom - $a_top, $a_bottom - $b_top))}]
    set passage [expr {min($passage, hypot($dx, $dy))}]
  }
}
result macro_passage [expr {$passage >= 20.0}] [format "%.1f um between the macro groups, at least 20" $passage]

# KEEP-OUTS
# Every side without pins is on the core edge, against another macro, or has a 5 um band with a
# placement blockage and no standard cell.
set blockages {}
foreach blockage [$block getBlockages] { if {![$blockage isSoft]} { lappend blockages [box_um [$blockage getBBox]] } }
proc covered {band} {
  global blockages
  lassign $band left bottom right top
  foreach box $blockages {
    lassign $box b_left b_bottom b_right b_top
    if {$b_left <= $left + 0.01 && $b_bottom <= $bottom + 0.01 && $b_right >= $right - 0.01 && $b_top >= $top - 0.01} { return 1 }
  }
  return 0
}
set problems {}
set halo 5.0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  set bands [dict create \
    north [list $left $top $right [expr {$top + $halo}]] \
    south [list $left [expr {$bottom - $halo}] $right $bottom] \
    west [list [expr {$left - $halo}] $bottom $left $top] \
    east [list $right $bottom [expr {$right + $halo}] $top]]
  dict for {side band} $bands {
    if {$side eq [pin_side $inst]} continue
    lassign $band b_left b_bottom b_right b_top
    if {$b_left < $core_left - 0.01 || $b_right > $core_right + 0.01 || $b_bottom < $core_bottom - 0.01 || $b_top > $core_top + 0.01} continue
    set abutted 0
    foreach other $macros {
      if {$other eq $inst} continue
      lassign [box_um [$other getBBox]] o_left o_bottom o_right o_top
      if {($side eq "west" && abs($o_right - $left) < 0.01 || $side eq "east" && abs($o_left - $right) < 0.01) && $o_bottom <= $bottom + 0.01 && $o_top >= $top - 0.01} { set abutted 1 }
    }
    if {$abutted} continue
    if {![covered $band]} { lappend problems "[$inst getName] $side side has no keep-out" }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lassign [box_um [$inst getBBox]] left bottom right top
  foreach box $blockages {
    lassign $box b_left b_bottom b_right b_top
    if {$left < $b_right - 0.001 && $right > $b_left + 0.001 && $bottom < $b_top - 0.001 && $top > $b_bottom + 0.001} { incr intruders }
  }
}
if {$intruders} { lappend problems "$intruders standard cells inside keep-outs" }
result keep_outs [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "5 um keep-outs on every open side without pins, none entered"}]

# PINS
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
proc edge_of {bterm} {
  global die_left die_bottom die_right die_top
  lassign [box_um [$bterm getBBox]] left bottom right top
  if {abs($top - $die_top) < 0.01} { return [list north [expr {($left + $right) / 2}]] }
  if {abs($bottom - $die_bottom) < 0.01} { return [list south [expr {($left + $right) / 2}]] }
  if {abs($left - $die_left) < 0.01} { return [list west [expr {($bottom + $top) / 2}]] }
  if {abs($right - $die_right) < 0.01} { return [list east [expr {($bottom + $top) / 2}]] }
  return [list none 0]
}
lassign [box_um [[lindex $originals 0] getBBox]] originals_left originals_bottom - -
lassign [box_um [[lindex $top_line 0] getBBox]] - - - top_line_top
set middle [expr {($die_left + $die_right) / 2}]
set rules [dict create \
  cmd_ [list north $die_left [expr {$originals_left - $halo - 16.0}]] \
  orig_ [list north [expr {$die_left}] [expr {$originals_left - $halo}]] \
  res_ [list east $die_bottom [expr {$originals_bottom - $halo}]] \
  nbr_ [list west [expr {$top_line_top + $halo}] $die_top] \
  scan_ [list south [expr {$middle - 0.2 * ($die_right - $die_left)}] [expr {$middle + 0.2 * ($die_right - $die_left)}]] \
  clk [list south [expr {$middle - 0.2 * ($die_right - $die_left)}] [expr {$middle + 0.2 * ($die_right - $die_left)}]] \
  rst_n [list south [expr {$middle - 0.2 * ($die_right - $die_left)}] [expr {$middle + 0.2 * ($die_right - $die_left)}]]]
set problems {}
set spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  dict for {prefix bounds} $rules { if {[string match $prefix* $name]} { set rule $bounds; set group $prefix } }
  if {$rule eq ""} { lappend problems "$name has no slot"; continue }
  lassign $rule side low high
  lassign [edge_of $bterm] edge position
  if {$edge ne $side || $position < $low || $position > $high} {
    lappend problems "$name on $edge at [format %.1f $position]"
    continue
  }
  dict lappend spans $group $position
}
if {[dict exists $spans orig_]} {
  set positions [dict get $spans orig_]
  set width [expr {[tcl::mathfunc::max {*}$positions] - [tcl::mathfunc::min {*}$positions]}]
  if {$width < 15.0} { lappend problems [format "originals slot holds its pins in %.1f um" $width] }
  if {$originals_left - $halo - [tcl::mathfunc::max {*}$positions] > 2.0} { lappend problems "originals slot does not end at the macros' keep-out" }
}
result pin_sides [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "every port on its edge and in its slot"}]

# SCAN CHAINS
# Chains are traced from each scan input through buffers and inverters to the next SI pin.
proc is_repeater {inst} { return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] }
proc next_in_chain {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] } }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}
set flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops } }
set problems {}
set lengths {}
set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend problems "scan_in\[$chain\] missing"; continue }
  set net [$port getNet]
  set length 0
  while 1 {
    set next [next_in_chain $net]
    set flop_steps [lsearch -all -inline -index 0 $next flop]
    set port_steps [lsearch -all -inline -index 0 $next port]
    if {[llength $flop_steps] == 1} {
      set inst [lindex $flop_steps 0 1]
      if {[dict exists $on_chain [$inst getName]]} { lappend problems "[$inst getName] is on two chains"; break }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {![llength $flop_steps] && [llength $port_steps] == 1 && [[lindex $port_steps 0 1] getName] eq "scan_out\[$chain\]"} {
      break
    } else {
      lappend problems "chain $chain breaks after $length flops"
      break
    }
  }
  lappend lengths $length
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { lappend problems "lengths [lsort -integer -unique $lengths] are not balanced" }
if {[dict size $on_chain] != $flops} { lappend problems "[expr {$flops - [dict size $on_chain]}] of $flops scan flops on no chain" }
result scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "16 chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] flops hold all $flops scan flops"}]

# ROUTING LAYERS
set problems {}
if {[setting MIN_ROUTING_LAYER] ne "M2"} { lappend problems "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER]" }
if {[setting MAX_ROUTING_LAYER] ne "M7"} { lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]" }
# The Tcl interface has no iterator over a wire's shapes, so the signal wires of a routed
# database are read from the DEF that the flow wrote beside it.
if {$routed} {
  if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    lappend problems "routed database without its DEF (CHECK_DEF)"
  } else {
    set handle [open $::env(CHECK_DEF)]
    set in_nets 0
    set high 0
    while {[gets $handle line] >= 0} {
      if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
      }
      if {[string match "END NETS*" $line]} break
      if {[regexp {(ROUTED|NEW) (M8|M9|Pad)\M} $line]} { incr high }
    }
    close $handle
    if {!$in_nets} { lappend problems "no NETS section in $::env(CHECK_DEF)" }
    if {$high} { lappend problems "$high signal wire segments above M7" }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { lappend problems "[$net getName] strap on [$layer getName]"; break }
    }
  }
}
foreach name {VDD VSS} {
  set layers {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] } }
    }
  }
  if {[lsort -unique $layers] ne "M7"} { lappend problems "$name pins on [lsort -unique $layers]" }
}
result routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "signals on M2 to M7, supply pins on M7"}]

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
} elseif {$open_items} {
  puts "FLOORPLAN CHECK OPEN ($open_items listed in $pending_file)"
} else {
  puts "FLOORPLAN CHECK PASS"
}
exit [expr {$failures ? 1 : 0}]
