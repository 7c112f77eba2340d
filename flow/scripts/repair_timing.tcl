# Timing repair after the clock tree

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/place.tcl
source flow/$::env(LEVEL)/cts.tcl
read_db $::env(BUILD_DIR)/4_1_clock_tree.odb
set library_corners {slow fast}
source flow/scripts/read_libraries.tcl

# Read the constraints again with the tree built, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
source flow/scripts/read_constraints.tcl
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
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

# Repair hold, which binds at the fast corner, with the kit's hold-delay cells freed for this alone
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
  set_opt_config -disable_buffer_pruning true
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Bar the hold-delay cells again, and repair with buffers what they could not reach, such as the
# scan enables behind a buffer of wide fanout, where a weak delay cell would break the slew limit
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
  set_opt_config -disable_buffer_pruning false
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Legalize the new buffers, with no mirroring (see the legalization stage)
detailed_placement
check_placement -verbose
global_connect
source flow/scripts/check_supplies.tcl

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
