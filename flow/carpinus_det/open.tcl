# Open a top database at the slow corner, or at the corners that a stage sets in top_corners

# Read the routes' parasitics that make names, or the estimates that a stage sets in top_estimate,
# ahead of the constraints (see open_database)
source flow/scripts/procs.tcl
if {![info exists top_corners]} {
    set top_corners slow
}
set open_options {}
if {[info exists ::env(TOP_SPEF)]} {
    lappend open_options -spef $::env(TOP_SPEF)
} elseif {[info exists top_estimate]} {
    lappend open_options -estimate $top_estimate
}
open_database $::env(TOP_IN) $top_corners {*}$open_options
