# Scan flop stage

source flow/$::env(LEVEL)/settings.tcl
source flow/scripts/procs.tcl
read_db $::env(BUILD_DIR)/2_3_pdn.odb

# Swap every flop for its scan twin, with SI open until the chains are stitched by location after
# placement
swap_scan_flops

# Connect the new cells' supply pins
global_connect
check_supplies

write_db $::env(BUILD_DIR)/2_4_scan.odb
