# Floorplan stage

# Read the level's settings for this stage
foreach file $::env(SETTINGS) {
  source $file
}
source flow/scripts/procs.tcl

# Read the kit, the macros' abstracts and the netlist
foreach lef [lef_files] {
  read_lef $lef
}
read_libraries slow
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(LEVEL)

# Check the constraints before any physical work
read_level_constraints

# Place the outline, macros and pins of the level
source flow/$::env(LEVEL)/floorplan.tcl

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
