# Abstract of the routed level

read_db $::env(BUILD_DIR)/6_final.odb

# Cover every layer that the level uses, so that the top routes nothing across it below M7
set abstract $::env(BUILD_DIR)/views/$::env(LEVEL).lef
write_abstract_lef -bloat_occupied_layers $abstract
puts "Abstract: $abstract"
