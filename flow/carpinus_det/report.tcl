# Carpinus-DET top timing at one corner

# Time each corner in a session of its own on the stage's extracted routes, as sign-off does
set ::clock_tree_built 1
set top_corners $::env(TOP_CORNER)
source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/route_settings.tcl
set_propagated_clock [all_clocks]
set stage [file rootname [file tail $::env(TOP_IN)]]
set reports [file dirname $::env(TOP_IN)]/reports
file mkdir $reports

# Report the worst paths, the slack and the pins over a limit
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/${stage}_setup_$top_corners.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/${stage}_hold_$top_corners.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Timing of %s at the %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $top_corners $setup $hold]
report_tns -digits 1
report_tns -min -digits 1
set under [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $final_hold_margin]]
puts "Timing of $stage at the $top_corners corner: $under endpoints under the $final_hold_margin ps hold margin"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_$top_corners.rpt
set stream [open $reports/${stage}_electrical_$top_corners.rpt]
puts "Electrical violations at the $top_corners corner: [regexp -all {VIOLATED} [read $stream]]"
close $stream

# Stop where the repairs took setup under the floor
if {$top_corners eq "slow" && $setup < $final_setup_floor} {
    error "report: setup slack $setup ps at the slow corner is under the $final_setup_floor ps floor"
}
