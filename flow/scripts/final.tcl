# Final stage

# Read the level's settings for this stage
foreach file $::env(SETTINGS) {
  source $file
}
source flow/scripts/procs.tcl

# Open the database, with the views of both corners where this stage times it. The constraints
# come after the parasitics there.
set corners {slow fast}
if {$final_timing} {
  open_database $::env(BUILD_DIR)/$final_input.odb $corners -no_constraints
} else {
  open_database $::env(BUILD_DIR)/$final_input.odb
}

# Write the database, the DEF and the netlist first, since extraction drops the router's patches
set final $::env(BUILD_DIR)/6_final
write_db $final.odb.new
write_def $final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $final.v
write_parasitics $final.spef

# Time the final routes from their own parasitics where the level does not time them in sessions of
# their own. Read the constraints with the tree built, then the parasitics again, since the SDC's
# loads come after the first read and would otherwise be timed without them.
if {$final_timing} {
  read_parasitics $final.spef $corners
  set ::clock_tree_built 1
  read_level_constraints
  set_propagated_clock [all_clocks]
  read_parasitics $final.spef $corners

  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
      > $reports/6_final_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
      > $reports/6_final_hold_$corner.rpt
    puts [format "Final %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  report_tns -digits 1
  report_tns -min -digits 1
}
report_design_area
if {$final_timing} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
  set stream [open $reports/6_final_electrical.rpt]
  puts "Electrical violations: [regexp -all {VIOLATED} [read $stream]]"
  close $stream
}

file rename -force $final.odb.new $final.odb
