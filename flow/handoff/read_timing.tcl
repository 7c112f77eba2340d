# Hand-off read-back of one mode and corner

set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set partitions {u_part_0 u_part_1 u_part_2 u_part_3 u_part_4 u_part_5 u_part_6 u_part_7}
set tag "handoff $mode $corner:"
file mkdir $out
set results [open $out/results.txt w]
source flow/scripts/sta_checks.tcl

# Run a command with its report captured, and return its warnings and errors
proc warnings_of {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set found [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$failed} {
    lappend found "Error: $message"
  }
  return $found
}

# Read the kit's views of the corner and the SRAMs' typical views
read_kit_views $corner $::env(HANDOFF_SEQ_VIEWS)
read_sram_views
puts "$tag libraries read"

# Link both netlists. Physical cells without a view become black boxes, and any other black box fails.
set link_warnings [warnings_of {
  read_verilog $folder/det_part.v
  read_verilog $folder/carpinus_det.v
  link_design carpinus_det
}]
result link_warnings [llength $link_warnings] {*}[lrange $link_warnings 0 4]
set black_boxes [black_box_list]
result instances [llength [get_cells -hierarchical *]]
result black_boxes [llength $black_boxes] {*}[lrange $black_boxes 0 4]

# Read the mode's constraints. Every warning counts, since sta only warns where a name matches nothing.
set sdc_warnings [warnings_of {read_sdc $folder/carpinus_det_$mode.sdc}]
result sdc_warnings [llength $sdc_warnings] {*}[lrange $sdc_warnings 0 4]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Annotate the top, then every partition copy. A read replaces the whole network of each net that it
# names, and a partition's net that reaches a port is added to the top's network outside the pin, so
# the top must come first and each copy must be read once.
set spef_warnings [warnings_of {
  read_spef $folder/carpinus_det.spef
  foreach partition $partitions {
    read_spef -path $partition $folder/det_part.spef
  }
}]
result spef_warnings [llength $spef_warnings] {*}[lrange $spef_warnings 0 4]
puts "$tag parasitics read"

# Name the level that a pin lies in: a partition copy or the top
proc level_of {name} {
  if {[regexp {^(u_part_[0-7])/} $name -> partition]} {
    return $partition
  }
  return top
}

# Sort the drivers that no SPEF annotates. A driver with no load has no net to annotate; any load
# left out fails, those across a partition boundary included, which are also counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set sorted [sort_annotation [sta::redirect_string_end]]
set unannotated [dict get $sorted unannotated]
foreach line [dict get $sorted unparsed] {
  lappend unannotated "unparsed:$line"
}
if {![dict get $sorted counts_agree]} {
  lappend unannotated "unparsed:report_parasitic_annotation"
}
set partial {}
set boundary 0
foreach {driver loads} [dict get $sorted partial] {
  foreach load $loads {
    if {[level_of $load] ne [level_of $driver]} {
      incr boundary
    }
    lappend partial "$driver>$load"
  }
}
result unannotated [llength $unannotated] {*}[lrange $unannotated 0 9]
result unannotated_loads [llength $partial] {*}[lrange $partial 0 9]
result dangling_drivers [llength [dict get $sorted loadless]]
result boundary_loads $boundary

# Sort the endpoints that check_setup calls unconstrained
set endpoints [sort_unconstrained]
set unconstrained [dict get $endpoints unconstrained]
result unconstrained [llength $unconstrained] {*}[lrange $unconstrained 0 9]
result bounded_endpoints [dict get $endpoints bounded]
result idle_endpoints [dict get $endpoints idle]

# Count the other setup faults
set faults [setup_fault_list]
result setup_faults [llength $faults] {*}$faults

# Report the worst slack of each side; the sign-off judges it, this check does not
result setup_wns [slack_ps [worst_slack -max]]
result hold_wns [slack_ps [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_worst.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_worst.rpt

# List the top's ports that carry no signal in this mode: held constant, or with nothing on their net
set idle_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [pin_of $name]
  set direction [get_property $port direction]
  set kind [expr {$direction eq "input" ? "load" : "driver"}]
  if {[sta::pin_sim_logic_value $pin] in {0 1} || [leaf_pins $pin $kind] == 0} {
    lappend idle_ports $name
  }
}
result idle_ports [llength $idle_ports] {*}$idle_ports

result done
close $results
