# Carpinus-DET top timing view of one corner

# Load only this corner, since a session with several gives every view the slow clock-to-output
set top_corners $::env(CORNER)
source $::env(TOP_SCRIPTS)/open.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(TOP_IN)].spef

# Leave the SoC's source latency out of the arcs; the trees' insertion delay stays in
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name carpinus_det_$top_corners -cell_name carpinus_det $::env(TOP_OUT)
puts "views: $::env(TOP_OUT)"
