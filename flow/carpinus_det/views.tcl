# Carpinus-DET top clock tree arcs of a timing view

# Find each clock's earliest and latest arrival at the top's own registers, the only ones that the
# functional ports reach. write_timing_model picks the partitions' clock pins as these sinks, counting
# their own trees, but writes the arrival at the pin without them, about 300 ps short of the top's
# registers. Read the arrivals without the derates, which write_timing_model leaves out of every arc.
unset_timing_derate
set tree_arcs {}
foreach clock [all_clocks] {
    set port [get_name [lindex [get_property $clock sources] 0]]
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        error "views: no register of the top on $port"
    }
    lassign [$clock waveform] rise_edge fall_edge
    foreach rf {rise fall} edge_time [list [sta::time_sta_ui $rise_edge] [sta::time_sta_ui $fall_edge]] {
        foreach mm {min max} {
            set arrivals [lmap pin $sinks {expr {[get_property $pin arrival_${mm}_$rf] - $edge_time}}]
            dict set tree_arcs $port $mm $rf [tcl::mathfunc::$mm {*}$arrivals]
        }
    }
    puts [format "views: %s tree arcs from %d registers, min %.1f/%.1f ps, max %.1f/%.1f ps (rise/fall)" $port [llength $sinks] \
      [dict get $tree_arcs $port min rise] [dict get $tree_arcs $port min fall] \
      [dict get $tree_arcs $port max rise] [dict get $tree_arcs $port max fall]]
}

# Write those arrivals into the clock pins' clock tree arcs of the view
set stream [open $view]
set lines [split [read $stream] \n]
close $stream
set rewritten {}
set written {}
set pin ""
set kind ""
set rf ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set kind ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set kind ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> rf]} {
    } elseif {$kind ne "" && [dict exists $tree_arcs $pin] && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
        set line [format "%s%.5f%s" $head [dict get $tree_arcs $pin $kind $rf] $tail]
        dict lappend written $pin $kind/$rf
    }
    lappend rewritten $line
}
dict for {port arcs} $tree_arcs {
    if {![dict exists $written $port] || [lsort [dict get $written $port]] ne {max/fall max/rise min/fall min/rise}} {
        error "views: clock tree arcs of $port not found in the view"
    }
}
set stream [open $view w]
puts -nonewline $stream [join $rewritten \n]
close $stream
puts "views: $view"
