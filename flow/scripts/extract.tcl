# Parasitics of a routed stage

# Extract in a session of its own, since extraction drops the router's patches from the database in memory
set stage $::env(EXTRACT_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$stage.spef
puts "Parasitics: $::env(BUILD_DIR)/$stage.spef"
