# Floorplan and scan check

source flow/$::env(LEVEL)/settings.tcl
source flow/scripts/procs.tcl
set database $::env(CHECK_DB)
puts "Checking $database against flow/$::env(LEVEL)/settings.tcl"
read_db $database

set block [ord::get_db_block]
set failures {}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check utilization of cells and SRAMs, taps included and fill left out
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set used [expr {$cell_area + $macro_area}]
set core_share [expr {100.0 * $used / $core_area}]
set die_share [expr {100.0 * $used / $die_area}]
puts [format "Utilization: cells %.0f um2 and SRAMs %.0f um2, %.1f%% of the core (%.0f um2), %.1f%% of the outline" \
  $cell_area $macro_area $core_share $core_area $die_share]
puts [format "             placed estimate %d%%, routed target %d%%" $placed_utilization $routed_utilization]
# The routed target holds within half a point, as in the cell report
set utilization_tolerance 0.5
set problems {}
if {$core_share > $routed_utilization + $utilization_tolerance} {
  lappend problems [format "%.2f%% of the core is over the routed target of %d%% by more than %.1f points" \
    $core_share $routed_utilization $utilization_tolerance]
}
verdict utilization $problems

# Check that every macro is fixed inside the core, on the grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict macro_placement $problems

# Check each macro's keep-out: recorded on the instance, and free of cells and rows
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]
set keep_outs {}
set problems {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo xMax] < $halo_x || [$halo yMin] < $halo_y || [$halo yMax] < $halo_y} {
    lappend problems "[$inst getName] has no keep-out of $macro_halo_x um by $macro_halo_y um"
  }
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach keep_out $keep_outs {
  lassign $keep_out name x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "row [$row getName] enters the keep-out of $name"
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "[$inst getName] stands in the keep-out of $name"
    }
  }
}
verdict macro_keep_outs $problems

# Check the SRAM columns: edge, data-flow order from north to south, and orientation.
# An SRAM may stand up to one row inside the core's edge, where its pins meet the tracks.
set edge_tolerance [ord::microns_to_dbu 0.27]
set problems {}
foreach {edge column} $sram_columns {
  set members {}
  foreach inst $macros {
    set box [$inst getBBox]
    set gap [expr {$edge eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set at_edge [expr {$gap >= 0 && $gap <= $edge_tolerance}]
    if {$at_edge} {
      lappend members [list [$box yMax] [$inst getName] [[$inst getMaster] getName] [$inst getOrient]]
    }
  }
  set members [lsort -integer -decreasing -index 0 $members]
  if {[llength $members] != [llength $column]} {
    lappend problems "the $edge edge holds [llength $members] SRAMs, not [llength $column]"
    continue
  }
  foreach member $members wanted $column {
    lassign $member top name master orient
    lassign $wanted anchor pattern wanted_master wanted_orient
    if {![string match $pattern $name] || $master ne $wanted_master} {
      lappend problems "$name ($master) stands where the $edge column wants $pattern ($wanted_master)"
    }
    if {$orient ne $wanted_orient} {
      lappend problems "$name is $orient, not $wanted_orient"
    }
  }
  if {[$core yMax] - [lindex $members 0 0] > $edge_tolerance} {
    lappend problems "the $edge column does not start at the north edge of the core"
  }
  set names [lmap member $members {lindex $member 1}]
  foreach group [lsort -unique [lmap wanted $column {lindex $wanted 1}]] {
    set ranked [lsearch -all -inline $names $group]
    if {$ranked ne [lsort -dictionary $ranked]} {
      lappend problems "$group SRAMs on the $edge edge are not in index order from north to south"
    }
  }
}
verdict macro_columns $problems

# Check pin edges by interface, and supply pins on the M6 straps
set problems {}
set top_layer [[ord::get_db_tech] findLayer M6]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          lappend problems "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set edge [die_edge $box $die]
  set wanted [settings_edge $name $pin_edges]
  if {$wanted eq ""} {
    lappend problems "$name has no edge in the settings"
  } elseif {$edge ne $wanted} {
    lappend problems "$name is on the $edge edge, not the $wanted edge"
  }
}
verdict pin_edges $problems

# Check that nothing reaches above M6: signal layers, pins and grid
set problems {}
set highest [lindex [split $signal_layers -] end]
if {$highest ni {M1 M2 M3 M4 M5 M6} || [lindex [split $clock_layers -] end] ni {M1 M2 M3 M4 M5 M6}} {
  lappend problems "routing layers $signal_layers and $clock_layers reach above M6"
}
set limit [$top_layer getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
        lappend problems "pin [$bterm getName] is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {![$shape isVia] && [$layer getRoutingLevel] > $limit} {
        lappend problems "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers $problems

# Check that every cell and SRAM sits on VDD_DET and VSS, and that no other supply exists
set problems {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getName] ni [list $power_net $ground_net]} {
    lappend problems "supply net [$net getName] should not exist"
  }
}
lappend problems {*}[supply_problems]
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    lappend problems "$name has no grid"
  }
}
verdict supplies $problems

# Check scan: every flop a scan flop with its enable on scan_en, through buffers only
proc from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set problems {}
set enable_nets {}
set flops 0
set open_inputs 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  incr flops
  if {![string match SDFH* [$master getName]]} {
    lappend problems "[$inst getName] is a [$master getName], not a scan flop"
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    lappend problems "[$inst getName] has no scan enable"
  } elseif {![dict exists $enable_nets $net]} {
    dict set enable_nets $net [from_port $net scan_en]
  }
  if {$net ne "NULL" && ![dict get $enable_nets $net]} {
    lappend problems "[$inst getName] has its scan enable off scan_en"
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
puts "Scan: $flops flops, $open_inputs scan inputs not yet stitched"
verdict scan_flops $problems

# Check the SLVT share of the cells
check_slvt_share $cells $slvt_share_limit

# Check legal placement
set problems {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend problems "[$inst getName] is not placed"
  }
}
if {![llength $problems] && [catch {check_placement} message]} {
  lappend problems $message
}
verdict placement $problems

if {[llength $failures]} {
  puts "Floorplan check: [llength $failures] failed ([join $failures {, }])"
  exit 1
}
puts "Floorplan check: all passed"
