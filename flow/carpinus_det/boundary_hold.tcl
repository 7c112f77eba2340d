# Carpinus-DET top hold uncertainty on the partitions' boundary

# Raise the hold uncertainty at the partitions' clock pins, which clock the views' checks on their
# inputs, and at the top's registers that the partitions' outputs reach
set boundary_loads [get_fanout -from [get_pins u_part_*/* -filter "direction == output"] -endpoints_only -flat]
set boundary_clocks [get_pins u_part_*/clk_det]
foreach pin $boundary_loads {
    if {![string match u_part_* [get_full_name $pin]]} {
        lappend boundary_clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    }
}
set boundary_clocks [lsort -unique $boundary_clocks]
set_clock_uncertainty -hold $boundary_hold_uncertainty $boundary_clocks
puts "Boundary: hold uncertainty of $boundary_hold_uncertainty ps at [llength $boundary_clocks] clock pins"
