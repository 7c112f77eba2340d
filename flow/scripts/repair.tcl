# Repair stage

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/place.tcl
source flow/scripts/procs.tcl
open_database $::env(BUILD_DIR)/3_2_scan_chains.odb slow -wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Buffer every port, so that the top sees one buffer's pin at each
buffer_ports -inputs -outputs

# Fix slew, capacitance and fanout, then setup at the slow corner
repair_design
repair_timing -setup

# Connect the new buffers' supply pins
global_connect
check_supplies

write_db $::env(BUILD_DIR)/3_3_repair.odb
