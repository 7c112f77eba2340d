# Carpinus-DET top clock tree settings

# Clock trees: register trees by the tree builder, in the flops' flavour, with leaf clusters small
# enough to hold every clock pin under the slew limit (ps) at the slow corner
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_slew_limit 60
set clock_ladders {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
}

# Estimate clock wires on M5
set clock_wire_layer M5

# Taps of the register trees, one a region, and the partition trunk in the north strip with
# repeaters at most trunk_step um apart
set tap_buffer BUFx24_ASAP7_75t_L
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_step 60.0

# Taps along each strip, one a window of equal width, on an equal-arm trunk in each strip,
# trunk_inset um inside the die's edge
set strip_windows 8
set trunk_inset 7.7

# Delay buffers that balance the regions and the partitions to within delay_tolerance ps, with the
# partitions' registers clocked partition_lead ps ahead of the top's. The partitions get no lead:
# every partition output pays it in hold on its path into the top's first register, while the paths
# into the partitions have hold to spare. On run R2's placement a lead of 15 ps cost 229 hold buffers
# after the tree (981 against 752), 168 of them on the partitions' outputs, and the worst hold into
# a partition at the fast corner went only from +39.9 ps to +36.2 ps without it.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 25.0
set delay_tolerance 12.0
set delay_limit 200
set partition_lead 0.0
