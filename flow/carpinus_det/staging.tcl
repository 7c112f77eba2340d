# Staging registers of the top

# Global placement draws the staging registers toward the dense logic at the centre of the die,
# which breaks the 250 um spacing that the staged runs were built for. They are placed here by
# rule, on legal sites, and set FIRM before global placement, so that their logic follows them.
# set_dont_touch is not used, because a dont_touch flop stops the tree builder, and a fence for
# each group would keep every other cell out of its box.

set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Record the rows and what already stands in them
array set row_box {}
array set row_orient {}
array set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_box($y) [list [$box xMin] [$box xMax]]
  set row_orient($y) [$row getOrient]
  set row_spans($y) {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[info exists row_spans($y)]} {
      lappend row_spans($y) [list [$box xMin] [$box xMax]]
    }
  }
}
set row_ys [lsort -integer [array names row_box]]

# Fix a cell on the free site nearest a point, searching the rows of its strip
proc place_near {inst x y} {
  global row_box row_orient row_spans row_ys site_width row_height
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > 20000 || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    lassign $row_box($row_y) low high
    set spans [lsort -integer -index 0 $row_spans($row_y)]
    lappend spans [list $high $high]
    set start $low
    foreach span $spans {
      set gap_low [expr {$low + (($start - $low + $site_width - 1) / $site_width) * $site_width}]
      set gap_high [expr {[lindex $span 0] - $width}]
      if {$gap_high >= $gap_low} {
        set left [expr {$x - $width / 2}]
        set left [expr {$low + round(double($left - $low) / $site_width) * $site_width}]
        set left [expr {max($gap_low, min($left, $low + (($gap_high - $low) / $site_width) * $site_width))}]
        set cost [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $left]
        }
      }
      set start [expr {max($start, [lindex $span 1])}]
    }
  }
  if {$best eq ""} {
    error "staging: no free site near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for [$inst getName]"
  }
  lassign $best cost row_y left
  $inst setOrient $row_orient($row_y)
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  lappend row_spans($row_y) [list $left [expr {$left + $width}]]
}

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the partition pins that a register drives through inverters and buffers, or else reads
# through up to four gates
proc partition_pins {inst} {
  set pins {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master isBlock]} {
          lappend pins $sink
        } elseif {[$sink isInputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
          foreach output [[$sink getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $pins]} {
    return $pins
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [[$driver getInst] getMaster]
      if {[$master isBlock]} {
        lappend pins $driver
      } elseif {![$master isSequential]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return $pins
}

# Find each partition by its index and a pin's centre on it
set partition_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set partition_of $index $inst
  }
}
proc part_pin {index pin} {
  global partition_of
  return [pin_centre [[dict get $partition_of $index] findITerm $pin]]
}

# Put north anchors in the strip's lowest row and south anchors in its highest
set partition_top [tcl::mathfunc::max {*}[lmap inst [dict values $partition_of] {[$inst getBBox] yMax}]]
set partition_bottom [tcl::mathfunc::min {*}[lmap inst [dict values $partition_of] {[$inst getBBox] yMin}]]
proc strip_y {y} {
  global partition_top partition_bottom row_height
  return [expr {$y > ($partition_top + $partition_bottom) / 2 ? $partition_top + $row_height : $partition_bottom - $row_height}]
}

proc midpoint {a b} {
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}

# The dispatcher stands at the sample ports, and the sequencer in the west block
set sample_port [pin_centre [$block findBTerm smp_valid]]
set west_point [list [ord::microns_to_dbu [expr {$west_block / 2}]] $partition_top]

# Choose each staging register's anchor
# Registers that drive partition pins, or read a partition output through its clamp, stand beside
# those pins: the fan-out's data copies, the weight broadcast of each pair, the partition resets,
# llr_ready, and the first registers of busy, smp_credit and the LLR stream. The rest are found by
# name: the fan-out's valid bits stand with the data copy of their half, a chain register of pair k
# between partitions 2k and 2k + 1, and a halfway register halfway along its run. The sequencer's
# run and isolation registers and the pwr_good synchronizer's output stage stand halfway too, since
# each feeds both the state logic in the west block and a register at every partition in one cycle.
set anchors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set pins [partition_pins $inst]
  set point ""
  if {[regexp {^u_fanout/(west|east)_valid_q\[} $name -> half]} {
    set first [expr {$half eq "west" ? 0 : 4}]
    set point [midpoint [part_pin $first smp_valid] [part_pin [expr {$first + 3}] smp_valid]]
    set group "u_fanout/${half}_valid_q\[*\]"
  } elseif {[llength $pins]} {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [pin_centre $pin] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set point [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    set group [regsub -all {\[\d+\]} [regsub {\$.*$} $name ""] {[*]}]
  } elseif {[regexp {^u_power_seq/isolate\[(\d+)\]} $name -> index]} {
    set point [part_pin $index llr_valid]
    set group {u_power_seq/isolate[*]}
  } elseif {[regexp {^u_power_seq/busy_chain_q\[(\d+)\]} $name -> pair]} {
    set point [midpoint [part_pin [expr {2 * $pair}] busy] [part_pin [expr {2 * $pair + 1}] busy]]
    set group {u_power_seq/busy_chain_q[*]}
  } elseif {[regexp {^u_collect/held_q\[(\d+)\]} $name -> pair]} {
    set point [midpoint [part_pin [expr {2 * $pair}] llr_valid] [part_pin [expr {2 * $pair + 1}] llr_valid]]
    set group {u_collect/held_q[*]}
  } elseif {[regexp {^u_dispatch/credit_in_q\[(\d+)\]} $name -> index]} {
    set point [midpoint [part_pin $index smp_credit] $sample_port]
    set group {u_dispatch/credit_in_q[*]}
  } elseif {[regexp {^u_power_seq/(first_enable|stop_req|sticky_clear|part_run|stop_ack_mid_q|sector_open_mid_q|fanout_empty_mid_q)\$} $name]
            || [regexp {^u_power_seq/(u_sync_pwr_good/sync_out|isolate_q|run_q)\$} $name]} {
    set point [midpoint $west_point $sample_port]
    set group {u_power_seq halfway registers}
  }
  if {$point ne ""} {
    lappend anchors [list $inst [lindex $point 0] [strip_y [lindex $point 1]] $group]
  }
}

# Copy the gates that drive a net, up to a depth, for one register alone
proc clone_cone {net depth tag} {
  global block
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL"} {
    return $net
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return $net
  }
  set copy [odb::dbInst_create $block $master "[$inst getName]_$tag"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [clone_cone [$iterm getNet] [expr {$depth - 1}] $tag]
    }
  }
  set output [odb::dbNet_create $block "[$net getName]_$tag"]
  [$copy findITerm [[$driver getMTerm] getName]] connect $output
  return $output
}

# Remove gates whose outputs no longer drive anything
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} return
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
  }
}

# Give each staging register its own copy of the logic that drives its data input
# Synthesis merges the identical input logic of duplicated registers (the eight isolation and reset
# registers, and the fan-out's two copies), so one net would run the whole row in the cycle, after
# the reset's detour to the west block. Each copy then sits beside its register, and only flop
# outputs run the long way. The copies reach five gates deep, which takes in the synchronizers'
# output inverters behind the isolation registers' inverter and buffers.
set shared {}
foreach anchor $anchors {
  set inst [lindex $anchor 0]
  dict lappend shared [[$inst findITerm D] getNet] $inst
}
set cloned 0
dict for {net registers} $shared {
  if {[llength $registers] < 2} continue
  foreach inst $registers {
    set tag "for_[regsub -all {[^A-Za-z0-9]+} [lindex [split [$inst getName] /] end] _]"
    set data [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect [clone_cone $data 5 $tag]
    incr cloned
  }
  remove_dead $net
}
global_connect
puts "staging: $cloned registers given their own data-input logic"

# Report how far each group stands from its anchors
proc report_staging {stage} {
  global anchors
  set spread {}
  set counts {}
  foreach anchor $anchors {
    lassign $anchor inst x y group
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {![dict exists $spread $group] || $distance > [dict get $spread $group]} {
      dict set spread $group $distance
    }
    dict incr counts $group
  }
  dict for {group count} $counts {
    puts [format "staging: %-36s %4d %s, at most %.1f um from the anchor" $group $count $stage \
      [ord::dbu_to_microns [dict get $spread $group]]]
  }
}

# Place them
foreach anchor $anchors {
  place_near {*}[lrange $anchor 0 2]
}
report_staging fixed
