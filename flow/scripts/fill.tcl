# Fill stage

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/fill.tcl
read_db $::env(BUILD_DIR)/5_1_global_route.odb

# Fill every gap in the rows before detailed routing, so that the router sees the decap cells' metal
filler_placement $fill_cells
check_placement -verbose
global_connect
source flow/scripts/check_supplies.tcl

write_db $::env(BUILD_DIR)/5_2_fill.odb
