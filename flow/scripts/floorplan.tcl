# Floorplan stage

source flow/$::env(LEVEL)/settings.tcl

# Read the kit, the SRAM abstracts and the netlist
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
source flow/scripts/read_libraries.tcl
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(LEVEL)

# Check the constraints before any physical work
source flow/scripts/read_constraints.tcl

# Place the outline, SRAMs and pins of the level
source flow/$::env(LEVEL)/floorplan.tcl

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
