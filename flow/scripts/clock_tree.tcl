# Clock tree stage

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/place.tcl
source flow/$::env(LEVEL)/cts.tcl
source flow/scripts/procs.tcl
open_database $::env(BUILD_DIR)/3_place.odb slow -wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Estimate clock wires on the tree's layer
set_wire_rc -clock -layer $clock_wire_layer

# Hold clock nets to the slew limit while the tree is built and repaired
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# Take the SRAMs off their clock nets. The tree builder would otherwise give them a macro tree
# of their own, clocked well before the registers that they talk to.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $sram_clocks] SRAM clock pins disconnected"

# Build the tree for the registers and clock gates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# Return the leaf nets below a clock net: nets driven through buffers alone that reach register clock pins
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each SRAM on the register tree of its own clock, at the depth of the nearest leaf. Two
# buffers of its own stand in for that leaf's two: the first beside the leaf's parent buffer, on
# the same input net, and the second at the SRAM's clock pin. The SRAM is then clocked with the
# registers, while its large pin and the long wire to it slow no net of theirs.
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set pin [$inst findITerm $sram_clock_pin]
  lassign [centre [$pin getBBox]] x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $root_name]] {
    set driver [$leaf getFirstOutput]
    lassign [centre [[$driver getInst] getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name for [$inst getName]"
  }
  set parent [[[[$best getInst] findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL"} {
    error "the leaf [[$best getInst] getName] has no parent buffer"
  }
  set branch [[[$parent getInst] findITerm A] getNet]
  $pin connect $branch
  set name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]

  # Stand the first buffer beside the parent, then the second at the pin, just outside the keep-out
  lassign [centre [[$parent getInst] getBBox]] first_x first_y
  insert_buffer -buffer_cell $sram_clock_buffer -net [$branch getName] -load_pins [get_pins [$inst getName]/$sram_clock_pin] \
    -location [list [ord::dbu_to_microns $first_x] [ord::dbu_to_microns $first_y]] \
    -buffer_name clkbuf_sram_1_$name -net_name clknet_sram_1_$name
  set box [$inst getBBox]
  set clearance [ord::microns_to_dbu [expr {$macro_halo_x + 0.5}]]
  set second_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $clearance : [$box xMax] + $clearance}]
  insert_buffer -buffer_cell $sram_clock_buffer -net clknet_sram_1_$name -load_pins [get_pins [$inst getName]/$sram_clock_pin] \
    -location [list [ord::dbu_to_microns $second_x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_sram_2_$name -net_name clknet_sram_2_$name
  puts [format "Clock tree: %s hung beside %s, whose leaf %s is %.1f um away" \
    [$inst getName] [[$parent getInst] getName] [[$best getInst] getName] [ord::dbu_to_microns $best_distance]]
}

# Buffer the clock port beside its pin, so that the long wire to the tree's roots has a strong driver
set port_pin [[$block findBTerm clk_det] getBBox]
lassign [centre $port_pin] x y
set core [$block getCoreArea]
set y [expr {min($y, [$core yMax] - [ord::microns_to_dbu 1.0])}]
insert_buffer -buffer_cell $clock_port_buffer -net [[[$block findBTerm clk_det] getNet] getName] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_port_clk_det -net_name clknet_port_clk_det

# Move each SRAM's tap up the tree until its clock leads the registers that drive it. The SRAM
# needs 50 ps of hold on every input, while its paths in and out have hundreds of ps of setup slack.
if {[info exists sram_clock_lead]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach entry $sram_clocks {
    lassign $entry inst root_name
    set name [$inst getName]
    set second [[[$inst findITerm $sram_clock_pin] getNet] getFirstOutput]
    set buffer [[[[$second getInst] findITerm A] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    set clock_arrival [get_property [get_pins $name/$sram_clock_pin] arrival_max_rise]
    set hookup [expr {$clock_arrival - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]

    # Find the earliest clock of the registers that drive the SRAM
    set data_pins [get_pins $name/* -filter "direction==input"]
    set earliest 1e9
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $start]
      if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
        set earliest [expr {min($earliest, [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise])}]
      }
    }

    # Climb through the buffers above the tap, never past a clock gate
    set tap [[$buffer findITerm A] getNet]
    set tap_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    while {$tap_arrival + $hookup > $earliest - $sram_clock_lead} {
      set driver [$tap getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set tap [[[$driver getInst] findITerm A] getNet]
      set tap_arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
      set location [[$driver getInst] getLocation]
    }
    if {$tap ne [[$buffer findITerm A] getNet]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $tap
      $buffer setLocation {*}$location
    }
    puts [format "Clock tree: %s tapped on %s, its clock from %.1f ps to about %.1f ps, its registers from %.1f ps" \
      $name [$tap getName] $clock_arrival [expr {$tap_arrival + $hookup}] $earliest]
  }
}

# Upsize the drivers of clock nets that are over the slew limit, a size at a time
upsize_clock_drivers clk_det $clock_slew_limit $clock_ladders

# Stitch the scan chains again, leaf net by leaf net, and repair the slew of their new nets. Most
# neighbours by location sit on different leaf nets, so their shift paths carry the derate of an
# unshared clock path and need hold buffers. Neighbours on one leaf net share the whole clock path.
if {[info exists scan_chains_by_leaf] && $scan_chains_by_leaf} {
  source flow/scripts/scan_chains_by_leaf.tcl
  estimate_parasitics -placement
  repair_design
}

# Legalize the tree buffers
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $::env(BUILD_DIR)/4_1_clock_tree.odb
