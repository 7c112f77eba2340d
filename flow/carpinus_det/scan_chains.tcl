# Top scan chains by clock domain

source $::env(TOP_SCRIPTS)/scan_trace.tcl

proc centre_um {object} {
    set box [$object getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order flops in horizontal bands, from the top down or the bottom up, alternating east and west
proc band_order {flops downward} {
    global scan_band
    if {![llength $flops]} {
        return {}
    }
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $scan_band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set order {}
    set direction -increasing
    foreach key $keys {
        lappend order {*}[lsort -real $direction -index 1 [dict get $bands $key]]
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

# Sort the scan flops by the clock port that reaches them
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan: no clock port reaches [$inst getName]"
    }
    dict lappend domains $port [list [$inst getName] {*}[centre_um $inst]]
}

# Order each chain. The clk_det flops run from the west block's north half east along the north
# strip, back west along the south strip, and through the west block's south half, so the chain
# starts and ends beside its pins on the west edge. The hclk flops stand in the west block alone.
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set row_west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
        set row_west [expr {$row_west eq "" ? $x : min($row_west, $x)}]
    }
}
set orders {}
foreach chain $scan_chains {
    lassign $chain clock input output
    if {![dict exists $domains $clock]} {
        error "scan: no flops on $clock"
    }
    set west_north {}
    set west_south {}
    set north {}
    set south {}
    foreach flop [dict get $domains $clock] {
        lassign $flop name x y
        if {$x < $row_west} {
            if {$y >= $middle} {
                lappend west_north $flop
            } else {
                lappend west_south $flop
            }
        } elseif {$y >= $middle} {
            lappend north $flop
        } else {
            lappend south $flop
        }
    }
    set order [concat [band_order $west_north 0] [lsort -real -increasing -index 1 $north] \
        [lsort -real -decreasing -index 1 $south] [band_order $west_south 1]]

    # Move the last flop that is no synchronizer first stage to the end of the chain
    # Swapping the last two flops instead never ends where both are first stages.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [string match $sync_first_stage [lindex $order $last 0]]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan: every $clock flop is a synchronizer first stage"
    }
    if {$last < [llength $order] - 1} {
        puts "scan: [lindex $order $last 0] moved to the end of the $clock chain, past [expr {[llength $order] - 1 - $last}] synchronizer first stages"
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    lappend orders $order
}

# Put a buffer between a port and its logic, beside the port's pin
set scan_port_buffer BUFx2_ASAP7_75t_R
proc port_buffer {term} {
    global block
    set net [$term getNet]
    set name [string map {[ _ ] {}} [$term getName]]
    set inner [odb::dbNet_create $block ${name}_buffered]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] ${name}_port_buffer]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$term getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# Stitch each chain from its scan input to its scan output
foreach order $orders chain $scan_chains {
    lassign $chain clock input output
    set input_term [$block findBTerm $input]
    set net [stitch_chain $input $order]

    # Replace the RTL's tie cell on the scan output by the last flop
    set output_term [$block findBTerm $output]
    set old_net [$output_term getNet]
    foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $output_term disconnect
    odb::dbNet_destroy $old_net
    $net rename $output
    $output_term connect $net
    puts "scan: $input to $output through [llength $order] $clock flops"

    # Buffer both ports, which buffer_ports left alone while the RTL had them unused or tied
    foreach term [list $input_term $output_term] {
        port_buffer $term
    }
}

# Write the chain order for the shift simulation, in the partition's format.
# SDFHx cells have only QN, so each flop inverts.
set chains {}
set indices {}
foreach chain $scan_chains {
    lassign $chain clock input output
    regexp {\[(\d+)\]} $input -> index
    lappend chains [list $input $output]
    lappend indices $index
}
write_chain_file $::env(TOP_CHAINS) $chains $orders $indices

# Report each chain's length and wire estimate
foreach order $orders chain $scan_chains {
    set wire 0.0
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
        set wire [expr {$wire + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    }
    puts [format "scan: %s, %d flops, ends on %s, about %.0f um of wire" [lindex $chain 1] [llength $order] [lindex $order end 0] $wire]
}
global_connect
