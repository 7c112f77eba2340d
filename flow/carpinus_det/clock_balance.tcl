# Carpinus-DET top clock balance on the routes

source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/clock_settings.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# Read the partition's insertion delay from its view, midway between the earliest and latest register
set stream [open [lindex [lsearch -all -inline $::env(TOP_SLOW_LIBS) *det_part*] 0]]
set view [read $stream]
close $stream
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $view -> early] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $view -> late]} {
    error "clock balance: no clock tree path in the partition's view"
}
set partition_latency [expr {($early + $late) / 2.0}]

# Return the clock pins below a net, through the tree's buffers
proc sinks_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend found $pin
            }
        }
    }
    return $found
}

# Return the buffers from a pin's driver up to the clock port, nearest first
proc buffers_above {pin} {
    set found {}
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            return $found
        }
        set cell [get_cells -of_objects $driver]
        lappend found [get_full_name $cell]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# Return the buffers below a net while each drives the next alone, nearest last
proc chain_below {net} {
    set found {}
    while 1 {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1 || ![string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
            return $found
        }
        set cell [get_cells -of_objects $loads]
        set found [linsert $found 0 [get_full_name $cell]]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
}

# Collect the groups that the tree stage balanced: the registers below each tap, and the partitions.
# A group's path runs from the root of its own tree up to the port.
set groups {}
set paths {}
foreach tap [get_cells clkbuf_tap_*] {
    set group [string range [get_full_name $tap] 11 end]
    set net [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]
    dict set groups $group [sinks_below $net]
    dict set paths $group [concat [chain_below $net] [get_full_name $tap] \
        [buffers_above [get_pins -of_objects $tap -filter "direction == input"]]]
}
set partition_pins [get_pins u_part_*/clk_det]
dict set groups partitions $partition_pins
dict set paths partitions [lsort -unique [concat {*}[lmap pin $partition_pins {buffers_above $pin}]]]

# Return each group's mean arrival in ps, the partitions' counted by the view's insertion and
# partition_lead ps late, as the tree stage counts them
proc arrivals {} {
    global groups partition_latency partition_lead
    set times {}
    dict for {group pins} $groups {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        set time [expr {$total / [llength $pins]}]
        if {$group eq "partitions"} {
            set time [expr {$time + $partition_latency + $partition_lead}]
        }
        dict set times $group $time
    }
    return $times
}

# Balance the groups to the latest one by swapping clock buffers from LVT to RVT. The routed tree's
# arrivals differ from the tree stage's estimates by up to 80 ps between the strips, mostly in the
# long trunk wires. A swap keeps the cell's layout outside the implant, so the routes and parasitics
# stay. Each round swaps the buffer nearest the port whose groups all lag by more than the tolerance.
set balance_tolerance 6.0
set balance_swap_limit 200
set times [arrivals]
set target [tcl::mathfunc::max {*}[dict values $times]]
puts "clock balance: before, [join [lmap {group time} $times {format "%s %.1f" $group $time}] {, }] ps"
set swaps {}
while {[llength $swaps] < $balance_swap_limit} {
    set lagging [dict keys [dict filter $times script {group time} {expr {$time < $target - $balance_tolerance}}]]
    set best ""
    set best_count 0
    foreach group $lagging {
        foreach buffer [lreverse [dict get $paths $group]] {
            set master [get_property [get_cells $buffer] ref_name]
            if {![string match BUF*_ASAP7_75t_L $master]} {
                continue
            }
            set below [dict keys [dict filter $paths script {other path} {expr {$buffer in $path}}]]
            set ready 1
            foreach other $below {
                if {$other ni $lagging} {
                    set ready 0
                }
            }
            if {!$ready} {
                continue
            }
            if {[llength $below] > $best_count} {
                set best $buffer
                set best_count [llength $below]
            }
            break
        }
    }
    if {$best eq ""} {
        break
    }
    set master [get_property [get_cells $best] ref_name]
    replace_cell [get_cells $best] [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
    lappend swaps $best
    set times [arrivals]
}
puts "clock balance: [llength $swaps] buffers swapped to RVT: [join $swaps {, }]"
puts "clock balance: after, [join [lmap {group time} $times {format "%s %.1f" $group $time}] {, }] ps"
set spread [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]
puts [format "clock balance: groups within %.1f ps of one another, target %.1f ps" $spread $target]
if {[dict size [dict filter $times script {group time} {expr {$time < $target - $balance_tolerance}}]]} {
    puts "clock balance: some groups still lag by more than $balance_tolerance ps, with no LVT buffer left on their paths"
}

# Swap the drivers of pins over the slew limit from RVT to LVT, which drives harder on the same layout
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set faster 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet $pin]
    if {$pin eq ""} {
        continue
    }
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![regsub {_ASAP7_75t_R$} [get_property $cell ref_name] {_ASAP7_75t_L} stronger]} {
        continue
    }
    replace_cell $cell $stronger
    incr faster
}
puts "clock balance: $faster drivers over the slew limit swapped to LVT"
report_check_types -max_slew -violators
write_db $::env(TOP_OUT)
