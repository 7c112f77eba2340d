# det_part outline, SRAMs and pins

# Outline, with the core one micrometre inside the die
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Keep each SRAM's pins on the M4 tracks: its lower edge on the 48 nm pitch, rounded down into the core
proc on_track {y} {
  return [expr {floor($y / 0.048) * 0.048}]
}

# Find the SRAMs by master and by the unit that holds them
set weight_srams {}
set branch_srams {}
set forward_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256" && [string match *weight* $name]} {
    lappend weight_srams $name
  } elseif {$master eq "fakeram7_128x64" && [string match *bm_buffer* $name]} {
    lappend branch_srams $name
  } elseif {$master eq "fakeram7_128x64" && [string match *alpha_buffer* $name]} {
    lappend forward_srams $name
  }
}
set branch_srams [lsort -dictionary $branch_srams]
set forward_srams [lsort -dictionary $forward_srams]
if {[llength $weight_srams] != 1 || [llength $branch_srams] != 4 || [llength $forward_srams] != 2} {
  error "expected 1 weight, 4 branch-metric and 2 forward-metric SRAMs, found\
    [llength $weight_srams], [llength $branch_srams] and [llength $forward_srams]"
}

# Stack SRAMs 1.08 um apart, so that the gaps between them get no rows
set sram_gap 1.08
set narrow_width 16.72
set narrow_height 21.6
set wide_width 33.25
set wide_height 46.8

# Place the weight SRAM in the north-east corner, pins facing west
set weight_y [on_track [expr {$core_top - $wide_height}]]
place_macro -macro_name [lindex $weight_srams 0] -orientation R0 \
  -location [list [expr {$core_right - $wide_width}] $weight_y]

# Stack the branch-metric SRAMs on the west edge, north to south, mirrored so that their pins face east
set y $core_top
foreach name $branch_srams {
  set y [on_track [expr {$y - $narrow_height}]]
  place_macro -macro_name $name -orientation MY -location [list $core_left $y]
  set y [expr {$y - $sram_gap}]
}

# Stack the forward-metric SRAMs on the east edge below the weight SRAM, pins facing west
set y [expr {$weight_y - $sram_gap}]
foreach name $forward_srams {
  set y [on_track [expr {$y - $narrow_height}]]
  place_macro -macro_name $name -orientation R0 -location [list [expr {$core_right - $narrow_width}] $y]
  set y [expr {$y - $sram_gap}]
}

# Fix every SRAM in place and record its keep-out
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  }
}

# Group the pins by interface: control, weights, clock, samples and status on the north edge
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set_io_pin_constraint -region top:21-25 -group -order \
  -pin_names [list scan_en test_mode {*}[bus scan_in 2] {*}[bus scan_out 2]]
set_io_pin_constraint -region top:25-40 -group -order \
  -pin_names [list cfg_valid {*}[bus cfg_addr 9] {*}[bus cfg_data 32]]
set_io_pin_constraint -region top:40-43 -group -order \
  -pin_names {rst_n clk_det}
set_io_pin_constraint -region top:43-64 -group -order \
  -pin_names [list smp_valid {*}[bus smp_data 64]]
set_io_pin_constraint -region top:64-68 -group -order \
  -pin_names {smp_credit busy}

# Put the LLR stream on the south edge
set_io_pin_constraint -region bottom:20-84 -group -order \
  -pin_names [list llr_valid llr_ready {*}[bus llr_data 64]]

place_pins -hor_layers M4 -ver_layers M5
