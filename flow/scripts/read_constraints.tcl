# Constraints, held to match the design

# Read the SDC, failing on any warning, such as a name that matches nothing
utl::teeStringBegin
read_sdc flow/constraints/$::env(LEVEL).sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+\][^\n]*} $sdc_messages warning]} {
  error "SDC of $::env(LEVEL) does not match the design: $warning"
}

# Find the scan inputs that wait for the chains to be stitched
set open_scan_inputs {}
foreach pin [get_pins -quiet */SI] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    dict set open_scan_inputs [get_full_name $pin] 1
  }
}

# Fail on unconstrained endpoints, unclocked registers and loops, open scan inputs aside
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set setup_problems {}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] eq "" || [regexp {unconstrained endpoints\.$} $line]} {
    continue
  }
  if {![dict exists $open_scan_inputs [string trim $line]]} {
    lappend setup_problems [string trim $line]
  }
}
if {[llength $setup_problems]} {
  error "check_setup is not clean: [lrange $setup_problems 0 9]"
}
puts "check_setup: clean, with [dict size $open_scan_inputs] scan inputs not yet stitched"
