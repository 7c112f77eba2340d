# Global routing stage

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/place.tcl
source flow/$::env(LEVEL)/cts.tcl
source flow/$::env(LEVEL)/route.tcl
read_db $::env(BUILD_DIR)/4_cts.odb
set library_corners {slow fast}
source flow/scripts/read_libraries.tcl
set ::clock_tree_built 1
source flow/scripts/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Route on the level's layers, keeping back part of each layer's capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Report timing from the routes' estimates
estimate_parasitics -global_routing
puts "After global routing:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair slew and timing against the routes, and route the changed nets again
if {$repair_at_global_route} {
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -verbose

  # Free the kit's hold-delay cells for hold repair alone, then mop up with buffers
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
    set_opt_config -disable_buffer_pruning true
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  if {[info exists hold_cells]} {
    set_dont_use $hold_cells
    set_opt_config -disable_buffer_pruning false
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

  estimate_parasitics -global_routing
  puts "After repair:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

check_placement -verbose
global_connect
source flow/scripts/check_supplies.tcl
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/5_1_hold.rpt
report_design_area

write_db $::env(BUILD_DIR)/5_1_global_route.odb
