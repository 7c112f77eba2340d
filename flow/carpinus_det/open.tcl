# Open a top database at the slow corner, or at the corners that a stage sets in top_corners

if {![info exists top_corners]} {
    set top_corners slow
}
if {[llength $top_corners] > 1} {
    define_corners {*}$top_corners
}
proc corner_scope {corner} {
    return [expr {[llength $::top_corners] > 1 ? [list -corner $corner] : {}}]
}
foreach corner $top_corners {
    foreach lib $::env(TOP_[string toupper $corner]_LIBS) {
        read_liberty {*}[corner_scope $corner] $lib
    }
}
read_db $::env(TOP_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Read the routes' parasitics, or estimate them where a stage sets top_estimate, ahead of the
# constraints, as sign-off does. The SDC picks the register that its port budgets count from as it is
# read, the one nearest the mean clock arrival, and on an unannotated tree it picked another one,
# which put the fast corner's hold on the sample inputs 5.5 ps above sign-off's on the routes and
# 14 ps above the estimates after the tree.
set_wire_rc -clock -layer M5
if {[info exists ::env(TOP_SPEF)]} {
    foreach corner $top_corners {
        read_spef {*}[corner_scope $corner] $::env(TOP_SPEF)
    }
} elseif {[info exists top_estimate]} {
    estimate_parasitics -$top_estimate
}
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
