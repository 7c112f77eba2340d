# Clock arrival, skew and slew at one corner

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/cts.tcl
source flow/scripts/procs.tcl
set corner $::env(CORNER)
open_database $::env(CLOCK_DB) $corner -tree -wires

# Read extracted parasitics where they exist, else estimate them as the tree stages did
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Sort the clock network's pins into tree pins and sinks: registers, SRAMs and the tree's dummy loads
set tree_pins {}
set sinks {}
foreach entry [clock_network clk_det] {
  lassign $entry net driver loads
  if {[get_cells -quiet -of_objects $driver] ne ""} {
    lappend tree_pins $driver
  }
  foreach pin $loads {
    if {[regexp {^(BUF|INV|CKINV|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend tree_pins $pin
    } else {
      lappend sinks $pin
    }
  }
}

# Read the late rising arrival at every register and SRAM clock pin
set registers {}
set srams {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    lappend srams [list [get_full_name $pin] $arrival]
  } elseif {[string match SDF* $master]} {
    lappend registers $arrival
  }
}
set earliest [tcl::mathfunc::min {*}$registers]
set latest [tcl::mathfunc::max {*}$registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "Clock %s: %d register clock pins, insertion %.1f ps mean, %.1f to %.1f, skew %.1f ps" \
  $corner [llength $registers] $mean $earliest $latest [expr {$latest - $earliest}]]
foreach sram $srams {
  lassign $sram name arrival
  puts [format "Clock %s: %s at %.1f ps, %+.1f ps from the registers' mean" $corner $name $arrival [expr {$arrival - $mean}]]
}

# Read the slew at every pin of the tree and at every sink, against the limit
set slews {}
foreach pin [concat $tree_pins $sinks] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $clock_slew_limit} {
    incr over
  }
}
puts [format "Clock %s: worst slew %.1f ps, %d of %d pins over %d ps" \
  $corner [lindex $slews 0 0] $over [llength $slews] $clock_slew_limit]
foreach entry [lrange $slews 0 [expr {min($over, 30) - 1}]] {
  puts [format "Clock %s:   %.1f ps at %s" $corner {*}$entry]
}

# Report the corner's own slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

if {$over && [info exists ::env(CLOCK_SLEW_FAIL)]} {
  error "$over clock pins are over the $clock_slew_limit ps slew limit at $corner"
}
