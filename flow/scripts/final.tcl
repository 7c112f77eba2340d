# Final stage

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/fill.tcl
read_db $::env(BUILD_DIR)/5_4_hold_eco.odb
set library_corners {slow fast}
source flow/scripts/read_libraries.tcl

# Write the database, the DEF and the netlist first, since extraction drops the router's patches
set final $::env(BUILD_DIR)/6_final
write_db $final.odb.new
write_def $final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $final.v

# Extract parasitics with the platform's rules. ASAP7 has one set of rules, so the one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner $library_corners {
  read_spef -corner $corner $final.spef
}

# Read the constraints with the tree built, then the parasitics again, since the SDC's loads
# come after the first read and would otherwise be timed without them
set ::clock_tree_built 1
source flow/scripts/read_constraints.tcl
set_propagated_clock [all_clocks]
foreach corner $library_corners {
  read_spef -corner $corner $final.spef
}

# Report timing at each corner
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
foreach corner $library_corners {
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
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
set stream [open $reports/6_final_electrical.rpt]
puts "Electrical violations: [regexp -all {VIOLATED} [read $stream]]"
close $stream

file rename -force $final.odb.new $final.odb
