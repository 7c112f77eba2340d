# Scan chains in a database against the recorded order

source flow/$::env(LEVEL)/settings.tcl
source flow/scripts/procs.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chain_file $::env(BUILD_DIR)/scan_chains.txt
puts "Checking the scan chains of $::env(CHECK_DB) against $chain_file"

# Read the recorded order of each chain
set recorded {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend recorded $chain $name
  }
}
close $stream

# Trace each chain from its scan input to its scan output
set failures 0
set index 0
foreach chain $scan_chains {
  lassign $chain input output
  set traced {}
  set net [[$block findBTerm $input] getNet]
  set end ""
  while {$end eq "" && [llength $traced] < 100000} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      puts "FAIL chain $index: after [llength $traced] flops the chain reaches [llength $next] scan pins"
      incr failures
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
    } else {
      lappend traced [string map {\\[ [ \\] ]} [$object getName]]
      set net [[$object findITerm QN] getNet]
    }
  }
  set length [llength $traced]
  if {$end ne $output} {
    puts "FAIL chain $index: ends on '$end', not $output"
    incr failures
  } elseif {$traced ne [dict get $recorded $index]} {
    puts "FAIL chain $index: the order differs from $chain_file"
    incr failures
  } else {
    puts [format "PASS chain %d: %s to %s through %d flops, %s" $index $input $output $length \
      [expr {$length % 2 ? "scan output inverted" : "scan output upright"}]]
  }
  incr index
}
if {$failures} {
  exit 1
}
puts "Scan chain check: all passed"
