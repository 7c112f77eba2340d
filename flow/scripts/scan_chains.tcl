# Scan chains by location

source flow/$::env(LEVEL)/settings.tcl
source flow/scripts/procs.tcl
read_db $::env(BUILD_DIR)/3_1_global_place.odb

set block [ord::get_db_block]

proc centre {object} {
  set box [$object getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] {*}[centre $inst]]
  }
}
set flop_count [llength $flops]
puts "Scan: $flop_count scan flops in [llength $scan_chains] chains"

# Find synchronizer first stages, which must never end a chain
set first_stages {}
foreach flop $flops {
  if {[string match $sync_first_stage [lindex $flop 0]]} {
    lappend first_stages [lindex $flop 0]
  }
}
puts "Scan: [llength $first_stages] synchronizer first stages"

# Share the flops out by x, west to east, in equal runs
set flops [lsort -real -index 1 $flops]
set chain_count [llength $scan_chains]
set groups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend groups [lrange $flops $first $last]
}

# Order one group as a serpentine through vertical strips, down the first strip and up the next.
# An even number of strips starts and ends the chain at the north edge, beside the scan pins.
proc serpentine {group strips} {
  set west [lindex $group 0 1]
  set east [lindex $group end 1]
  set width [expr {max(($east - $west) / $strips, 0.001)}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $group {
      set index [expr {min(int(([lindex $flop 1] - $west) / $width), $strips - 1)}]
      if {$index == $strip} {
        lappend members $flop
      }
    }
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -real -decreasing -index 2 $members]
    } else {
      lappend order {*}[lsort -real -increasing -index 2 $members]
    }
  }
  return $order
}

proc distance {flop point} {
  return [expr {abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1])}]
}

# Run each chain in the direction that ends it nearest its scan output
set orders {}
foreach group $groups chain $scan_chains {
  lassign $chain input output
  set order [serpentine $group $scan_strips]
  set pin [centre [$block findBTerm $output]]
  if {[distance [lindex $order 0] $pin] < [distance [lindex $order end] $pin]} {
    set order [lreverse $order]
  }
  # Move a synchronizer first stage off the end of the chain
  while {[lindex $order end 0] in $first_stages} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  lappend orders $order
}

# Stitch each chain from its scan input to its scan output
foreach order $orders chain $scan_chains {
  lassign $chain input output
  set net [stitch_chain $input $order]

  # Replace the RTL's constant driver of the scan output by the last flop
  set output_term [$block findBTerm $output]
  set old_net [$output_term getNet]
  set constants {}
  foreach iterm [$old_net getITerms] {
    set driver [$iterm getInst]
    lappend constants $driver
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend constants [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  $output_term disconnect
  odb::dbNet_destroy $old_net
  $net rename $output
  $output_term connect $net
  puts "Scan: $input to $output through [llength $order] flops"

  # Remove tie cells that no longer drive anything
  foreach object $constants {
    if {[$object getObjectType] eq "dbNet" && [llength [$object getITerms]] == 1} {
      set tie [[lindex [$object getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $object
    }
  }
}

# Write the chain order for the shift simulation.
# SDFHx cells have only QN, so every flop inverts: after n shifts the scan output shows the
# bit that entered n cycles earlier, inverted when n is odd.
set chain_file $::env(BUILD_DIR)/scan_chains.txt
write_chain_file $chain_file $scan_chains $orders

# Report lengths, inversion parity and wire estimate
set lengths {}
foreach order $orders chain $scan_chains {
  set length [llength $order]
  lappend lengths $length
  set wire 0.0
  for {set i 1} {$i < $length} {incr i} {
    set wire [expr {$wire + [distance [lindex $order $i] [lrange [lindex $order [expr {$i - 1}]] 1 2]]}]
  }
  puts [format "Scan: %s -> %s, %d flops, %s, ends on %s, about %.0f um of wire" \
    [lindex $chain 0] [lindex $chain 1] $length \
    [expr {$length % 2 ? "odd parity (scan output inverted)" : "even parity (scan output not inverted)"}] \
    [lindex $order end 0] $wire]
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains are unbalanced: $lengths"
}
puts "Scan: chain order written to $chain_file"

# Connect the supply pins of every cell again and write the stage
global_connect
check_supplies

write_db $::env(BUILD_DIR)/3_2_scan_chains.odb
