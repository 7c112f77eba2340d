# Open a top database at the slow corner, or at both corners where a stage sets top_corners

if {![info exists top_corners]} {
    set top_corners slow
}
if {[llength $top_corners] > 1} {
    define_corners {*}$top_corners
}
foreach corner $top_corners {
    set scope [expr {[llength $top_corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib $::env(TOP_[string toupper $corner]_LIBS) {
        read_liberty {*}$scope $lib
    }
}
read_db $::env(TOP_IN)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
