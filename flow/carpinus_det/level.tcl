# carpinus_det level hooks

# Return the views of a corner that make names: the kit's, in the flavours that synthesis uses, and
# the partition's
proc library_files {corner} {
  return $::env(TOP_[string toupper $corner]_LIBS)
}

# Return the kit's abstracts and the partition's, as make names them
proc lef_files {} {
  return $::env(TOP_LEFS)
}

# Read the constraints of the stage, which make names
proc read_level_constraints {} {
  uplevel #0 {read_sdc $::env(TOP_SDC)}
}

# Open a top database with the views of some corners, the slow one alone unless a stage asks for
# more, and with the constraints, or the SDC of -sdc, unless -no_constraints. Every top stage opens
# with timing, the routing stages too, and with the platform's wire estimates, so -wires changes
# nothing here. With -tree the clocks of the built trees are propagated.
proc open_database {path {corners slow} args} {
  global block dbu
  set options [open_options $args]
  if {[dict get $options tree]} {
    set ::clock_tree_built 1
  }
  read_libraries $corners
  read_db $path
  uplevel #0 {source $::env(PLATFORM_DIR)/setRC.tcl}

  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # Read the routes' parasitics of -spef, or the estimates of -estimate, ahead of the constraints,
  # as sign-off does. The SDC picks the register that its port budgets count from as it is read,
  # the one nearest the mean clock arrival, and on an unannotated tree it picked another one, which
  # put the fast corner's hold on the sample inputs 5.5 ps above sign-off's on the routes and 14 ps
  # above the estimates after the tree.
  set layer [dict get $options clock_wires]
  set_wire_rc -clock -layer [expr {$layer eq "" ? "M5" : $layer}]
  if {[dict get $options spef] ne ""} {
    read_parasitics [dict get $options spef] $corners
  } elseif {[dict get $options estimate] ne ""} {
    estimate_parasitics -[dict get $options estimate]
  }
  if {![dict get $options no_constraints]} {
    read_open_constraints $options
  }
  if {[dict get $options tree]} {
    set_propagated_clock [all_clocks]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}

# Return the power and ground nets of an instance's supply pins: the partitions on the switched
# supply, the top's own cells on the always-on one
proc supply_nets {inst} {
  set power [expr {[[$inst getMaster] isBlock] ? $::part_power : $::top_power}]
  return [list $power $::ground]
}
