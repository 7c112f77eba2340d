# Open a top database at the slow corner

foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(TOP_IN)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
