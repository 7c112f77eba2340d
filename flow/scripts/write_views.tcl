# Timing view of one corner

# Load only this corner, since a session with several gives every view the slow clock-to-output
set corner $::env(CORNER)
read_db $::env(BUILD_DIR)/6_final.odb
if {$corner eq "typical"} {
  # Read the kit's typical views, which the flow's stages never time
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
  }
  foreach sram {fakeram7_128x64 fakeram7_64x256} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
  }
} else {
  set library_corners $corner
  source flow/scripts/read_libraries.tcl
}

# Time the routed partition from the views' own constraints, which give the ports no driver and no load
read_sdc flow/constraints/$::env(LEVEL)_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/6_final.spef

# Leave the top's source latency out of the arcs; the tree's insertion delay stays in
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set view $::env(BUILD_DIR)/views/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $view
puts "Timing view: $view"
