# Fill stage

# Read the level's settings for this stage
foreach file $::env(SETTINGS) {
  source $file
}
source flow/scripts/procs.tcl
open_database $::env(BUILD_DIR)/5_1_global_route.odb

# Fill every gap in the rows before detailed routing, so that the router sees the fill cells' metal
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

write_db $::env(BUILD_DIR)/5_2_fill.odb
