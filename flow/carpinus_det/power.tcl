# Carpinus-DET top power grid

source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/settings.tcl

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_DET -inst_pattern .* -pin_pattern {^VDD_DET$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DET

# Rails and M5 feeders of the always-on cells, with M8 straps over the strips and the west block
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}

# Give each bump column a band of M9 straps, with its own net on the centre strap and every second one.
# The others carry VSS, or VDD_DET in the VSS bands; over the west block they carry VDD, which joins
# the block's M8 VDD straps to those of both strips.
set strap_pitch 4.0
set band_half 5
for {set column 0} {$column < $column_count} {incr column} {
    set column_net [lindex $column_nets [expr {$column % 3}]]
    set other_net [dict get {VSS VDD_DET VDD VSS VDD_DET VSS} $column_net]
    if {$column == 0} {
        set other_net VDD
    }
    for {set j -$band_half} {$j <= $band_half} {incr j} {
        set net [expr {$j % 2 ? $other_net : $column_net}]
        set centre [expr {$first_column + $column * $bump_pitch + $strap_pitch * $j}]
        add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -number_of_straps 1 -offset $centre -nets $net
    }
}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the partitions' M6 pins with M7 straps under M8 straps of VDD_DET and VSS
# The stubs stand in VDD_DET and VSS pairs, with one VDD_DET stub over the middle of the partition:
# the IR analysis draws a partition's current at the middle of each of its M6 supply pins.
define_pdn_grid -macro -name partition -cells det_part -halo {5.5 0 5.5 0} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset 8.8 -nets {VDD_DET VSS}
add_pdn_stripe -grid partition -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 -nets {VDD_DET VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# Join the partition straps across the channels
# pdngen ends each partition's M8 straps at their last via, which would leave the partitions' VDD_DET
# apart. Extend each strap across the channel to its neighbour's.
set m8 [[ord::get_db_tech] findLayer M8]
set bridges 0
foreach net_name {VDD_DET VSS} {
    set spans [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8} continue
            dict lappend spans "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax] $swire]
        }
    }
    dict for {span pieces} $spans {
        lassign $span low high
        set pieces [lsort -integer -index 0 $pieces]
        foreach left [lrange $pieces 0 end-1] right [lrange $pieces 1 end] {
            set from [lindex $left 1]
            set to [lindex $right 0]
            if {$to > $from && $to - $from <= 30 * $dbu} {
                odb::dbSBox_create [lindex $left 2] $m8 $from $low $to $high STRIPE
                incr bridges
            }
        }
    }
}
puts "power: $bridges M8 bridges across the channels"

# Restore bump straps that fall in a channel
# The partition grid's halo keeps the core grid out of the channels, M9 included, so a bump column
# over a channel loses its centre strap. Draw it over the partition row and join it to the bridges.
set m9 [[ord::get_db_tech] findLayer M9]
set m8_m9_via ""
foreach via [$block getVias] {
    if {[string match via8_9_1600_1600_* [$via getName]]} {
        set m8_m9_via $via
    }
}
set row_low ""
set row_high ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "det_part"} {
        set row_low [expr {$row_low eq "" ? [[$inst getBBox] yMin] : min($row_low, [[$inst getBBox] yMin])}]
        set row_high [expr {$row_high eq "" ? [[$inst getBBox] yMax] : max($row_high, [[$inst getBBox] yMax])}]
    }
}
for {set column 0} {$column < $column_count} {incr column} {
    set net_name [lindex $column_nets [expr {$column % 3}]]
    set x [expr {round(($first_column + $column * $bump_pitch) * $dbu)}]
    set net [$block findNet $net_name]
    set found 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box xMin] <= $x && [$box xMax] >= $x} {
                set found 1
            }
        }
    }
    if {$found} continue
    set half [expr {round(0.8 * $dbu)}]
    set crossings {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box xMin] <= $x - $half && [$box xMax] >= $x + $half} {
                lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $m9 [expr {$x - $half}] $row_low [expr {$x + $half}] $row_high STRIPE
    foreach y $crossings {
        odb::dbSBox_create $swire $m8_m9_via $x $y STRIPE
    }
    set vias [llength $crossings]
    puts "power: drew the $net_name strap of bump column $column over its channel, with $vias vias"
}

# Check that each supply is in one piece
foreach net {VDD VDD_DET VSS} {
    if {![check_power_grid -net $net -dont_require_terminals]} {
        error "power: $net is not in one piece"
    }
}

# Collect each net's M9 straps once
set m9_straps [dict create]
foreach net_name $column_nets {
    dict set m9_straps $net_name {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                dict lappend m9_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Find the M9 strap of a net under a point
proc strap_under {net_name x y} {
    global m9_straps dbu
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach strap [dict get $m9_straps $net_name] {
        lassign $strap x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            return 1
        }
    }
    return 0
}

# Write the bump centres and the feed points under each 16 um bump
set centres [open $::env(TOP_BUMPS) w]
puts $centres "net\tcolumn\trow\tx_um\ty_um"
set feeds [dict create]
for {set column 0} {$column < $column_count} {incr column} {
    set net [lindex $column_nets [expr {$column % 3}]]
    set x [expr {$first_column + $column * $bump_pitch}]
    for {set row 0} {$row < $row_count} {incr row} {
        set y [expr {$first_row + $row * $bump_pitch}]
        if {![strap_under $net $x $y]} {
            error "power: bump of $net at ($x, $y) is on no strap of its net"
        }
        puts $centres "$net\t$column\t$row\t$x\t$y"
        foreach dx [list 0.0 [expr {-2 * $strap_pitch + 0.4}] [expr {2 * $strap_pitch - 0.4}]] {
            foreach dy {-6.0 0.0 6.0} {
                if {[strap_under $net [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    dict lappend feeds $net [format {["M9", %.1f, %.1f]} [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
}
close $centres
set sources [open $::env(TOP_SOURCES) w]
puts $sources "\[power.sources\]"
dict for {net points} $feeds {
    puts $sources "$net = \[[join $points {, }]\]"
    puts "power: [llength $points] feed points on $net"
}
close $sources
puts "power: [expr {$column_count * $row_count}] bumps in $::env(TOP_BUMPS)"
write_db $::env(TOP_OUT)
