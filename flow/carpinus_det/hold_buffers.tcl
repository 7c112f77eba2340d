# Carpinus-DET top hold buffers, setup and slew repair on the routes
#
# The threshold swaps of the hold stage cannot slow a path whose cells are RVT already, such as the
# sample inputs into the dispatcher. This stage inserts hold buffers on the endpoints still under the
# margin, first in a session of the fast corner alone and then in one of the slow corner alone. The
# slow session also repairs setup on the endpoints under the setup margin, and the pins that the
# extracted routes put over the slew limit, which the repair at global routing cannot see since its
# estimates leave out coupling. A session that changes nothing routes nothing. Otherwise it
# legalizes the new and resized cells and routes again only the nets that meet a new, moved or
# resized cell.

set ::clock_tree_built 1
set top_corners $::env(TOP_CORNER)
source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/settings.tcl
source $::env(TOP_SCRIPTS)/route_settings.tcl
set_propagated_clock [all_clocks]
source $::env(TOP_SCRIPTS)/boundary_hold.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file dirname $::env(TOP_OUT)]/reports
file mkdir $reports
set out [file rootname $::env(TOP_OUT)]

puts [format "Before the hold buffers at the %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $top_corners [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set under [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $final_hold_margin]]
puts "Hold buffers: $under endpoints under the $final_hold_margin ps margin at the $top_corners corner"
set over_slew 0
set setup_short 0
if {$top_corners eq "slow"} {
    set over_slew [sta::max_slew_violation_count]
    puts "Slew repair: $over_slew pins over the slew limit on the extracted routes"
    report_check_types -max_slew -violators
    set setup_short [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $final_setup_margin]]
    puts "Setup repair: $setup_short endpoints under the $final_setup_margin ps margin at the slow corner"
}
if {$under == 0 && $over_slew == 0 && $setup_short == 0} {
    write_db $out.odb
    file copy -force $::env(TOP_SPEF) $out.spef
    exit
}

# Note where every cell stands and what it is, to find the cells that repair and the legalizer
# move or resize
proc placed_as {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Tell whether two such notes give one layout: the same place and the same cell, or its twin of
# another threshold voltage, which differs only in the implant
proc same_layout {a b} {
    lassign $a location_a orient_a master_a
    lassign $b location_b orient_b master_b
    set flavour {_ASAP7_75t_[RLS]$}
    return [expr {$location_a eq $location_b && $orient_a eq $orient_b &&
        [regsub $flavour $master_a ""] eq [regsub $flavour $master_b ""]}]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [placed_as $inst]
}

# Hold the clock tree's drivers in place, so that the balanced tree keeps its wires
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend held $inst
            $inst setPlacementStatus LOCKED
            break
        }
    }
}
puts "Hold buffers: [llength $held] clock drivers held in place"

# Insert the buffers in the gaps that the fill cells leave; the legalizer may move neighbours, whose
# nets are then routed again too
remove_fillers
route_regions
global_route -start_incremental

# Repair slew ahead of setup. The slew repair buffers on the global routes, and after a resize it
# found the route of the resized cell's net to one pin of two (RSZ-0074) in run T12.
if {$over_slew} {
    repair_design
}
if {$setup_short} {
    # Threshold swaps and sizing only, which keep every net, so that each move is judged on the
    # extracted routes. A new buffer's nets would have no parasitics in this session, and the
    # platform's estimates cannot stand beside extracted ones (EST-0104).
    repair_timing -setup -setup_margin $final_setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -verbose
    puts [format "Setup repair: worst setup slack %.1f ps at the slow corner before the new routes" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
if {$under} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $final_hold_margin -verbose
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net that meets a new or moved cell
set added 0
set moved 0
set swapped 0
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set now [placed_as $inst]
        if {[dict get $before $name] eq $now} {
            continue
        }
        if {[same_layout [dict get $before $name] $now]} {
            incr swapped
            continue
        }
        incr moved
    } else {
        incr added
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Take the wires off the signal nets of the cells beside each new or moved cell too. In run T12 the
# router stopped after 29 minutes with DRT-1231 on a scan input beside a new cell, whose net it had
# not been given to route again. Clock nets keep their wires, so that the balanced tree stands.
set neighbour_reach [expr {round(2.0 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbour_nets 0
foreach inst $changed {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $neighbour_reach}]
    set high [expr {[$box xMax] + $neighbour_reach}]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $rows $y]} {
            continue
        }
        foreach entry [dict get $rows $y] {
            lassign $entry x0 x1 other
            if {$x1 < $low || $x0 > $high} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" &&
                    ![dict exists $touched [$net getName]]} {
                    dict set touched [$net getName] $net
                    incr neighbour_nets
                }
            }
        }
    }
}
puts "Hold buffers: $neighbour_nets nets of neighbouring cells to route again as well"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Hold buffers, setup and slew repair: $added cells added, $moved cells moved or resized,\
    $swapped swapped to another threshold voltage in place, [dict size $touched] nets to route again"

# A new net across the partition row routes under the crossing rule too
route_rules 0

# Route those nets, fill the rows again and connect the supplies. Where the session only swapped
# cells in place, every wire and the extracted parasitics stand.
global_route -end_incremental

# Route again any net that global routing took the wires off. It does so on every net of a cell
# that it sees change, a threshold swap too: in run T14 one swap in the slow session left two nets
# open.
set opened 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched [$net getName] $net
    incr opened
}
puts "Hold buffers: $opened more nets left without wires by global routing, to route again"
set violations 0
if {[dict size $touched]} {
    # Lift the tree builder's rules off the clock nets that keep their wires, and put them back
    # after routing. The router reads a routed net's tapered ends at its pins without the taper, so
    # that on the unchanged routed top it found 93 spacing faults between those ends and the rails,
    # and ripped the nets up. Without the rules it found none. The lifted nets keep their wires,
    # and new wires beside them keep the layer's own spacing.
    set lifted [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" &&
            ![dict exists $touched [$net getName]]} {
            dict set lifted [$net getName] [list $net [$net getNonDefaultRule]]
            $net setNonDefaultRule NULL
        }
    }
    puts "Hold buffers: rules lifted off [dict size $lifted] routed clock nets for the new routes"
    # Route again every net of a cell whose pin lost its access point (DRT-1231), and try again.
    # In run R5 the fast session stopped so on a scan input of an untouched register.
    set retries 0
    while 1 {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/5_5_route_drc_$top_corners.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {![regexp {Pin (\S+) does not have access point} $output -> pin] || [incr retries] > 5} {
            error $message
        }
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "hold buffers: no cell found for pin $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set touched [$net getName] $net
        }
        puts "Hold buffers: $pin has no access point, so the nets of [$inst getName] are routed again"
    }
    set violations [detailed_route_num_drvs]
    puts "Hold buffers: detailed routing left $violations violations"
    dict for {name entry} $lifted {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
if {![dict size $touched]} {
    if {![design_is_routed]} {
        write_db ${out}_failed.odb
        error "hold buffers: open nets after swaps in place"
    }
    write_db $out.odb
    file copy -force $::env(TOP_SPEF) $out.spef
    exit
}
if {$violations || ![design_is_routed]} {
    write_db ${out}_failed.odb
    error "hold buffers: detailed routing left $violations violations or open nets; see $reports/5_5_route_drc_$top_corners.rpt"
}

# Write the database first, since extraction drops the router's patches, then extract the new
# routes. The next sessions read them ahead of the constraints.
write_db $out.odb.new
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
file rename -force $out.odb.new $out.odb
