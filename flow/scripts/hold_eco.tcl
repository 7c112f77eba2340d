# Hold repair on the routed level

# Read the level's settings for this stage
foreach file $::env(SETTINGS) {
  source $file
}
source flow/scripts/procs.tcl

# Time the routes from the parasitics that a session of their own extracted
set corners {slow fast}
open_database $::env(BUILD_DIR)/5_3_detail_route.odb $corners -tree -spef $::env(BUILD_DIR)/5_3_detail_route.spef
puts "Before the hold repair:"
foreach corner $corners {
  report_checks -scenes $corner -path_delay min -format slack_only
}

# Swap the cells on each path to the slowest flavour while setup keeps its floor, the capturing
# register too
set paths [hold_paths $final_hold_margin 1]
lassign [swap_for_hold $paths $final_hold_margin {(L|SL)} $final_setup_floor] swaps kept
puts "Hold repair: [llength $swaps] cells swapped to a slower flavour, $kept kept, for setup or for no gain"

# Report what is left under the margin
puts "After the hold repair:"
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
set left [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $final_hold_margin]]
puts "Hold repair: $left endpoints left under the $final_hold_margin ps margin"

write_db $::env(BUILD_DIR)/5_4_hold_eco.odb
