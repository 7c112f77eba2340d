# Tap stage

# Read the level's settings for this stage
foreach file $::env(SETTINGS) {
  source $file
}
source flow/scripts/procs.tcl
open_database $::env(BUILD_DIR)/2_1_floorplan.odb

# Cut the rows inside the level's keep-outs, then place taps and end caps. Both levels take the L
# tap, since sign-off's well check counts as taps only the tap cells that the top itself places.
# The flavours draw the same well and tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  {*}$tap_halo

write_db $::env(BUILD_DIR)/2_2_tap.odb
