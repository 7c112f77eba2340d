# det_part constraints for its timing views

set_cmd_units -time ps -capacitance fF

# Detector clock
create_clock -name clk_det -period 1111 [get_ports clk_det]

# Hold test mode low, as in the functional mode; it only selects the reset bypass for capture
set_case_analysis 0 [get_ports test_mode]

# Derate cells, nets and SRAMs for on-chip variation.
# Ports get no driving cell and no load: write_timing_model would count a driver into every arc,
# and the top times each pin with its own driver and load.
source flow/constraints/derates.tcl
