# Timing environment of the partition's ports

# Derate cells, nets and SRAMs for on-chip variation
source flow/constraints/derates.tcl

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
