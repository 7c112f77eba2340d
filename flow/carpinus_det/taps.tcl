# Carpinus-DET top well taps

source $::env(TOP_SCRIPTS)/open.tcl

# Tap every row within the kit's distance
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
write_db $::env(TOP_OUT)
