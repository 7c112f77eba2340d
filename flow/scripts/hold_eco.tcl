# Hold repair on the routed level

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/eco.tcl
read_db $::env(BUILD_DIR)/5_3_detail_route.odb
set library_corners {slow fast}
source flow/scripts/read_libraries.tcl

# Time the routes from the parasitics that a session of their own extracted
set ::clock_tree_built 1
source flow/scripts/read_constraints.tcl
set_propagated_clock [all_clocks]
foreach corner $library_corners {
  read_spef -corner $corner $::env(BUILD_DIR)/5_3_detail_route.spef
}
puts "Before the hold repair:"
foreach corner $library_corners {
  report_checks -scenes $corner -path_delay min -format slack_only
}

# Return the slowest flavour of a cell's footprint, or nothing when it has it already
proc slower_flavour {master} {
  if {[regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

# Collect each hold path under the margin as its endpoint and the output pins along it, before
# any swap, since a change to the netlist frees the paths that the timer found
set paths {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $final_hold_margin] {
  set outputs {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
      lappend outputs $pin
    }
  }
  # The capturing register may also gain, by a smaller hold time in its slower flavour
  set endpoint [get_property $end endpoint]
  set capture [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "direction==output"]
  lappend paths [list $endpoint [concat $outputs $capture]]
}

# Swap the cells on each path to the slowest flavour, one at a time from the start of the path,
# while setup keeps its floor. The flavours share their layout outside the implant, so the routes
# and the extracted parasitics stay valid.
set swapped 0
set kept 0
foreach path $paths {
  lassign $path endpoint outputs
  foreach pin $outputs {
    if {[get_property $endpoint slack_min] >= $final_hold_margin} {
      break
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set slower [slower_flavour $master]
    if {$slower eq ""} {
      continue
    }
    set before [get_property $endpoint slack_min]
    replace_cell $cell $slower
    if {[get_property $pin slack_max] < $final_setup_floor || [get_property $endpoint slack_min] <= $before} {
      replace_cell $cell $master
      incr kept
    } else {
      incr swapped
    }
  }
}
puts "Hold repair: $swapped cells swapped to a slower flavour, $kept kept, for setup or for no gain"

# Report what is left under the margin
puts "After the hold repair:"
foreach corner $library_corners {
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
set left [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $final_hold_margin]]
puts "Hold repair: $left endpoints left under the $final_hold_margin ps margin"

write_db $::env(BUILD_DIR)/5_4_hold_eco.odb
