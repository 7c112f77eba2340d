# Carpinus-DET top hold repair on the routes

set ::clock_tree_built 1
set top_corners {slow fast}
source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/settings.tcl
source $::env(TOP_SCRIPTS)/route_settings.tcl
set_propagated_clock [all_clocks]
foreach corner $top_corners {
    read_spef -corner $corner $::env(TOP_SPEF)
}
puts "Before the hold repair:"
foreach corner $top_corners {
    report_checks -scenes $corner -path_delay min -format slack_only
}

# Collect each hold path under the margin as its endpoint and the output pins along it, before
# any swap, since a change to the netlist frees the paths that the timer found
set paths {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $final_hold_margin] {
    set outputs {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
            lappend outputs $pin
        }
    }
    lappend paths [list [get_property $end endpoint] $outputs]
}

# Swap LVT cells on each path to RVT, one at a time from the start of the path, while setup keeps
# its floor. The flavours share their layout outside the implant, so the routes and parasitics stay.
set swapped 0
set kept 0
foreach path $paths {
    lassign $path endpoint outputs
    foreach pin $outputs {
        if {[get_property $endpoint slack_min] >= $final_hold_margin} {
            break
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
            continue
        }
        set before [get_property $endpoint slack_min]
        replace_cell $cell $slower
        if {[get_property $pin slack_max] < $final_setup_floor || [get_property $endpoint slack_min] <= $before} {
            replace_cell $cell $master
            incr kept
        } else {
            incr swapped
        }
    }
}
puts "Hold repair: $swapped cells swapped to RVT, $kept kept, for setup or for no gain"

puts "After the hold repair:"
foreach corner $top_corners {
    report_checks -scenes $corner -path_delay max -format slack_only
    report_checks -scenes $corner -path_delay min -format slack_only
}
set left [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $final_hold_margin]]
puts "Hold repair: $left endpoints left under the $final_hold_margin ps margin"
write_db $::env(TOP_OUT)
