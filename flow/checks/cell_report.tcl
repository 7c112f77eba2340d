# Cell, utilization and channel report of the routed levels

set partition_db $::env(CELL_PART_DB)
set top_db $::env(CELL_TOP_DB)
set slvt_limit 25.0
# Routed utilization of a partition: the specification's 53%, within half a point
set utilization_target 53.0
set utilization_tolerance 0.5
set channel_limit 12.0
set partition_master det_part
set partition_count 8
set failures {}

# Record one check's result
proc verdict {name problems {figure ""}} {
  global failures
  if {[llength $problems]} {
    lappend failures $name
    puts "FAIL $name $figure"
    foreach problem [lrange $problems 0 9] {
      puts "     $problem"
    }
    if {[llength $problems] > 10} {
      puts "     and [expr {[llength $problems] - 10}] more"
    }
  } else {
    puts "PASS $name $figure"
  }
}

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc area {block master} {
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# Open a database of its own, so that both levels stay loaded
proc open_block {path} {
  if {![file isfile $path]} {
    error "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  puts "cell-report: read $path ([$block getName], [llength [$block getInsts]] instances)"
  return $block
}

# Count the signal nets that still lack routing
proc unrouted_nets {block} {
  set nets 0
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  return [list $open $nets]
}

# Sort the instances of a level: standard cells, taps, fill and decaps, and macros
proc census {block} {
  set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 taps 0 fill 0 macros 0]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      dict incr counts macros
      dict set areas macros [expr {[dict get $areas macros] + [area $block $master]}]
      lappend blocks $inst
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts fill
    } elseif {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
      dict set areas taps [expr {[dict get $areas taps] + [area $block $master]}]
    } else {
      dict incr counts cells
      dict set areas cells [expr {[dict get $areas cells] + [area $block $master]}]
      switch -glob [$master getName] {
        *_ASAP7_75t_SL {dict incr counts slvt}
        *_ASAP7_75t_L {dict incr counts lvt}
        *_ASAP7_75t_R {dict incr counts rvt}
      }
    }
  }
  return [list $counts $areas $blocks]
}

# Print a level's placed cells by origin, from the names that each tool gives the cells it adds:
# taps and end cells, clock tree, hold buffers, timing and electrical repair, and the synthesized
# cells, which keep their netlist names. Fill and SRAMs are left out.
proc origins {level block} {
  set counts [dict create synthesized 0 taps 0 clock_tree 0 hold_buffers 0 repair 0]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {BLOCK CORE_SPACER}} continue
    # Match the leaf name, since repair inside a module's hierarchy names its cells u_dispatch/hold7045
    set name [lindex [split [$inst getName] /] end]
    if {$type eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|clk_)} $name]} {
      dict incr counts clock_tree
    } elseif {[regexp {^hold\d+$} $name]} {
      dict incr counts hold_buffers
    } elseif {[regexp {^(place|input|output|wire|clone|load|rebuffer|split|max_cap|max_length|fanout|gate)\d+$} $name]} {
      dict incr counts repair
    } else {
      dict incr counts synthesized
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "  %-13s placed cells %d: synthesized %d, taps and end cells %d, clock tree %d, hold buffers %d, repair %d" \
    $level $total [dict get $counts synthesized] [dict get $counts taps] [dict get $counts clock_tree] \
    [dict get $counts hold_buffers] [dict get $counts repair]]
  return $total
}

# Check that a level is routed
proc check_routed {level block} {
  lassign [unrouted_nets $block] open nets
  set problems {}
  if {$open} {
    lappend problems "$open of $nets signal nets have no routing, so these are not routed figures"
  }
  verdict routed_$level $problems "([expr {$nets - $open}] of $nets signal nets routed)"
}

# Check the SLVT share of a level's standard cells, taps and fill left out
proc check_slvt {level counts} {
  global slvt_limit
  set cells [dict get $counts cells]
  set problems {}
  if {!$cells} {
    lappend problems "no standard cells found"
    set share 0.0
  } else {
    set share [expr {100.0 * [dict get $counts slvt] / $cells}]
  }
  puts [format "  %-13s %7d cells: SLVT %6d, LVT %6d, RVT %6d; %d taps and %d fill or decap cells left out" \
    $level $cells [dict get $counts slvt] [dict get $counts lvt] [dict get $counts rvt] [dict get $counts taps] \
    [dict get $counts fill]]
  if {$share > $slvt_limit} {
    lappend problems [format "SLVT is %.2f%% of the cells, over %.0f%%" $share $slvt_limit]
  }
  if {[dict get $counts slvt] + [dict get $counts lvt] + [dict get $counts rvt] != $cells} {
    lappend problems "some standard cells have no threshold flavour in their name"
  }
  verdict slvt_$level $problems [format "(%.2f%%, limit %.0f%%)" $share $slvt_limit]
}

# Stop with a failure on any error, such as a missing database
if {[catch {
  # Partition
  set part [open_block $partition_db]
  if {[$part getName] ne $partition_master} {
    error "$partition_db holds [$part getName], not $partition_master"
  }
  check_routed $partition_master $part
  lassign [census $part] part_counts part_areas
  set part_placed [origins $partition_master $part]
  check_slvt $partition_master $part_counts

  # Check the partition's utilization: standard cells, taps and SRAMs over the core
  set core [$part getCoreArea]
  set core_area [expr {[um $part [$core dx]] * [um $part [$core dy]]}]
  set used [expr {[dict get $part_areas cells] + [dict get $part_areas taps] + [dict get $part_areas macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "  %-13s cells %.1f um2, taps %.1f um2, %d SRAMs %.1f um2, over the core of %.1f um2" \
    $partition_master [dict get $part_areas cells] [dict get $part_areas taps] [dict get $part_counts macros] \
    [dict get $part_areas macros] $core_area]
  set problems {}
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend problems [format "utilization is %.2f%%, outside %.1f%% to %.1f%%" $utilization \
      [expr {$utilization_target - $utilization_tolerance}] [expr {$utilization_target + $utilization_tolerance}]]
  }
  verdict utilization_$partition_master $problems [format "(%.2f%%, target %.1f%% within %.1f)" $utilization \
    $utilization_target $utilization_tolerance]

  # Top
  set top [open_block $top_db]
  check_routed [$top getName] $top
  lassign [census $top] top_counts top_areas partitions
  set top_placed [origins [$top getName] $top]
  puts [format "  %-13s placed cells %d in all, with %d partitions" die [expr {$top_placed + $partition_count * $part_placed}] \
    $partition_count]
  check_slvt [$top getName] $top_counts

  # Check that every partition copy is the routed partition, at its size
  set die [$part getDieArea]
  set problems {}
  set row {}
  foreach inst $partitions {
    set master [$inst getMaster]
    if {[$master getName] ne $partition_master} {
      lappend problems "[$inst getName] is a [$master getName], not $partition_master"
      continue
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      lappend problems [format "%s is %.3f um by %.3f um in the top, and the routed partition is %.3f um by %.3f um" \
        [$inst getName] [um $top [$master getWidth]] [um $top [$master getHeight]] [um $part [$die dx]] [um $part [$die dy]]]
    }
    lappend row [list [[$inst getBBox] xMin] $inst]
    puts [format "  %-13s %s at (%.1f, %.1f) um, %s, utilization %.2f%%" [$inst getName] [$master getName] \
      [um $top [[$inst getBBox] xMin]] [um $top [[$inst getBBox] yMin]] [$inst getOrient] $utilization]
  }
  if {[llength $partitions] != $partition_count} {
    lappend problems "[llength $partitions] partitions, not $partition_count"
  }
  verdict partition_copies $problems "([llength $partitions] copies)"

  # Check the channels between neighbouring partitions: width, one row, and no logic inside
  set row [lsort -integer -index 0 $row]
  set problems {}
  set widest 0.0
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set west [lindex $left 1]
    set east [lindex $right 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set width [um $top [expr {[$east_box xMin] - [$west_box xMax]}]]
    set widest [expr {max($widest, $width)}]
    set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    set logic 0
    foreach inst [$top getInsts] {
      if {[[$inst getMaster] getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < [$east_box xMin] && [$west_box xMax] < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr logic
      }
    }
    puts [format "  channel %s to %s: %.3f um wide, %d logic cells" [$west getName] [$east getName] $width $logic]
    if {$width > $channel_limit} {
      lappend problems [format "the channel between %s and %s is %.3f um wide, over %.0f um" \
        [$west getName] [$east getName] $width $channel_limit]
    }
    if {$width < 0} {
      lappend problems "[$west getName] and [$east getName] overlap"
    }
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
      lappend problems "[$west getName] and [$east getName] do not stand in one row"
    }
    if {$logic} {
      lappend problems "$logic logic cells stand in the channel between [$west getName] and [$east getName]"
    }
  }
  if {[llength $row] < 2} {
    lappend problems "no pair of partitions to measure"
  }
  verdict channels $problems [format "(widest %.3f um, limit %.0f um)" $widest $channel_limit]
} message]} {
  puts "FAIL cell-report: $message"
  exit 1
}

if {[llength $failures]} {
  puts "FAIL cell-report: [llength $failures] checks failed ([join $failures {, }])"
  exit 1
}
puts "PASS cell-report: SLVT share, partition utilization and channels within the specification's limits"
