# Power grid stage

source flow/$::env(LEVEL)/settings.tcl
source flow/scripts/procs.tcl
read_db $::env(BUILD_DIR)/2_2_tap.odb

# Build the level's grid
source flow/$::env(LEVEL)/pdn.tcl
pdngen

# Fail on a supply pin left off its net
check_supplies

# Fail on a strap or instance that the grid does not reach
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $::env(BUILD_DIR)/2_3_pdn.odb
