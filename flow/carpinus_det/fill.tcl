# Carpinus-DET top fill

source $::env(TOP_SCRIPTS)/open.tcl

# Fill every gap in the rows before detailed routing, so that the router sees the fill cells
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
write_db $::env(TOP_OUT)
