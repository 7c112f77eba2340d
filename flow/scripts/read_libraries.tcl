# Kit and SRAM views by corner

suppress_message STA 1212

# Read the corners named in library_corners, the slow one alone unless a stage asks for more
if {![info exists library_corners]} {
  set library_corners slow
}
set corner_process {slow SS fast FF}
set kit_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
if {[llength $library_corners] > 1} {
  define_corners {*}$library_corners
}
foreach corner $library_corners {
  set scope [expr {[llength $library_corners] > 1 ? [list -corner $corner] : {}}]
  set process [dict get $corner_process $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $kit_groups {
      read_liberty {*}$scope [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
  }

  # The SRAMs have only a typical view, which serves every corner under the SDC's extra derate
  foreach sram {fakeram7_128x64 fakeram7_64x256} {
    read_liberty {*}$scope $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
  }
}
