# Legalization stage

source flow/$::env(LEVEL)/settings.tcl
source flow/scripts/procs.tcl
open_database $::env(BUILD_DIR)/3_3_repair.odb slow -wires
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize, then fail on any overlap, gap or cell off its row. optimize_mirroring is left out, because it
# mirrors a different cell from one run to the next and so keeps the layout from repeating.
detailed_placement
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/3_4_legalize.odb
