# Carpinus-DET top constraints

# Pick the mode: sign-off names it, and the flow times func with the test ports left free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func det_off scan_shift}} {
    error "carpinus_det.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "scan_shift"}]

# Clocks
set det_period [expr {$shift ? 10000 : 1111}]
set bus_period [expr {$shift ? 10000 : 2000}]
create_clock -name clk_det -period $det_period [get_ports clk_det]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk_det]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_det hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate masters that have only a typical view by 10% each way
set typical_only {}
if {[info exists ::env(DET_TYPICAL_ONLY)]} {
    set typical_only $::env(DET_TYPICAL_ONLY)
}
foreach master $typical_only {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# Hold the test ports for the mode
if {$mode in {func det_off}} {
    # Functional modes run with scan shift and test mode off.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$shift} {
    # Shift holds scan_en and test_mode high for the whole test.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Isolate the partitions in det_off
if {$mode eq "det_off"} {
    # Select the clamps by instance path and by any AND2 drive, since slew repair resizes some of
    # them. The path test serves the synthesized netlist, which keeps det_clamp, and the flat ones.
    set clamps {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ AND2x*" *] {
        if {[string match *u_clamp_* [get_full_name $cell]]} {
            lappend clamps $cell
        }
    }
    if {[llength $clamps] != 552} {
        error "carpinus_det.sdc: [llength $clamps] clamp gates found, 552 expected"
    }
    # The sequencer holds isolation on while VDD_DET is down, so every clamp gate's open input is 0.
    set_case_analysis 0 [get_pins -of_objects $clamps -filter "lib_pin_name == B"]
}

# Slew limit on every pin, the partitions' pins among them: the partitions' timing views carry no
# limit of their own, so without it nothing bounds the slew that the top delivers into a partition.
# The value is the kit's limit on every cell's input.
set_max_transition 320 [current_design]

# Drivers and loads
set inputs [get_ports -filter "direction == input"]
set outputs [get_ports -filter "direction == output"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 5 $outputs

# Sample stream
# The external delays hold in every mode. In scan shift both clocks run at 10 ns, so the same
# delays leave the streams and the bus ample time there.
source /opt/signoff/sdc.tcl
set det_outside [at_mean_arrival clk_det]
set bus_outside [at_mean_arrival hclk]
set sample_in [get_ports {smp_valid smp_data[*]}]
set sample_out [get_ports smp_ready]
set_input_delay {*}$det_outside -max 500 $sample_in
set_input_delay {*}$det_outside -min 0 $sample_in
set_output_delay {*}$det_outside -max 500 $sample_out
set_output_delay {*}$det_outside -min 0 $sample_out

# LLR stream
set llr_in [get_ports llr_ready]
set llr_out [get_ports {llr_valid llr_data[*]}]
set_input_delay {*}$det_outside -max 445 $llr_in
set_input_delay {*}$det_outside -min 0 $llr_in
set_output_delay {*}$det_outside -max 445 $llr_out
set_output_delay {*}$det_outside -min 0 $llr_out

# AHB-Lite
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$bus_outside -max 1000 $ahb_in
set_input_delay {*}$bus_outside -min 0 $ahb_in
set_output_delay {*}$bus_outside -max 1000 $ahb_out
set_output_delay {*}$bus_outside -min 0 $ahb_out

# Power controller
# pwr_ack and pwr_good change at any time and reach only their synchronizers on clk_det, so each is
# bounded to one clk_det period and never checked for hold.
set handshake_in [get_ports {pwr_ack pwr_good}]
set_max_delay -ignore_clock_latency -from $handshake_in -to [get_clocks clk_det] $det_period
set_false_path -hold -from $handshake_in
# The controller samples pwr_req with its own clock, so the output is bounded to one clk_det period.
set_max_delay -ignore_clock_latency -to [get_ports pwr_req] $det_period

# Resets
# det_rst_n and hresetn are asserted and released at any time and pass a synchronizer in their own
# domain, so each is bounded to one period of that domain and never checked for hold.
set_max_delay -ignore_clock_latency -from [get_ports det_rst_n] -to [get_clocks clk_det] $det_period
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks hclk] $bus_period
set_false_path -hold -from [get_ports {det_rst_n hresetn}]

# Scan ports
# Chains 0 to 16 shift on clk_det, and chain 17, which holds the top's hclk flip-flops, on hclk
set scan_det_in {}
set scan_det_out {}
for {set chain 0} {$chain <= 16} {incr chain} {
    lappend scan_det_in "scan_in\[$chain\]"
    lappend scan_det_out "scan_out\[$chain\]"
}
set scan_det_in [get_ports $scan_det_in]
set scan_det_out [get_ports $scan_det_out]
set scan_bus_in [get_ports {scan_in[17]}]
set scan_bus_out [get_ports {scan_out[17]}]

# Time shift against the tester's budget, in the flow too so that it repairs hold on these paths
set scan_budget 5000
if {$mode in {flow scan_shift}} {
    set_input_delay {*}$det_outside -max $scan_budget $scan_det_in
    set_input_delay {*}$det_outside -min 0 $scan_det_in
    set_output_delay {*}$det_outside -max $scan_budget $scan_det_out
    set_output_delay {*}$det_outside -min 0 $scan_det_out
    set_input_delay {*}$bus_outside -max $scan_budget $scan_bus_in
    set_input_delay {*}$bus_outside -min 0 $scan_bus_in
    set_output_delay {*}$bus_outside -max $scan_budget $scan_bus_out
    set_output_delay {*}$bus_outside -min 0 $scan_bus_out
}

# Bound the scan ports outside shift
if {!$shift} {
    set scan_ports [get_ports {scan_in[*]}]
    if {$mode eq "flow"} {
        set scan_ports [concat $scan_ports [get_ports {scan_en test_mode}]]
    }
    # The chains shift only at the 10 ns period, so every path from or to a scan port is bounded to
    # one shift period where the clocks run at speed. In func and det_off scan_en holds every scan
    # multiplexer on its data input, and scan data reaches only the unselected scan inputs of the
    # chains' first flip-flops. In the flow the bound takes the place of the functional period on
    # the setup side, while hold keeps the shift budget, and scan_en and test_mode, which change
    # only between tests and have no budget, are bounded in the same way.
    set_max_delay -ignore_clock_latency -from $scan_ports 10000
    set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 10000
}

# Crossings between clk_det and hclk
set crossing_bound [expr {min($det_period, $bus_period)}]
# Commands and weight words cross from hclk held stable behind a synchronized request, and status
# bits and acknowledges cross back through one synchronizer each. Bounding every crossing path to
# the shorter period keeps held data settled before its request is seen; hold has no meaning here.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_det] $crossing_bound
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_det]
set_max_delay -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks hclk] $crossing_bound
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks hclk]
