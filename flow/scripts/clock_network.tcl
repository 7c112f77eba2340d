# Clock network walk

# Return the nets of the clock network below a port, each as {net driver loads}. Tree buffers,
# inverters and clock gates pass the clock on; registers, SRAMs and the tree's dummy loads end it.
proc clock_network {port} {
  set root [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set found {}
  set pending [list [list $root [get_ports $port]]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net driver
    set pending [lrange $pending 1 end]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    lappend found [list $net $driver $loads]
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend pending [list $next $output]
        }
      }
    }
  }
  return $found
}

# Return the worst slew among some pins, in the session's time unit
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
