# Partition instances without parameters

# The front end writes each black box's default parameters onto its instances, which the timer's
# netlist reader cannot parse. The partitions take no override, so drop them.
setparam -unset HIDDEN t:det_part
