# det_part hold repair settings on the routed level

# Hold margin in ps against extracted parasitics. It keeps 6 ps for flat timing at the top, where
# hold inside a partition reads 4 to 6 ps worse than alone, and 2 ps more for the final extraction.
set final_hold_margin 8

# Setup slack in ps that no swap may take a path below
set final_setup_floor 10
