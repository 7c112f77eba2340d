# Carpinus-DET top final database, netlist, parasitics and timing

set ::clock_tree_built 1
set top_corners {slow fast}
source $::env(TOP_SCRIPTS)/open.tcl

# Write the database, the DEF and the netlist first, since extraction drops the router's patches
set final [file rootname $::env(TOP_OUT)]
write_db $final.odb.new
write_def $final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $final.v

# Extract parasitics with the platform's rules, which serve both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
set_propagated_clock [all_clocks]
foreach corner $top_corners {
    read_spef -corner $corner $final.spef
}

# Report timing at each corner
set reports [file dirname $final]/reports
file mkdir $reports
foreach corner $top_corners {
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
