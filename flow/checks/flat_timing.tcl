# Flat timing of one corner and one mode

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
set partitions {u_part_0 u_part_1 u_part_2 u_part_3 u_part_4 u_part_5 u_part_6 u_part_7}
set tag "flat $mode $corner:"
file mkdir $out
set results [open $out/results.txt w]
source flow/scripts/sta_checks.tcl

# Run a command with its report captured, and keep its errors
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    error $message
  }
  return $text
}

# Read the kit's views of the corner, and the SRAMs' typical views, which serve both corners under the
# extra derate
read_kit_views $corner $::env(FLAT_SEQ_VIEWS)
set srams [read_sram_views]
puts "$tag libraries read"

# Link both levels. Physical cells without a view become black boxes, and any other black box fails.
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design carpinus_det
set black_boxes [black_box_list]
result instances [llength [get_cells -hierarchical *]]
result black_boxes [llength $black_boxes] {*}[lrange $black_boxes 0 9]

# Read the top's constraints with the tree built. The SRAMs sit only inside the partitions, and the
# top SDC derates them by 10% only when they are named as typical-only masters.
set ::env(DET_TYPICAL_ONLY) $srams
set ::clock_tree_built 1
set sdc_text [capture {read_sdc $::env(FLAT_SDC)}]
puts -nonewline $sdc_text
set_propagated_clock [all_clocks]

# Time recovery, removal and clock gating checks as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
result sdc_warnings [llength [regexp -all -inline -line {^Warning.*$} $sdc_text]]
puts "$tag constraints read"

# Read the top's parasitics first and then each partition copy's, every file once. read_spef on the
# top replaces the network of every net it names, while a partition net that reaches a port is added
# to the network of the top net at that partition pin, so a top read after a partition's would drop
# the inside of every boundary net, and a second read of a partition would double its wires.
set top_spef $::env(FLAT_TOP_SPEF)
set spef_text [capture {
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PART_SPEF)
  }
}]
puts -nonewline $spef_text
result spef_warnings [llength [regexp -all -inline -line {^Warning.*$} $spef_text]]
puts "$tag parasitics read"

# Sort the drivers that no SPEF annotates, wholly or in part. A driver without a load (a clock tree
# dummy load, a spare tie cell, an unused input port) starts no timed wire, so it is only counted.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set annotation_file [open $out/annotation.rpt w]
puts -nonewline $annotation_file $annotation
close $annotation_file
set sorted [sort_annotation $annotation]
set unannotated [dict get $sorted unannotated]
set partial {}
set partial_loads 0
foreach {driver loads} [dict get $sorted partial] {
  lappend partial $driver
  incr partial_loads [llength $loads]
}
set unparsed [dict get $sorted unparsed]
if {![dict get $sorted counts_agree]} {
  lappend unparsed "a count line is missing or differs from its list"
}
result unannotated_drivers [llength $unannotated] {*}[lrange $unannotated 0 4]
result partly_annotated_drivers [llength $partial] $partial_loads {*}[lrange $partial 0 4]
result loadless_drivers [llength [dict get $sorted loadless]]
foreach line $unparsed {
  puts "$tag unparsed annotation line: $line"
}
result annotation_unparsed [llength $unparsed]

# Keep check_setup's full report
set setup_text [capture {check_setup -verbose}]
set setup_file [open $out/check_setup.rpt w]
puts $setup_file $setup_text
close $setup_file

# Sort the endpoints that check_setup calls unconstrained
set endpoints [sort_unconstrained]
set unconstrained [dict get $endpoints unconstrained]
result unconstrained [llength $unconstrained] {*}[lrange $unconstrained 0 9]
result bounded_endpoints [dict get $endpoints bounded]
result idle_endpoints [dict get $endpoints idle]

# Count the other setup faults
set faults [setup_fault_list]
result setup_faults [llength $faults] {*}$faults

# Report the corner's slack: setup at the slow corner only, hold at both
set sides {min}
if {$corner eq "slow"} {
  set sides {max min}
}
foreach side $sides {
  set name [dict get {max setup min hold} $side]
  result ${name}_wns [slack_ps [worst_slack -$side]]
  result ${name}_tns [slack_ps [total_negative_slack -$side]]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $out/${name}_worst.rpt
}

# Report the worst paths through the partition pins, into and out of the partitions
set inputs {}
set outputs {}
foreach pin [get_pins -quiet [lmap partition $partitions {string cat $partition /*}]] {
  if {[get_property $pin name] eq "clk_det"} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend inputs $pin
  } else {
    lappend outputs $pin
  }
}
result boundary_pins [llength $inputs] [llength $outputs]
foreach side $sides {
  set name [dict get {max setup min hold} $side]
  foreach {direction pins} [list into $inputs out_of $outputs] {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -sort_by_slack]
    set rank 0
    foreach end $ends {
      incr rank
      if {$rank > 5} {
        break
      }
      result crossing $name $direction [slack_ps [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
    if {!$rank} {
      result crossing $name $direction none - -
    }
    report_checks -through $pins -path_delay $side -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $out/${name}_${direction}_partitions.rpt
  }
}

# Compare the partition pins with the partition SDC's case analysis for this mode, at the loads
# inside each partition, since a hierarchical pin carries no logic value
set held [dict create \
  func {scan_en 0 test_mode 0} \
  det_off {scan_en 0 test_mode 0 rst_n 0} \
  scan_shift {scan_en 1 test_mode 1}]
foreach {port value} [dict get $held $mode] {
  set differ {}
  foreach partition $partitions {
    set found [lsort -unique [lmap load [get_pins -of_objects [get_nets $partition/$port]] {
      sta::pin_sim_logic_value $load
    }]]
    if {$found ne $value} {
      lappend differ "$partition/$port=[join $found /]"
    }
  }
  result partition_case $port $value [llength $differ] {*}[lrange $differ 0 7]
}

result done
close $results
