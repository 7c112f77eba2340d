# Carpinus-DET power intent
upf_version 2.1

# Supplies
create_supply_port VDD
create_supply_port VDD_DET
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_DET
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_DET -ports VDD_DET
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_DET -function {power VDD_DET} -function {ground VSS}

# Always-on top and the switched partitions
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_DET -supply {primary SS_DET} -elements {
  u_part_0 u_part_1 u_part_2 u_part_3 u_part_4 u_part_5 u_part_6 u_part_7
}

# VDD_DET is switched by the package regulator, not on chip, so the domain has no switch.
# Both supplies run at the kit's nominal 0.70 V (its typical views). The slow and fast views at
# 0.63 V and 0.77 V are timing corners, not states of the supplies.
add_power_state SS_AON -state {ON -supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_DET -state {ON -supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_DET -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

create_power_state_group PST_DET
add_power_state -group PST_DET -state {RUN -logic_expr {SS_AON == ON && SS_DET == ON}}
add_power_state -group PST_DET -state {DETECTOR_OFF -logic_expr {SS_AON == ON && SS_DET == OFF}}

# Clamp each partition's outputs to 0 in the parent, on VDD, with the partition's own enable bit.
# The clamps are the AND2 cells that det_clamp instantiates, so the strategies map them instead of inserting new ones.
# Slew repair may size a clamp that drives a long net (the scan outputs run to the west block), so every
# drive of the AND2 in the top's two Vt flavours is a clamp cell.
set_isolation ISO_DET_0 -domain PD_DET -elements {u_part_0} -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal {clamp_enable[0]} -isolation_sense high -location parent
set_isolation ISO_DET_1 -domain PD_DET -elements {u_part_1} -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal {clamp_enable[1]} -isolation_sense high -location parent
set_isolation ISO_DET_2 -domain PD_DET -elements {u_part_2} -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal {clamp_enable[2]} -isolation_sense high -location parent
set_isolation ISO_DET_3 -domain PD_DET -elements {u_part_3} -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal {clamp_enable[3]} -isolation_sense high -location parent
set_isolation ISO_DET_4 -domain PD_DET -elements {u_part_4} -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal {clamp_enable[4]} -isolation_sense high -location parent
set_isolation ISO_DET_5 -domain PD_DET -elements {u_part_5} -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal {clamp_enable[5]} -isolation_sense high -location parent
set_isolation ISO_DET_6 -domain PD_DET -elements {u_part_6} -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal {clamp_enable[6]} -isolation_sense high -location parent
set_isolation ISO_DET_7 -domain PD_DET -elements {u_part_7} -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal {clamp_enable[7]} -isolation_sense high -location parent
use_interface_cell ISO_DET_CELLS -domain PD_DET \
  -strategy {ISO_DET_0 ISO_DET_1 ISO_DET_2 ISO_DET_3 ISO_DET_4 ISO_DET_5 ISO_DET_6 ISO_DET_7} \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L}

# The partitions' inputs come from always-on logic at the same voltage, so no level shifters are needed
set_level_shifter NO_SHIFT_DET -domain PD_DET -applies_to both -rule both -no_shift
