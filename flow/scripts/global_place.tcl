# Global placement stage

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/place.tcl
source flow/scripts/procs.tcl

# Estimate wires at the slow corner on the level's layers
open_database $::env(BUILD_DIR)/2_floorplan.odb slow -wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Place for wire length and timing together
global_placement -timing_driven -density $place_density

# Connect the supply pins of the buffers that timing-driven placement added
global_connect
check_supplies

write_db $::env(BUILD_DIR)/3_1_global_place.odb
