# det_part hold repair settings on the routed level

# Hold margin in ps against extracted parasitics: 2 ps for the final extraction and 2 ps for flat
# timing at the top, which read the partition's worst hold path exactly as the partition alone did
set final_hold_margin 4

# Setup slack in ps that no swap may take a path below
set final_setup_floor 10

# Slew limit in ps on every pin, the kit's limit on every cell input
set final_slew_limit 320
