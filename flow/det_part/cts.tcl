# det_part clock tree settings

# Tree buffers in the flops' flavour
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Buffer at the clock port, and the sizes that a driver over the slew limit climbs through
set clock_port_buffer BUFx12_ASAP7_75t_L
set clock_ladders {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
}

# Estimate clock wires on M5, whose resistance is a third of the platform's clock default
set clock_wire_layer M5

# Leaf clusters, small enough that every register pin stays under the slew limit at the slow corner
set clock_cluster_size 20
set clock_cluster_diameter 30

# Slew limit on clock pins in ps, held at the slow corner although sign-off reads it at typical
set clock_slew_limit 60

# SRAM clock pin, kept off the tree while it is built, and the buffer that drives it afterwards
set sram_clock_pin clk
set sram_clock_buffer BUFx12_ASAP7_75t_L

# Lead of each SRAM's clock over the registers that drive it, in ps at the slow corner. About 40 ps
# at the fast corner covers the SRAM's 50 ps hold time against a register's clock-to-output.
set sram_clock_lead 60

# Stitch the scan chains again after the tree, leaf net by leaf net
set scan_chains_by_leaf 1

# Hold-delay cells of the kit, which the platform's bar on *xp* cells keeps from every other repair.
# Only the RVT flavour is freed, so that hold repair adds no SLVT cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Setup slack in ps that a hold-delay cell must leave. One adds about 100 ps at SS against 40 ps at FF,
# and in run P6 one on llr_ready set the partition's worst setup at sign-off, +45.7 ps, where the
# placement's estimates had read +115.6 ps. Where a cell would take setup under this, the buffers of the
# second pass repair the hold instead.
set hold_cell_setup_margin 150

# Repair margins in ps after the tree. The hold margin covers the 7 ps that the worst hold path
# lost from global to detailed routing. The hold repair on the routed level keeps the margin for
# flat timing at the top.
set setup_margin 10
set hold_margin 7
