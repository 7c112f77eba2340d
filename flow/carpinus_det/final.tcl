# Carpinus-DET top final database, netlist and parasitics

source $::env(TOP_SCRIPTS)/open.tcl

# Write the database, the DEF and the netlist first, since extraction drops the router's patches
set final [file rootname $::env(TOP_OUT)]
write_db $final.odb.new
write_def $final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $final.v

# Extract parasitics with the platform's rules, which serve both corners. The report sessions time
# each corner on them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
report_design_area
file rename -force $final.odb.new $final.odb
