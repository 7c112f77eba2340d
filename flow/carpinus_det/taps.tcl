# Carpinus-DET top well taps

source $::env(TOP_SCRIPTS)/open.tcl

# Tap every row within the kit's distance
# The partition is tapped with the L tap, and sign-off's well check counts as taps only the tap
# cells that the top itself places, so the top uses the same one. Both draw the same well and tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
write_db $::env(TOP_OUT)
