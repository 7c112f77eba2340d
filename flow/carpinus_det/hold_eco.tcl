# Carpinus-DET top hold repair on the routes

# Swap cells for hold in a session of the fast corner alone, then undo, in a session of the slow
# corner, each swap on a path that it took under the setup floor. A session with both corners
# counts the port budgets from a register picked for both, which read the fast corner's hold on the
# sample inputs 0.2 ps above sign-off's.
set ::clock_tree_built 1
set top_corners $::env(TOP_CORNER)
source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/settings.tcl
source $::env(TOP_SCRIPTS)/route_settings.tcl
set_propagated_clock [all_clocks]
source $::env(TOP_SCRIPTS)/boundary_hold.tcl
puts "Before the hold repair at the $top_corners corner:"
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

if {$top_corners eq "fast"} {
    # Swap LVT cells on each path to RVT while hold gains
    set paths [hold_paths $final_hold_margin 0]
    lassign [swap_for_hold $paths $final_hold_margin L] swaps kept
    puts "Hold repair: [llength $swaps] cells swapped to RVT, $kept kept for no gain"
    set stream [open [file rootname $::env(TOP_OUT)].swaps w]
    foreach swap $swaps {
        puts $stream $swap
    }
    close $stream
    set left [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $final_hold_margin]]
    puts "Hold repair: $left endpoints left under the $final_hold_margin ps margin"
} else {
    # Undo the swaps whose cell's paths now miss the setup floor
    set stream [open [file rootname $::env(TOP_IN)].swaps]
    set swaps [split [string trim [read $stream]] \n]
    close $stream
    set undone 0
    foreach swap $swaps {
        lassign $swap name master
        set cell [get_cells $name]
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $pin slack_max] < $final_setup_floor} {
            replace_cell $cell $master
            incr undone
        }
    }
    puts "Hold repair: $undone of [llength $swaps] swaps undone for the $final_setup_floor ps setup floor"
}

puts "After the hold repair at the $top_corners corner:"
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only
write_db $::env(TOP_OUT)
