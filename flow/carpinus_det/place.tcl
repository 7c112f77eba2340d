# Carpinus-DET top placement and repair

source $::env(TOP_SCRIPTS)/open.tcl
source $::env(TOP_SCRIPTS)/settings.tcl

# Keep the resizer to the cells that the kit's flow allows
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

# Swap the flops for scan flops, which are wider, before anything is placed
swap_scan_flops
global_connect

# Fix the staging registers beside the partitions and pairs they serve
source $::env(TOP_SCRIPTS)/staging.tcl

# Buffer the ports
buffer_ports

# Spread the cells over the strips and the west block
global_placement -density 0.60 -timing_driven
estimate_parasitics -placement

# Stitch the top's chains by location, before repair buffers the scan nets
source $::env(TOP_SCRIPTS)/scan_chains.tcl
estimate_parasitics -placement

# Hand the staging registers back to the legalizer
# Repair resizes some of them, and a fixed cell that grows cannot be moved off its neighbour.
# Legalization moves them by a few sites at most.
foreach anchor $anchors {
    [lindex $anchor 0] setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout at the slow corner
repair_design
detailed_placement

# Repair setup before the clock tree
repair_timing -setup -setup_margin 0
detailed_placement

# Repair slew again on the long nets that setup repair leaves over the limit
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_staging legalized

# Report slack for each clock
foreach clock {clk_det hclk} {
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    puts [format "place: %s WNS %.1f ps TNS %.1f ps over %d endpoints" $clock $worst $total $count]
}
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_design_area

# Connect the supplies of the repair buffers
global_connect
write_db $::env(TOP_OUT)

# Write the scan-stitched netlist for the shift and four-state simulations
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file rootname $::env(TOP_OUT)].v
