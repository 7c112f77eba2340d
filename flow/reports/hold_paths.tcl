# Hold buffers and hold paths of a routed level at the fast corner

set level $::env(HOLD_LEVEL)
set database $::env(HOLD_DB)
set parasitics $::env(HOLD_SPEF)
set mode $::env(HOLD_MODE)
set out $::env(HOLD_OUT)
file mkdir $out

# Read the fast corner, the level's database and its extracted parasitics
source flow/scripts/procs.tcl
source flow/det_part/level.tcl
read_libraries fast
foreach lib [split [expr {[info exists ::env(HOLD_MACRO_LIBS)] ? $::env(HOLD_MACRO_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $database
read_spef $parasitics
puts "hold-paths: read $database and $parasitics"

# Constrain the mode as sign-off does
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
puts "hold-paths: $level in $mode, worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

proc plain {name} {
  string map {\\ {}} $name
}

# Hold repair names its buffers holdN, inside a module's hierarchy too (u_dispatch/hold7045)
proc is_hold_buffer {inst} {
  regexp {(^|/)hold\d+$} [plain [$inst getName]]
}

# Return the input pins that a hold buffer's output reaches through further hold buffers
proc final_loads {inst} {
  set loads {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend pending $load
      } else {
        lappend loads "[plain [$load getName]]/[[$iterm getMTerm] getName] [[$load getMaster] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "[$bterm getName] port"
    }
  }
  return $loads
}

# Trace every hold buffer to its final loads and to the worst hold path through it
set block [ord::get_db_block]
set trace [open $out/hold_buffers.tsv w]
puts $trace "buffer\tdriver\tloads\tendpoint\tslack_ps"
set count 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set name [plain [$inst getName]]
  set driver_pins {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [[[$inst findITerm A] getNet] getBTerms] {
    lappend driver_pins [$bterm getName]
  }
  set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
  set endpoint -
  set slack -
  if {[llength $ends]} {
    set end_pin [get_property [lindex $ends 0] endpoint]
    set endpoint [plain [get_full_name $end_pin]]
    set slack [format %.2f [get_property [lindex $ends 0] slack]]
    set buffered($endpoint) $end_pin
  }
  puts $trace [join [list $name [join $driver_pins ,] [join [final_loads $inst] ,] $endpoint $slack] \t]
  if {[incr count] % 500 == 0} {
    puts "hold-paths: $count hold buffers traced"
  }
}
close $trace
puts "hold-paths: $count hold buffers traced to $out/hold_buffers.tsv"

# Write the worst hold path to every scan input, SRAM input, partition input and hold buffer endpoint in full
set endpoints {}
foreach name [array names buffered] {
  lappend endpoints $buffered($name)
}
foreach pin [get_pins -quiet -hierarchical */SI] {
  if {[get_nets -quiet -of_objects $pin] ne ""} {
    lappend endpoints $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend endpoints [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
puts "hold-paths: [llength $endpoints] endpoints, [array size buffered] of them behind hold buffers"
report_checks -path_delay min -to $endpoints -group_path_count 100000 -endpoint_path_count 1 \
  -format json > $out/hold_paths.json
puts "hold-paths: paths written to $out/hold_paths.json"
