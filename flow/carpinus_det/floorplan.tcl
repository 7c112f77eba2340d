# Carpinus-DET top floorplan

source $::env(TOP_SCRIPTS)/settings.tcl

# Read the kit, the partition abstract and the netlist
foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_IN)
link_design carpinus_det
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0.27 $die_width [expr {$die_height - 0.27}]" -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Place the partitions in one row, all in R0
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
foreach entry [lsort -integer -index 0 $partitions] {
    lassign $entry index inst
    set x [expr {$row_start + $index * ($part_width + $part_gap)}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($south_strip * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at ($x, $south_strip)"
}

# Keep rows in the strips and the west block only
set row_halo 0.54
set band_low [expr {($south_strip - $row_halo) * $dbu}]
set band_high [expr {($die_height - $north_strip + $row_halo) * $dbu}]
set west_sites [expr {int($west_block / 0.054)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} continue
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
set partition_top [expr {$die_height - $north_strip}]
set free_spans [list [list $west_block $row_start]]
for {set index 0} {$index < $part_count - 1} {incr index} {
    set east_edge [expr {$row_start + $index * ($part_width + $part_gap) + $part_width}]
    lappend free_spans [list $east_edge [expr {$east_edge + $part_gap}]]
}
lappend free_spans [list [expr {$row_start + $part_count * $part_width + ($part_count - 1) * $part_gap}] $die_width]
foreach span $free_spans {
    lassign $span left right
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($south_strip * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($partition_top * $dbu)}]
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
write_db $::env(TOP_OUT)
