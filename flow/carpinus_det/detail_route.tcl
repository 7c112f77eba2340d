# Carpinus-DET top detailed routing

source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/settings.tcl
set reports [file dirname $::env(TOP_OUT)]/reports
file mkdir $reports

# Route every net on M2 to M7, and fail on what is left open or unclean
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_3_route_drc.rpt -output_maze $reports/5_3_maze.log -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed routing: $violations violations"
if {$violations || ![design_is_routed]} {
    write_db [file rootname $::env(TOP_OUT)]_failed.odb
    error "detailed routing left $violations violations or open nets; see $reports/5_3_route_drc.rpt"
}
write_db $::env(TOP_OUT)
