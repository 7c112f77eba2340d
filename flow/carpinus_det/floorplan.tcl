# Carpinus-DET top outline, partitions, rows and pins

set block [ord::get_db_block]

# Size the die from the partition's abstract
source $::env(TOP_SCRIPTS)/outline.tcl
puts [format "floorplan: partition %.3f um by %.3f um, die %.3f um by %.3f um (%.2f:1)" \
    $part_width $part_height $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0.27 $die_width [expr {$die_height - 0.27}]" -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Place the partitions in one row, all in R0, from the first x past the west block's gap at which
# their pins stand on the top's M5 tracks, and a channel apart that keeps them there
set row_start [row_start_on_tracks [expr {$west_block + $west_gap}]]
set channel [channel_on_tracks]
puts "floorplan: row from x = $row_start um, channels of $channel um"
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "det_part"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend partitions [list $index $inst]
    }
}
if {[llength $partitions] != $part_count} {
    error "floorplan: expected $part_count partitions, found [llength $partitions]"
}
set row_boxes {}
foreach entry [lsort -integer -index 0 $partitions] {
    lassign $entry index inst
    set x [expr {$row_start + $index * ($part_width + $channel)}]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $south_strip]
    $inst setPlacementStatus FIRM
    lappend row_boxes [$inst getBBox]
    puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] $x $south_strip]
}
set row_low [[lindex $row_boxes 0] yMin]
set row_high [[lindex $row_boxes 0] yMax]

# Keep rows in the strips and the west block only
set row_halo [ord::microns_to_dbu 0.54]
set west_sites [expr {int($west_block / 0.054)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_low - $row_halo || [$box yMin] >= $row_high + $row_halo} continue
    set name [$row getName]
    set site [$row getSite]
    set x [$box xMin]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $west_sites [$site getWidth]
}
puts "floorplan: [llength [$block getRows]] rows"

# Keep the channels, the gap east of the west block and the east margin free of logic
set free_spans [list [list [ord::microns_to_dbu $west_block] [[lindex $row_boxes 0] xMin]]]
foreach left [lrange $row_boxes 0 end-1] right [lrange $row_boxes 1 end] {
    lappend free_spans [list [$left xMax] [$right xMin]]
}
lappend free_spans [list [[lindex $row_boxes end] xMax] [[$block getDieArea] xMax]]
foreach span $free_spans {
    lassign $span left right
    odb::dbBlockage_create $block $left $row_low $right $row_high
}
puts "floorplan: [llength $free_spans] placement blockages"

# Place the pins by interface, the north and south groups in a window at the centre of their edge
set window_low [expr {($die_width - $pin_window) / 2}]
set window_high [expr {($die_width + $pin_window) / 2}]
foreach {edge patterns} $pin_edges {
    set pins [get_ports $patterns]
    switch $edge {
        north {set_io_pin_constraint -pin_names $pins -region top:$window_low-$window_high}
        south {set_io_pin_constraint -pin_names $pins -region bottom:$window_low-$window_high}
        west {set_io_pin_constraint -pin_names $pins -region left:*}
    }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5
