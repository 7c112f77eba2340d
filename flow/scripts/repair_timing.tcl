# Timing repair after the clock tree

# Read the level's settings for this stage
foreach file $::env(SETTINGS) {
  source $file
}
source flow/scripts/procs.tcl

# Read the constraints again with the tree built, so that port budgets count from the registers'
# mean arrival, on the placement's estimates where the level reads parasitics ahead of its SDC
open_database $::env(BUILD_DIR)/4_1_clock_tree.odb {slow fast} -tree -estimate placement -wires \
  -clock_wires $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Report the starting point
puts "Before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, which binds at the slow corner
repair_timing -setup -setup_margin $setup_margin -verbose

# Repair hold, which binds at the fast corner, except on the outputs whose hold the level leaves
# to its routed stages
if {[info exists routed_hold_outputs]} {
  set_false_path -hold -through [get_pins $routed_hold_outputs -filter "direction == output"]
}
repair_hold $hold_margin

# Legalize the new buffers, with no mirroring (see the legalization stage)
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing at both corners
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_hold.rpt
puts "After repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/4_2_repair_timing.odb
