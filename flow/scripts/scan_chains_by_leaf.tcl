# Scan chains by leaf clock net

set block [ord::get_db_block]

proc leaf_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc leaf_centre {box} {
  return [list [leaf_um [expr {([$box xMin] + [$box xMax]) / 2}]] [leaf_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc leaf_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Map each clock net to its scan flops and to the nets that its buffers and gates drive
set flop_count 0
set tree_flops {}
set tree_children {}
set pending [list [[$block findBTerm clk_det] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set tree_flops $net {}
  dict set tree_children $net {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict lappend tree_flops $net [list [$inst getName] {*}[leaf_centre [$inst getBBox]]]
      incr flop_count
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict lappend tree_children $net [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {$flop_count != $all_flops} {
  error "the clock tree reaches $flop_count of $all_flops scan flops"
}

# Find the flop centroid of every subtree, deepest nets first
set subtree_centre {}
foreach net [lreverse [dict keys $tree_children]] {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach flop [dict get $tree_flops $net] {
    incr count
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  foreach child [dict get $tree_children $net] {
    lassign [dict get $subtree_centre $child] child_count child_x child_y
    incr count $child_count
    set sum_x [expr {$sum_x + $child_count * $child_x}]
    set sum_y [expr {$sum_y + $child_count * $child_y}]
  }
  if {$count} {
    dict set subtree_centre $net [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  } else {
    dict set subtree_centre $net {0 0.0 0.0}
  }
}

# Order the flops of one leaf net from the nearest, always stepping to the nearest one left
proc order_leaf {flops position} {
  upvar order order
  while {[llength $flops]} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach flop $flops {
      set distance [leaf_distance [lrange $flop 1 2] $position]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set position [lrange $flop 1 2]
    set flops [lreplace $flops $best $best]
  }
  return $position
}

# Walk the tree depth first. At each net, take next the nearest of its own flops and its subtrees,
# so that the chain leaves a subtree only once all of it is stitched.
proc order_subtree {net position} {
  upvar order order
  global tree_flops tree_children subtree_centre
  set groups {}
  if {[llength [dict get $tree_flops $net]]} {
    lappend groups [list flops [dict get $tree_flops $net]]
  }
  foreach child [dict get $tree_children $net] {
    if {[lindex [dict get $subtree_centre $child] 0]} {
      lappend groups [list net $child]
    }
  }
  while {[llength $groups]} {
    set best 0
    set best_distance 1e9
    set index 0
    foreach group $groups {
      lassign $group kind object
      if {$kind eq "flops"} {
        set distance 1e9
        foreach flop $object {
          set distance [expr {min($distance, [leaf_distance [lrange $flop 1 2] $position])}]
        }
      } else {
        set distance [leaf_distance [lrange [dict get $subtree_centre $object] 1 2] $position]
      }
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $groups $best] kind object
    set groups [lreplace $groups $best $best]
    if {$kind eq "flops"} {
      set position [order_leaf $object $position]
    } else {
      set position [order_subtree $object $position]
    }
  }
  return $position
}

# Order every flop from the first chain's scan input, then cut the order into equal chains
set order {}
order_subtree [[$block findBTerm clk_det] getNet] [leaf_centre [[$block findBTerm [lindex $scan_chains 0 0]] getBBox]]
set chain_count [llength $scan_chains]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set chain_order [lrange $order $first $last]

  # Run the chain in the direction that ends it nearest its scan output
  set pin [leaf_centre [[$block findBTerm [lindex $scan_chains $chain 1]] getBBox]]
  if {[leaf_distance [lrange [lindex $chain_order 0] 1 2] $pin] < [leaf_distance [lrange [lindex $chain_order end] 1 2] $pin]} {
    set chain_order [lreverse $chain_order]
  }

  # Move a synchronizer first stage off the end of the chain
  while {[string match $sync_first_stage [lindex $chain_order end 0]]} {
    set chain_order [linsert [lrange $chain_order 0 end-1] end-1 [lindex $chain_order end]]
  }
  lappend orders $chain_order
}

# Find the net that feeds the first scan input of each chain, and the pin that leads to its scan output
set heads {}
set tails {}
foreach chain $scan_chains {
  lassign $chain input output
  set net [[$block findBTerm $input] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend heads $net

  set tail [$block findBTerm $output]
  while {1} {
    set driver [[$tail getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tail [[$driver getInst] findITerm A]
  }
  lappend tails $tail
}

# Free every scan input and the scan outputs' pins
set freed {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend freed [[$scan_input getNet] getName]
      $scan_input disconnect
    }
  }
}
foreach tail $tails {
  lappend freed [[$tail getNet] getName]
  $tail disconnect
}

# Remove the old chain's nets and buffers that now drive nothing
set removed_buffers 0
set removed_nets 0
set head_names [lmap net $heads {$net getName}]
set freed [lsort -unique $freed]
while {[llength $freed]} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [lsearch -exact $head_names [$net getName]] >= 0 || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    incr removed_buffers
    if {$input ne "NULL"} {
      lappend freed [$input getName]
    }
  } elseif {$driver ne "NULL"} {
    $driver disconnect
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "Scan by leaf: removed $removed_buffers buffers and $removed_nets nets of the old chains"

# Stitch each chain from its scan input to its scan output
foreach order $orders chain $scan_chains head $heads tail $tails {
  set net $head
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[lindex $flop 0]"]
      $output connect $net
    }
  }
  $tail connect $net
}

# Count the links whose two flops share a leaf net
set shared 0
set links 0
foreach order $orders {
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [[[$block findInst [lindex $order [expr {$i - 1}] 0]] findITerm CLK] getNet]
    set current [[[$block findInst [lindex $order $i 0]] findITerm CLK] getNet]
    incr links
    if {$previous eq $current} {
      incr shared
    }
  }
}
puts "Scan by leaf: $shared of $links links join flops on one leaf net"

# Write the chain order for the shift simulation, in the format of the placement stage
set chain_file $::env(BUILD_DIR)/scan_chains.txt
write_chain_file $chain_file $scan_chains $orders

# Report lengths, parity and wire estimate
foreach order $orders chain $scan_chains {
  set length [llength $order]
  set wire 0.0
  for {set i 1} {$i < $length} {incr i} {
    set wire [expr {$wire + [leaf_distance [lrange [lindex $order $i] 1 2] [lrange [lindex $order [expr {$i - 1}]] 1 2]]}]
  }
  puts [format "Scan by leaf: %s -> %s, %d flops, %s, ends on %s, about %.0f um of wire" \
    [lindex $chain 0] [lindex $chain 1] $length \
    [expr {$length % 2 ? "odd parity (scan output inverted)" : "even parity (scan output not inverted)"}] \
    [lindex $order end 0] $wire]
}
puts "Scan by leaf: chain order written to $chain_file"
