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

# Swap the driver of every net that reaches a pin over the slew limit to a faster flavour, which keeps
# its footprint and its wires, and take the swap back where hold falls under its margin. Routing can
# leave a weak driver a few ps over the limit that the repair on the global routes saw under it.
set_max_transition $final_slew_limit [current_design]
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin slew_max] > $final_slew_limit} {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] 1
    }
  }
}
puts "Slew repair: [dict size $drivers] drivers of pins over the $final_slew_limit ps limit"
set slew_swaps 0
foreach driver [dict keys $drivers] {
  set cell [get_cells -of_objects [get_pins $driver]]
  set master [get_property $cell ref_name]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[regsub "$from\$" $master $to faster]} {
      replace_cell $cell $faster
      if {[get_property [get_pins $driver] slack_min] < $final_hold_margin} {
        replace_cell $cell $master
      } else {
        puts "Slew repair: [get_full_name $cell] $master to $faster"
        incr slew_swaps
      }
      break
    }
  }
}
puts "Slew repair: $slew_swaps drivers swapped, [sta::max_slew_violation_count] pins left over the limit"

# Report what is left under the margin
puts "After the hold repair:"
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
set left [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $final_hold_margin]]
puts "Hold repair: $left endpoints left under the $final_hold_margin ps margin"

write_db $::env(BUILD_DIR)/5_4_hold_eco.odb
