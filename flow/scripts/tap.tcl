# Tap stage

source flow/$::env(LEVEL)/settings.tcl
read_db $::env(BUILD_DIR)/2_1_floorplan.odb

# Cut the rows inside each macro keep-out, then place taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

write_db $::env(BUILD_DIR)/2_2_tap.odb
