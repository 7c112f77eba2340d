# Procedures of both levels

# Level hooks: lef_files, library_files, read_level_constraints, open_database and supply_nets. A
# report that reads no stage's environment sources the hooks of its level itself.
if {[info exists ::env(LEVEL)]} {
  source flow/$::env(LEVEL)/level.tcl
}

# Read the level's views at some corners, with a scene for each where there are several
proc read_libraries {corners} {
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [library_files $corner] {
      read_liberty {*}$scope $file
    }
  }
}

# Return the options of open_database as a dict: -tree, -wires and -no_constraints are flags, and
# -spef, -estimate, -sdc and -clock_wires take a value
proc open_options {words} {
  set options {tree 0 wires 0 no_constraints 0 spef "" estimate "" sdc "" clock_wires ""}
  while {[llength $words]} {
    set words [lassign $words option]
    set name [string range $option 1 end]
    if {![dict exists $options $name]} {
      error "open_database: unknown option $option"
    }
    if {$name in {tree wires no_constraints}} {
      dict set options $name 1
    } else {
      set words [lassign $words value]
      dict set options $name $value
    }
  }
  return $options
}

# Read the SDC of open_database's -sdc, or else the level's own constraints
proc read_open_constraints {options} {
  if {[dict get $options sdc] ne ""} {
    read_sdc [dict get $options sdc]
  } else {
    read_level_constraints
  }
}

# Read one SPEF for some corners, into each corner's scene where there are several
proc read_parasitics {spef corners} {
  foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef
  }
}

# Return each supply pin that is off the net that the level gives it
proc supply_problems {} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [supply_nets $inst] power ground
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
  return $problems
}

# Fail on a supply pin left off its net
proc check_supplies {} {
  set problems [supply_problems]
  if {[llength $problems]} {
    error "[llength $problems] supply pins are off their nets: [lrange $problems 0 4]"
  }
  puts "Supplies: every supply pin is on its net"
}

# Extract the routes with the platform's rules and write the parasitics. ASAP7 has one set of rules,
# so the one SPEF serves every corner.
proc write_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Replace each flop by its scan twin of the same size and flavour, with its enable on scan_en.
# The twin has two more pins, so odb cannot swap the master in place; each flop is destroyed and
# created again. SI stays open until the chains are stitched by location.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan: $swapped flops swapped for scan flops"

  # Fail on any flop without a scan twin
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      error "[$inst getName] ([$master getName]) has no scan twin"
    }
  }
}

# Return the net on an output pin, creating one for an unused output
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch a chain's flops in order from its scan input port, and return the net of the last flop's
# output, which the caller takes to the scan output
proc stitch_chain {input order} {
  set block [ord::get_db_block]
  set input_term [$block findBTerm $input]
  set net [$input_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $input]
    $input_term connect $net
  }
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$inst getName]/SI is already connected"
    }
    $scan_input connect $net
    set net [output_net [$inst findITerm QN] "scan_[lindex $flop 0]"]
  }
  return $net
}

# Write the chain order for the shift simulation: a line a chain, each given as its scan input and
# scan output and numbered from 0 unless indices are given, then a line a flop from scan input to
# scan output
proc write_chain_file {path chains orders {indices {}}} {
  if {![llength $indices]} {
    for {set index 0} {$index < [llength $chains]} {incr index} {
      lappend indices $index
    }
  }
  set stream [open $path w]
  puts $stream "# chain index, scan input, scan output, length, output inverted"
  puts $stream "# then one line a flop from scan input to scan output: chain index, position, instance"
  puts $stream "# (instance names as the Verilog netlist spells them, without the database's escapes)"
  foreach order $orders chain $chains index $indices {
    lassign $chain input output
    set length [llength $order]
    puts $stream "chain $index $input $output $length [expr {$length % 2 ? "inverted" : "upright"}]"
  }
  foreach order $orders index $indices {
    set position 0
    foreach flop $order {
      puts $stream "$index $position [string map {\\\[ \[ \\\] \]} [lindex $flop 0]]"
      incr position
    }
  }
  close $stream
}

# Return the scan flops and output ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# Return the nets of the clock network below a port, each as {net driver loads}. Tree buffers,
# inverters and clock gates pass the clock on; registers, SRAMs, partitions and the tree's dummy
# loads end it.
proc clock_network {port} {
  set root [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set found {}
  set pending [list [list $root [get_ports $port]]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net driver
    set pending [lrange $pending 1 end]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    lappend found [list $net $driver $loads]
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend pending [list $next $output]
        }
      }
    }
  }
  return $found
}

# Return the worst slew among some pins, in the session's time unit
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Upsize the drivers of a clock's nets that are over the slew limit, a size at a time along the
# ladders, until a pass finds none or four passes are done
proc upsize_clock_drivers {clock limit ladders} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set upsized 0
    foreach entry [clock_network $clock] {
      lassign $entry net driver loads
      if {[worst_slew $loads] <= $limit || [get_cells -quiet -of_objects $driver] eq ""} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      foreach ladder $ladders {
        set step [lsearch -exact $ladder [get_property $cell ref_name]]
        if {$step >= 0 && $step < [llength $ladder] - 1} {
          replace_cell $cell [lindex $ladder [expr {$step + 1}]]
          incr upsized
        }
      }
    }
    puts "Clock tree: $clock pass $pass upsized $upsized drivers over the $limit ps slew limit"
    if {!$upsized} {
      break
    }
  }
}

# Record one check's result; the caller fails at the end if any check failed
proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    lappend failures $name
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "     $problem"
    }
    if {[llength $problems] > 10} {
      puts "     and [expr {[llength $problems] - 10}] more"
    }
  } else {
    puts "PASS $name"
  }
}

# Return the edge that the settings give a pin, or nothing
proc settings_edge {name pin_edges} {
  set wanted ""
  foreach {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  return $wanted
}

# Return the edge of the die that a pin's box stands on, or inside
proc die_edge {box die} {
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

# Check the SLVT share of some cells, taps, fill and decaps left out
proc check_slvt_share {cells limit} {
  set slvt 0
  set counted 0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set share [expr {$counted ? 100.0 * $slvt / $counted : 0}]
  puts [format "SLVT: %d of %d cells, %.1f%%" $slvt $counted $share]
  verdict slvt_share [expr {$share > $limit ? [list [format "%.1f%% is over %d%%" $share $limit]] : {}}]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Repair hold to a margin. Where the level names hold-delay cells, free them for a first repair with
# buffer pruning off, then bar them again and repair with buffers what they could not reach, such as
# the scan enables behind a buffer of wide fanout, where a weak delay cell would break the slew limit.
proc repair_hold {margin} {
  if {![info exists ::hold_cells]} {
    repair_timing -hold -hold_margin $margin -verbose
    return
  }
  unset_dont_use $::hold_cells
  set_opt_config -disable_buffer_pruning true
  set setup {}
  if {[info exists ::hold_cell_setup_margin]} {
    set setup [list -setup_margin $::hold_cell_setup_margin]
  }
  repair_timing -hold -hold_margin $margin {*}$setup -verbose
  set_dont_use $::hold_cells
  set_opt_config -disable_buffer_pruning false
  repair_timing -hold -hold_margin $margin -verbose
}

# Return each hold path under a margin as its endpoint and the output pins along it, with the
# capturing register's outputs too where capture is set, since its slower flavour has a smaller hold
# time. Collect them before any swap, since a change to the netlist frees the paths that the timer
# found.
proc hold_paths {margin capture} {
  set paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set outputs {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        lappend outputs $pin
      }
    }
    set endpoint [get_property $end endpoint]
    if {$capture} {
      lappend outputs {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "direction==output"]
    }
    lappend paths [list $endpoint $outputs]
  }
  return $paths
}

# Swap the cells on each path to RVT, from those flavours whose name suffix matches faster, one at a
# time from the start of the path, while hold gains and, given a setup floor, the cell's setup slack
# keeps it. The flavours share their layout outside the implant, so the routes and the extracted
# parasitics stay valid. Return the swaps, each as the cell's name and its master before, and the
# count of swaps undone.
proc swap_for_hold {paths margin faster {setup_floor ""}} {
  set swaps {}
  set kept 0
  foreach path $paths {
    lassign $path endpoint outputs
    foreach pin $outputs {
      if {[get_property $endpoint slack_min] >= $margin} {
        break
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regsub "_ASAP7_75t_$faster\$" $master {_ASAP7_75t_R} slower]} {
        continue
      }
      set before [get_property $endpoint slack_min]
      replace_cell $cell $slower
      if {($setup_floor ne "" && [get_property $pin slack_max] < $setup_floor)
          || [get_property $endpoint slack_min] <= $before} {
        replace_cell $cell $master
        incr kept
      } else {
        lappend swaps [list [get_full_name $cell] $master]
      }
    }
  }
  return [list $swaps $kept]
}
