# det_part level hooks

# Return the kit's views of a corner in the flavours that synthesis uses, then the SRAMs'. The SRAMs
# have only a typical view, which serves every corner under the SDC's extra derate.
proc library_files {corner} {
  set process [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend files [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  foreach sram {fakeram7_128x64 fakeram7_64x256} {
    lappend files $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
  }
  return $files
}

# Return the kit's and the SRAMs' abstracts
proc lef_files {} {
  set files [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend files $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram7_128x64 fakeram7_64x256} {
    lappend files $::env(PLATFORM_DIR)/lef/$sram.lef
  }
  return $files
}

# Read the constraints, failing on a warning or an unconstrained endpoint
proc read_level_constraints {} {
  uplevel #0 {source flow/scripts/read_constraints.tcl}
}

# Open a partition database. Given corners, read their views, the platform's wire estimates with
# -wires and those of the clock nets on a layer with -clock_wires, then the routes' parasitics of
# -spef or the estimates of -estimate, then the checked constraints or the SDC of -sdc, with -tree on
# the built tree with propagated clocks. The parasitics come ahead of the constraints, as sign-off
# reads them, since the SDC picks the register that its port budgets count from as it is read. In
# run P6 the budgets counted from a clock 19.8 ps earlier than sign-off's the other way round. A
# SPEF is read again after the constraints for their port loads.
proc open_database {path {corners {}} args} {
  set options [open_options $args]
  read_db $path
  if {![llength $corners]} {
    return
  }
  read_libraries $corners
  if {[dict get $options wires]} {
    uplevel #0 {source $::env(PLATFORM_DIR)/setRC.tcl}
  }
  if {[dict get $options clock_wires] ne ""} {
    set_wire_rc -clock -layer [dict get $options clock_wires]
  }
  if {[dict get $options spef] ne ""} {
    read_parasitics [dict get $options spef] $corners
  } elseif {[dict get $options estimate] ne ""} {
    estimate_parasitics -[dict get $options estimate]
  }
  if {[dict get $options no_constraints]} {
    return
  }
  if {[dict get $options tree]} {
    set ::clock_tree_built 1
  }
  read_open_constraints $options
  if {[dict get $options tree]} {
    set_propagated_clock [all_clocks]
  }
  if {[dict get $options spef] ne ""} {
    read_parasitics [dict get $options spef] $corners
  }
}

# Return the power and ground nets of an instance's supply pins
proc supply_nets {inst} {
  return [list $::power_net $::ground_net]
}
