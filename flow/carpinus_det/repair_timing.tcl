# Carpinus-DET top timing repair after the clock trees

# Read the constraints with the trees built and estimated, so that port budgets count from the
# registers' mean arrival. Both corners share the session, so that hold repair keeps the slow
# corner's setup. The budget register then suits both corners, which in run R2 left the fast
# corner's hold on the sample inputs 1.5 ps under what the repair read, within its 10 ps margin.
set ::clock_tree_built 1
set top_corners {slow fast}
set top_estimate placement
source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/settings.tcl
source $::env(TOP_SCRIPTS)/route_settings.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
estimate_parasitics -placement

puts "Before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, which binds at the slow corner, then hold, which binds at the fast corner
repair_timing -setup -setup_margin $setup_margin -verbose

# Leave the hold of the partitions' outputs to the routed stages, which read it with the boundary's
# own uncertainty. On these estimates they read it a median 23 ps below the routes (run R2), and
# the repair here put 721 buffers on them that sign-off did not need.
set_false_path -hold -through [get_pins u_part_*/* -filter "direction == output"]
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the new buffers
detailed_placement
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -placement
set reports [file dirname $::env(TOP_OUT)]/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_hold.rpt
puts "After repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_db $::env(TOP_OUT)
