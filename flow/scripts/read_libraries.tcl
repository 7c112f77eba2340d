# Kit and SRAM views at the slow corner

suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach sram {fakeram7_128x64 fakeram7_64x256} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}
