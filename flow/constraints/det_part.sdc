# det_part timing constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func det_off scan_shift}} {
  error "det_part.sdc: unknown mode $mode"
}

set_cmd_units -time ps -capacitance fF

# Detector clock
set clk_det_period 1111
if {$mode eq "scan_shift"} {
  set clk_det_period 10000
}
create_clock -name clk_det -period $clk_det_period [get_ports clk_det]
set_clock_uncertainty -setup 30 [get_clocks clk_det]
set_clock_uncertainty -hold 8 [get_clocks clk_det]

# Mode settings
if {$mode ne "scan_shift"} {
  # Hold test mode low outside scan test; it only selects the reset bypass for capture
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode ne "scan_shift" && [info exists ::SIGNOFF_MODE]} {
  # Hold scan enable low at sign-off; the flow leaves it free so that shift paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "det_off"} {
  # Hold the partition in reset, as the sequencer leaves it before VDD_DET falls
  set_case_analysis 0 [get_ports rst_n]
}
if {$mode eq "scan_shift"} {
  # Select every flop's scan input and open every clock gate, so that only shift paths are timed
  set_case_analysis 1 [get_ports scan_en]
  # Hold test mode high as the tester does through shift; at the top it opens the clamps
  set_case_analysis 1 [get_ports test_mode]
}

# Derates, drivers and loads
source flow/constraints/common.tcl

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_det]
set input_budget 550
set output_budget 600

# Reset from the power sequencer
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Sample stream from the fan-out, credits back to the dispatcher
set_input_delay {*}$outside -max $input_budget [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports smp_credit]
set_output_delay {*}$outside -min 0 [get_ports smp_credit]

# Weight broadcast and engine status
set_input_delay {*}$outside -max $input_budget [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# LLR stream to the collector
set_input_delay {*}$outside -max $input_budget [get_ports llr_ready]
set_input_delay {*}$outside -min 0 [get_ports llr_ready]
set_output_delay {*}$outside -max $output_budget [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {llr_valid llr_data[*]}]

# Scan and test controls
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
