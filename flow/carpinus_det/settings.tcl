# carpinus_det flow settings

# Outline: strips, west block and the partition row. The partition's width and height come from its
# abstract, and outline.tcl derives the die, the row's start and the bump grid from them.
set south_strip 15.5
set north_strip 14.5
set west_block 20.0
set west_gap 5.0
set east_margin 5.0
set part_gap 10.0
set part_count 8
set channel_limit 12.0

# Taps fill every row, since the channels and strips have no keep-outs
set tap_halo {}

# Pin edges by interface; the north and south groups stand in a window centred on the edge
set pin_edges {
  north {smp_* clk_det det_rst_n}
  south {llr_*}
  west {ahb_* pwr_* hclk hresetn scan_* test_mode}
}
set pin_window 100.0

# Routing: signals and clocks up to M7, M8 and M9 for supply only
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# Final stage: its input, timed by the report sessions at each corner on its parasitics
set final_input 5_5_hold_buffers
set final_timing 0

# Cells kept out of repair: those that the platform bars, scan flops, ICGs and the flop with no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Fill cells in the flavours that the top uses
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Supplies of the top's cells and of the partitions
set top_power VDD
set part_power VDD_DET
set ground VSS

# Bumps on a 50 um grid centred on the die, the net of column c and row r being
# element (c + r) mod 3 of bump_nets
set bump_pitch 50.0
set row_count 4
set bump_nets {VSS VDD VDD_DET}

# M9 straps: eleven around each bump column, nets by offset in strap pitches, and one between
# columns; the five under a bump follow the net of its row
set strap_pitch 4.0
set strap_width 1.6
set band_half 5
set pad_straps 2
set band_nets {-5 VSS -4 VDD_DET -3 VSS 3 VDD_DET 4 VSS 5 VDD_DET}
set middle_net VDD_DET
set segment_gap 1.2

# M8 straps over the partition row
set part_m8_width 2.0
set part_m8_spacing 1.0

# SLVT share of the top's cells, in percent
set slvt_share_limit 25

# Scan chains of the top's own flops, one a clock: clock port, scan input and scan output
set scan_chains {{clk_det scan_in[16] scan_out[16]} {hclk scan_in[17] scan_out[17]}}
set sync_first_stage */stage1_q*
set scan_band 5.4
