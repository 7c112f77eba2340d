# Timing view of one corner

source flow/scripts/procs.tcl

# Load only this corner, since a session with several gives every view the slow clock-to-output
set corner $::env(CORNER)

# Time the routed level from the views' own constraints, which give the ports no driver and no load
open_database $::env(BUILD_DIR)/6_final.odb $corner -sdc flow/constraints/$::env(LEVEL)_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/6_final.spef

# Leave the source latency of the level above out of the arcs; the tree's insertion delay stays in
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set view $::env(BUILD_DIR)/views/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $view
puts "Timing view: $view"

# Let the level finish its view, where it has more to write into it
if {[file exists flow/$::env(LEVEL)/views.tcl]} {
  source flow/$::env(LEVEL)/views.tcl
}
