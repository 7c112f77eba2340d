# Parasitics of a routed stage

source flow/scripts/procs.tcl

# Extract in a session of its own, since extraction drops the router's patches from the database in memory
set stage $::env(EXTRACT_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
write_parasitics $::env(BUILD_DIR)/$stage.spef
puts "Parasitics: $::env(BUILD_DIR)/$stage.spef"
