# Detailed routing stage

# Read the level's settings for this stage
foreach file $::env(SETTINGS) {
  source $file
}
source flow/scripts/procs.tcl
open_database $::env(BUILD_DIR)/5_2_fill.odb

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Route every net within the level's layers, and fail on what is left open or unclean
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $reports/5_3_route_drc.rpt -output_maze $reports/5_3_maze.log -verbose 1
set violations [detailed_route_num_drvs]
puts "Detailed routing: $violations violations"
if {$violations || ![design_is_routed]} {
  write_db $::env(BUILD_DIR)/5_3_detail_route_failed.odb
  error "detailed routing left $violations violations or open nets; see $reports/5_3_route_drc.rpt"
}

write_db $::env(BUILD_DIR)/5_3_detail_route.odb
