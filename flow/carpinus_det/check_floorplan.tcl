# Carpinus-DET top floorplan and scan check

source $::env(TOP_SCRIPTS)/settings.tcl
source flow/scripts/procs.tcl
puts "check: $::env(TOP_IN) against $::env(TOP_SCRIPTS)/settings.tcl and $::env(TOP_BUMPS)"
read_db $::env(TOP_IN)
source $::env(TOP_SCRIPTS)/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

set die [$block getDieArea]
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  } else {
    lappend cells $inst
  }
}

# Check the outline: the die that the partition's abstract and the settings give
set problems {}
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [dbu $die_width] || [$die yMax] != [dbu $die_height]} {
  lappend problems "the die is [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]],\
    not 0 0 $die_width $die_height for partitions of $part_width um by $part_height um"
}
puts [format "check: die %.3f um by %.3f um (%.2f:1), %.0f um2" [um [$die dx]] [um [$die dy]] \
  [expr {double([$die dx]) / [$die dy]}] [expr {[um [$die dx]] * [um [$die dy]]}]]
verdict outline $problems

# Check the partition row: count, size, orientation, one row, the gap, inside the die, on the M5 tracks
set problems {}
if {[llength $partitions] != $part_count} {
  lappend problems "[llength $partitions] partitions, not $part_count"
}
set row {}
foreach inst $partitions {
  set box [$inst getBBox]
  set name [$inst getName]
  lappend row [list [$box xMin] $inst]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend problems "$name is [$inst getOrient], not R0"
  }
  if {[$box getDX] != [dbu $part_width] || [$box getDY] != [dbu $part_height]} {
    lappend problems "$name is [um [$box getDX]] um by [um [$box getDY]] um, not $part_width um by $part_height um"
  }
  if {[$box yMin] != [dbu $south_strip]} {
    lappend problems "$name stands at y = [um [$box yMin]] um, not in the row at $south_strip um"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name lies outside the die"
  }
  if {[dbu [row_start_on_tracks [um [$box xMin]]]] != [$box xMin]} {
    lappend problems "$name stands at x = [um [$box xMin]] um, where its M5 pins are off the top's M5 tracks"
  }
}
set row [lsort -integer -index 0 $row]
set row_start [row_start_on_tracks [expr {$west_block + $west_gap}]]
if {[llength $row] && [lindex $row 0 0] != [dbu $row_start]} {
  lappend problems "the row starts at x = [um [lindex $row 0 0]] um, not at $row_start um, the first x on the tracks\
    past the west block and its gap"
}
set channel [channel_on_tracks]
set gaps {}
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  set gap [expr {[[[lindex $right 1] getBBox] xMin] - [[[lindex $left 1] getBBox] xMax]}]
  lappend gaps [list [[lindex $left 1] getName] [[lindex $right 1] getName] $gap]
  if {$gap != [dbu $channel]} {
    lappend problems "[[lindex $left 1] getName] and [[lindex $right 1] getName] are [um $gap] um apart, not $channel um\
      ($part_gap um on the M5 tracks)"
  }
}
verdict partition_row $problems

# Check the channels: at most the limit wide, and no cell in them
set problems {}
foreach gap $gaps {
  lassign $gap left right width
  if {$width > [dbu $channel_limit]} {
    lappend problems "the channel between $left and $right is [um $width] um, over $channel_limit um"
  }
  set x0 [[[$block findInst $left] getBBox] xMax]
  set x1 [[[$block findInst $right] getBBox] xMin]
  set y0 [dbu $south_strip]
  set y1 [dbu [expr {$south_strip + $part_height}]]
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "[$inst getName] stands in the channel between $left and $right"
    }
  }
}
verdict channels $problems

# Check pin edges by interface, the north and south groups in the window at the centre
set window_low [expr {([$die xMin] + [$die xMax] - [dbu $pin_window]) / 2}]
set window_high [expr {([$die xMin] + [$die xMax] + [dbu $pin_window]) / 2}]
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted [settings_edge $name $pin_edges]
  if {$wanted eq ""} {
    lappend problems "$name has no edge in the settings"
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend problems "$name is not placed"
    continue
  }
  set box [$bterm getBBox]
  set edge [die_edge $box $die]
  if {$edge ne $wanted} {
    lappend problems "$name is on the $edge edge, not the $wanted edge"
  } elseif {$edge in {north south} && ([$box xMin] < $window_low || [$box xMax] > $window_high)} {
    lappend problems "$name at x = [um [$box xMin]] um is outside the centre window of the $edge edge"
  }
}
verdict pin_edges $problems

# Check routing layers: signals and clocks up to M7, and only supply on M8 and M9
set problems {}
set signal_top [[$tech findLayer M7] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] {
    if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > $signal_top} {
      lappend problems "routing layers $range reach beyond M1 to M7"
    }
  }
}
if {[lsort $supply_layers] ne {M8 M9}} {
  lappend problems "supply layers are $supply_layers, not M8 and M9"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $signal_top} {
        lappend problems "pin [$bterm getName] is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set supply_shapes [dict create M8 0 M9 0]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in $supply_layers} {
        if {$supply} {
          dict incr supply_shapes $layer
        } else {
          lappend problems "signal net [$net getName] has a special wire on $layer"
        }
      }
    }
  }
  if {!$supply} {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $signal_top} {
        lappend problems "signal net [$net getName] is routed on [[$guide getLayer] getName]"
        break
      }
    }
  }
}
dict for {layer count} $supply_shapes {
  if {!$count} {
    lappend problems "no supply strap on $layer"
  }
}
verdict routing_layers $problems

# Collect each supply net's M9 straps
set straps [dict create]
foreach net_name [lsort -unique $bump_nets] {
  dict set straps $net_name {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Check the bumps: the grid centred on the die, the net of every bump by its column and row, every
# centre over the partition row and on a strap of its own net
bump_grid $die
puts [format "check: %d bump columns from x = %.3f um, %d rows from y = %.3f um" $column_count $first_column $row_count $first_row]
set part_low [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set part_high [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set problems {}
set found {}
set stream [open $::env(TOP_BUMPS)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] net column row x y
  lappend found "$column $row"
  set wanted_net [lindex $bump_nets [expr {($column + $row) % [llength $bump_nets]}]]
  set wanted_x [expr {$first_column + $column * $bump_pitch}]
  set wanted_y [expr {$first_row + $row * $bump_pitch}]
  if {$net ne $wanted_net} {
    lappend problems "bump ($column, $row) is $net, not $wanted_net"
  }
  if {abs($x - $wanted_x) > 0.001 || abs($y - $wanted_y) > 0.001} {
    lappend problems "bump ($column, $row) stands at ($x, $y), not on the grid at ($wanted_x, $wanted_y)"
  }
  set px [dbu $x]
  set py [dbu $y]
  if {$px < [$die xMin] || $px > [$die xMax] || $py < [$die yMin] || $py > [$die yMax]} {
    lappend problems "bump ($column, $row) at ($x, $y) lies outside the die"
  }
  if {$py <= $part_low || $py >= $part_high} {
    lappend problems "bump ($column, $row) at ($x, $y) stands over a strip"
  }
  set covered 0
  if {[dict exists $straps $net]} {
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    lappend problems "bump ($column, $row) of $net at ($x, $y) is on no M9 strap of $net"
  }
}
close $stream
if {[llength [lsort -unique $found]] != $column_count * $row_count || [llength $found] != $column_count * $row_count} {
  lappend problems "[llength $found] bumps, not $column_count by $row_count"
}
verdict bumps $problems

# Check the supplies: the top's cells on VDD and VSS, the partitions on VDD_DET and VSS, each net with a grid
set problems {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getName] ni [list $top_power $part_power $ground]} {
    lappend problems "supply net [$net getName] should not exist"
  }
}
lappend problems {*}[supply_problems]
foreach inst [$block getInsts] {
  set seen {}
  foreach iterm [$inst getITerms] {
    lappend seen [[$iterm getMTerm] getSigType]
  }
  if {"POWER" ni $seen || "GROUND" ni $seen} {
    lappend problems "[$inst getName] has no supply pin of each kind"
  }
}
foreach name [list $top_power $part_power $ground] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    lappend problems "$name has no grid"
  }
}
verdict supplies $problems

# Follow a net back through buffers to the port or pin that drives it
proc driver_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Follow a net forward through its clamp gate, then buffers, to the ports that it reaches
proc ports_of {net} {
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {![$sink isInputSignal] || [$master isBlock] || [$master isSequential]} continue
        if {$depth > 0 && ![regexp {^(BUF|HB)} [$master getName]]} continue
        foreach output [[$sink getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $ports]
}

# Check scan: each partition's two chains on their top ports, with scan_en and test_mode
set problems {}
foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> index]} continue
  foreach control {scan_en test_mode} {
    set source [driver_of [[$inst findITerm $control] getNet]]
    if {$source ne $control} {
      lappend problems "[$inst getName]/$control comes from '$source', not $control"
    }
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    set chain [expr {2 * $index + $bit}]
    set source [driver_of [[$inst findITerm "scan_in\[$bit\]"] getNet]]
    if {$source ne "scan_in\[$chain\]"} {
      lappend problems "[$inst getName]/scan_in\[$bit\] comes from '$source', not scan_in\[$chain\]"
    }
    set reached [ports_of [[$inst findITerm "scan_out\[$bit\]"] getNet]]
    if {$reached ne [list "scan_out\[$chain\]"]} {
      lappend problems "[$inst getName]/scan_out\[$bit\] reaches '$reached', not scan_out\[$chain\]"
    }
  }
}
foreach chain {16 17} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    lappend problems "the top has no ports for chain $chain"
  }
}
verdict scan_ports $problems

# Check the top's own chains once they are stitched: each runs from its scan input to its scan
# output through flops of its own clock, in the recorded order, and ends on no synchronizer's first stage
source $::env(TOP_SCRIPTS)/scan_trace.tcl
set scan_flops [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] SDFH*]]
if {$scan_flops} {
  set recorded {}
  set stream [open $::env(TOP_CHAINS)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      dict lappend recorded $chain $name
    }
  }
  close $stream
  set problems {}
  set traced_total 0
  foreach chain $scan_chains {
    lassign $chain clock input output
    regexp {\[(\d+)\]} $input -> index
    set traced {}
    set net [[$block findBTerm $input] getNet]
    set end ""
    while {$end eq "" && [llength $traced] <= $scan_flops} {
      set next [scan_loads $net]
      if {[llength $next] != 1} {
        lappend problems "chain $index reaches [llength $next] scan pins after [llength $traced] flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[clock_port [$object findITerm CLK]] ne $clock} {
        lappend problems "chain $index holds [$object getName], which is not on $clock"
      }
      lappend traced [string map {\\[ [ \\] ]} [$object getName]]
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne $output} {
      lappend problems "chain $index ends on '$end', not $output"
    } elseif {![dict exists $recorded $index] || $traced ne [dict get $recorded $index]} {
      lappend problems "chain $index differs from the order in $::env(TOP_CHAINS)"
    } elseif {[string match $sync_first_stage [lindex $traced end]]} {
      lappend problems "chain $index ends on the synchronizer stage [lindex $traced end]"
    }
    incr traced_total [llength $traced]
    puts "check: chain $index, $input to $output, [llength $traced] flops on $clock"
  }
  if {$traced_total != $scan_flops} {
    lappend problems "the chains hold $traced_total of $scan_flops scan flops"
  }
  verdict top_chains $problems
} else {
  puts "check: no scan flops yet, so the top's chains are not checked"
}

# Check the SLVT share of the top's cells
check_slvt_share $cells $slvt_share_limit

if {[llength $failures]} {
  puts "check: [llength $failures] failed ([join $failures {, }])"
  exit 1
}
puts "check: all passed"
