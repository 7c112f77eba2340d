# Carpinus-DET top clock trees

source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/settings.tcl
source $::env(TOP_SCRIPTS)/clock_settings.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
set_max_transition -clock_path $clock_slew_limit [all_clocks]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Place a clock buffer and return the net that it drives
proc clock_buffer {name master input x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Run a trunk segment with repeaters at most trunk_step apart, east or west along a strip
set trunk_count 0
proc trunk_segment {input from to y} {
    global trunk_step trunk_buffer trunk_count
    set steps [expr {max(1, int(ceil(abs($to - $from) / $trunk_step)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set net [clock_buffer clkbuf_trunk_$trunk_count $trunk_buffer $net [expr {$from + ($to - $from) * $step / double($steps)}] $y]
        incr trunk_count
    }
    return $net
}

# Take the partitions off clk_det. The tree builder would give them a macro tree of its own,
# balanced to their pins rather than to the registers inside them.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "det_part"} {
        lappend partitions $inst
        [$inst findITerm clk_det] disconnect
    }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
puts "cts: [llength $partitions] partition clock pins disconnected"

# Run the trunks trunk_inset um inside the north and south edges of the die
set die [$block getDieArea]
set trunk_y [um [expr {[$die yMax] - [ord::microns_to_dbu $trunk_inset]}]]
set south_trunk_y [um [expr {[$die yMin] + [ord::microns_to_dbu $trunk_inset]}]]

# Buffer the clock port beside its pin; every feed below starts from this buffer
set port_net [[$block findBTerm clk_det] getNet]
set port_x [lindex [centre [$block findBTerm clk_det]] 0]
set registers [$port_net getITerms]
set root_net [clock_buffer clkbuf_port_clk_det $tap_buffer $port_net $port_x $trunk_y]

# Give the west block's clk_det registers one tap at their middle, fed along the north strip. Split
# each strip into windows of equal width, each with a tap at its centre that an equal-arm trunk
# along the strip feeds, so that no leaf net runs far along the strip. The south trunk starts under
# a buffer above the middle channel, since the channels have no rows.
set middle_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
set row_west [um [[[lindex $partitions 0] getBBox] xMin]]
set middle_index [expr {[llength $partitions] / 2}]
set channel_x [um [expr {([[[lindex $partitions $middle_index-1] getBBox] xMax] + [[[lindex $partitions $middle_index] getBBox] xMin]) / 2}]]
proc region_of {x y} {
    return [expr {$x < $::row_west ? "west" : ($y >= $::middle_y ? "north" : "south")}]
}
set sinks {west {} north {} south {}}
foreach iterm $registers {
    lassign [centre [$iterm getInst]] x y
    dict lappend sinks [region_of $x $y] [list $iterm $x $y]
}
foreach member [dict get $sinks west] {
    [lindex $member 0] disconnect
}
set feeds {}
set region_of_group {}
set members [dict get $sinks west]
set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
set first $trunk_count
set tap_net [clock_buffer clkbuf_tap_west $tap_buffer [trunk_segment $root_net $port_x $x $trunk_y] $x $y]
foreach member $members {
    [lindex $member 0] connect $tap_net
}
dict set feeds west clkbuf_tap_west
dict set region_of_group west west
set tap_nets [list $tap_net]
puts [format "cts: %d west registers on a tap at (%.1f, %.1f)" [llength $members] $x $y]

# Return leaf nets at the given x positions along y, from an equal-arm trunk fed at x
proc equal_trunk {input x targets y} {
    if {[llength $targets] == 1} {
        return [list [trunk_segment $input $x [lindex $targets 0] $y]]
    }
    set half [expr {[llength $targets] / 2}]
    set leaves {}
    foreach part [list [lrange $targets 0 $half-1] [lrange $targets $half end]] {
        set target [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        lappend leaves {*}[equal_trunk [trunk_segment $input $x $target $y] $target $part $y]
    }
    return $leaves
}

set window_grid {}
set strip_heads [dict create north clkbuf_trunk_$trunk_count south clkbuf_feed_south]
set south_feed [clock_buffer clkbuf_feed_south $tap_buffer $root_net $channel_x $trunk_y]
set strip_feeds [list north [list $root_net $port_x $trunk_y] \
    south [list [clock_buffer clkbuf_spine_south $tap_buffer $south_feed $channel_x $south_trunk_y] $channel_x $south_trunk_y]]
foreach region {north south} {
    lassign [dict get $strip_feeds $region] input feed_x y_trunk
    set members [dict get $sinks $region]
    set xs [lmap member $members {lindex $member 1}]
    set low [tcl::mathfunc::min {*}$xs]
    set width [expr {([tcl::mathfunc::max {*}$xs] - $low) / $strip_windows + 1e-3}]
    set windows [lrepeat $strip_windows {}]
    foreach member $members {
        set index [expr {min($strip_windows - 1, int(([lindex $member 1] - $low) / $width))}]
        lset windows $index [concat [lindex $windows $index] [list $member]]
        [lindex $member 0] disconnect
    }
    set indices {}
    for {set index 0} {$index < $strip_windows} {incr index} {
        lappend indices $index
    }
    set centres [lmap index $indices {expr {$low + ($index + 0.5) * $width}}]
    dict set window_grid $region [list $low $width]
    set middle [expr {($low + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set leaves [equal_trunk [trunk_segment $input $feed_x $middle $y_trunk] $middle $centres $y_trunk]

    # Hang each window's registers on a tap at its centre, beside their mean height
    foreach window $windows leaf $leaves centre $centres index $indices {
        if {![llength $window]} {
            error "cts: window $index of the $region strip holds no register"
        }
        set y [expr {[tcl::mathop::+ {*}[lmap member $window {lindex $member 2}]] / [llength $window]}]
        set group ${region}_$index
        set tap_net [clock_buffer clkbuf_tap_$group $tap_buffer $leaf $centre $y]
        foreach member $window {
            [lindex $member 0] connect $tap_net
        }
        dict set feeds $group clkbuf_tap_$group
        dict set region_of_group $group $region
        lappend tap_nets $tap_net
        puts [format "cts: %d %s registers on a tap at (%.1f, %.1f)" [llength $window] $group $centre $y]
    }
}

# Build the register trees below the taps, and that of hclk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets [concat [lmap net $tap_nets {$net getName}] hclk] \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

# Give the partitions a trunk of their own in the north strip, a binary tree of equal arms from the
# middle of their clock pins, so that every partition pin sees the same delay. Each level halves
# the group and runs to the middle of each half; the last arm ends at the pins themselves.
proc pin_x {inst} {
    return [lindex [centre [$inst findITerm clk_det]] 0]
}
proc middle {group} {
    return [expr {([pin_x [lindex $group 0]] + [pin_x [lindex $group end]]) / 2.0}]
}
proc trunk_level {input group x} {
    global trunk_y
    if {[llength $group] == 1} {
        [[lindex $group 0] findITerm clk_det] connect $input
        return
    }
    set half [expr {[llength $group] / 2}]
    foreach part [list [lrange $group 0 $half-1] [lrange $group $half end]] {
        set target [expr {[llength $part] == 1 ? [pin_x [lindex $part 0]] : [middle $part]}]
        trunk_level [trunk_segment $input $x $target $trunk_y] $part $target
    }
}
set first $trunk_count
set trunk_x [middle $partitions]
trunk_level [trunk_segment $root_net $port_x $trunk_x $trunk_y] $partitions $trunk_x
dict set feeds partitions clkbuf_trunk_$first
puts "cts: partition trunk of [expr {$trunk_count - $first}] buffers from x = $trunk_x um"

# Read the partition's insertion delay from its view, midway between the earliest and latest register
set stream [open [lindex [lsearch -all -inline $::env(TOP_SLOW_LIBS) *det_part*] 0]]
set view [read $stream]
close $stream
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $view -> early] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $view -> late]} {
    error "cts: no clock tree path in the partition's view"
}
set partition_latency [expr {($early + $late) / 2.0}]
puts [format "cts: partition insertion %.1f ps (%.1f to %.1f)" $partition_latency $early $late]

# Return the mean arrival of the clock at some pins, in ps
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Collect the register clock pins of each tap, and the partition pins
proc group_of {x y} {
    set region [region_of $x $y]
    if {$region eq "west"} {
        return west
    }
    lassign [dict get $::window_grid $region] low width
    return ${region}_[expr {max(0, min($::strip_windows - 1, int(($x - $low) / $width)))}]
}
set_propagated_clock [all_clocks]
set groups {}
set clk_det_registers [get_cells -filter "ref_name != det_part" [all_registers -clock clk_det -edge_triggered]]
foreach pin [get_pins -of_objects $clk_det_registers -filter "lib_pin_name == CLK"] {
    lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
    dict lappend groups [group_of $x $y] $pin
}
set partition_pins [lmap inst $partitions {get_pins [$inst getName]/clk_det}]

# Return a group's mean register arrival in ps; inside a partition, its pin's plus the view's insertion
proc group_arrival {group} {
    global groups partition_pins partition_latency
    if {$group eq "partitions"} {
        return [expr {[mean_arrival $partition_pins] + $partition_latency}]
    }
    return [mean_arrival [dict get $groups $group]]
}

# Put a delay buffer ahead of an instance's input, beside it, and return its name
set delay_count 0
proc delay_ahead {name} {
    global block delay_buffer delay_count delay_limit
    set head [$block findInst $name]
    lassign [centre $head] x y
    set input [$head findITerm A]
    set buffer clkbuf_delay_$delay_count
    set net [clock_buffer $buffer $delay_buffer [$input getNet] $x $y]
    $input disconnect
    $input connect $net
    incr delay_count
    if {$delay_count > $delay_limit} {
        error "cts: $delay_limit delay buffers leave the groups unbalanced"
    }
    return $buffer
}

# Return each group's arrival, the partitions' counted partition_lead ps late, so that their registers
# end up that far ahead of the top's, which keeps top-to-partition paths clear of hold
proc arrivals {} {
    global feeds partition_lead
    estimate_parasitics -placement
    set times {}
    foreach group [dict keys $feeds] {
        dict set times $group [expr {[group_arrival $group] + ($group eq "partitions" ? $partition_lead : 0)}]
    }
    puts "cts: [join [lmap {group time} $times {format "%s %.1f" $group $time}] {, }] ps, $::delay_count delay buffers"
    return $times
}

# Balance every group to the latest one. Delay that all windows of a strip need goes ahead of the
# strip's trunk once; then each group gets delay buffers at its head until it is within
# delay_tolerance of the target. The target stays fixed, so that one group's overshoot does not
# set the others chasing it.
set times [arrivals]
set target [tcl::mathfunc::max {*}[dict values $times]]
dict for {region head} $strip_heads {
    set lags {}
    dict for {group time} $times {
        if {[dict exists $region_of_group $group] && [dict get $region_of_group $group] eq $region} {
            lappend lags [expr {$target - $time}]
        }
    }
    set count [expr {int(([tcl::mathfunc::min {*}$lags] - $delay_tolerance) / $delay_step)}]
    for {set step 0} {$step < $count} {incr step} {
        dict set strip_heads $region [delay_ahead [dict get $strip_heads $region]]
    }
    puts "cts: $count delay buffers ahead of the $region strip's trunk"
}
for {set round 0} {$round < 20} {incr round} {
    set times [arrivals]
    set inserted 0
    dict for {group time} $times {
        if {$time < $target - $delay_tolerance} {
            dict set feeds $group [delay_ahead [dict get $feeds $group]]
            incr inserted
        }
    }
    if {!$inserted} {
        break
    }
}
if {$inserted} {
    error "cts: the groups are still unbalanced after $round rounds"
}

# Upsize the drivers of clock nets that are over the slew limit, a size at a time
foreach clock {clk_det hclk} {
    upsize_clock_drivers $clock $clock_slew_limit $clock_ladders
}

# Legalize the tree, trunk and delay buffers
detailed_placement
check_placement -verbose
global_connect

# Report the arrivals of each region's registers, of hclk's and of the partitions' registers
estimate_parasitics -placement
set hclk_registers [get_cells -filter "ref_name != det_part" [all_registers -clock hclk -edge_triggered]]
dict set groups hclk [get_pins -of_objects $hclk_registers -filter "lib_pin_name == CLK"]
dict for {group pins} $groups {
    set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    puts [format "cts: %s, %d register clock pins, %.1f to %.1f ps, mean %.1f" $group [llength $pins] \
        [lindex $times 0] [lindex $times end] [mean_arrival $pins]]
}
foreach pin $partition_pins {
    puts [format "cts: %s at %.1f ps, its registers at %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [expr {[get_property $pin arrival_max_rise] + $partition_latency}]]
}
write_db $::env(TOP_OUT)
