# det_part flow settings

# Floorplan
set die_width 99.296
set die_height 164
set macro_halo_x 2.16
set macro_halo_y 1.08

# Keep-outs that the taps leave out of the rows
set tap_halo [list -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y]

# Supplies
set power_net VDD_DET
set ground_net VSS

# Routing, which stays below the top's M7
set signal_layers M2-M6
set clock_layers M4-M6

# Final stage: its input, and its timing at both corners on its own parasitics
set final_input 5_4_hold_eco
set final_timing 1

# Pin edges by interface
set pin_edges {
  north {clk_det rst_n smp_* cfg_* busy smp_credit scan_* test_mode}
  south {llr_*}
}

# SRAM columns in data-flow order, north to south: anchor, instance pattern, master and orientation.
# North entries stack from the core's north edge and south entries from its south edge. Orientations
# put every SRAM's pin edge toward the logic.
set sram_columns {
  east {{north *weight* fakeram7_64x256 R0} {south *alpha_buffer* fakeram7_128x64 R0} {south *alpha_buffer* fakeram7_128x64 R0}}
  west {{north *bm_buffer* fakeram7_128x64 MY} {north *bm_buffer* fakeram7_128x64 MY} {north *bm_buffer* fakeram7_128x64 MY} {north *bm_buffer* fakeram7_128x64 MY}}
}

# Utilization of cells and SRAMs over the core: the placed estimate and the routed target. Routing
# added 531 um2 of tree, repair and hold buffers to the placed partition of the same netlist.
set placed_utilization 50
set routed_utilization 53

# SLVT share of the cells, in percent
set slvt_share_limit 25

# Scan chains: scan input and output of each, and the strips of their serpentines.
# Sixteen strips across half the partition make steps of about 2 um between flops.
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_strips 16
set sync_first_stage *stage1_q*
