# Procedures of the own checks that time both levels in sta: flat timing and the hand-off read-back.
# A caller opens the file "results" and sets "tag" as globals before it calls result.

# Record one figure for the driver
proc result {name args} {
  global results tag
  puts $results "$name [join $args { }]"
  flush $results
  puts "$tag $name [join $args { }]"
}

# Read the kit's views of a corner, kit first so that times stay in ps. The sequential views come from
# seq_folder, the driver's copies, whose clock gates pass the clock while scan_en holds them open.
proc read_kit_views {corner seq_folder} {
  suppress_msg 1212
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set folder $::env(PLATFORM_DIR)/lib/NLDM
      if {$group eq "SEQ"} {
        set folder $seq_folder
      }
      read_liberty [glob $folder/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
}

# Read the SRAMs' typical views, the only ones the kit has, and return the SRAM masters
proc read_sram_views {} {
  set srams {fakeram7_128x64 fakeram7_64x256}
  foreach sram $srams {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
  }
  return $srams
}

# List the linked cells without a timing view as "name (master)", apart from the physical cells
# (taps, fill and decap), which have none
proc black_box_list {} {
  set black_boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend black_boxes "[get_full_name $cell] ($master)"
    }
  }
  return $black_boxes
}

# Find a pin, or the pin of a top port, by name; "" where there is none
proc pin_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "NULL"} {
    set pin ""
  }
  return $pin
}

# Sort the endpoints that check_setup calls unconstrained into a dict: a constant pin is idle, and an
# endpoint that a set_max_delay from an input without input delay bounds (the synchronizers and scan
# inputs) is bounded, as at sign-off; the rest are unconstrained.
proc sort_unconstrained {} {
  set unconstrained {}
  set idle 0
  set bounded 0
  foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $finding 1 end] {
      set pin [pin_of $name]
      if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr idle
        continue
      }
      set timed 0
      if {$pin ne ""} {
        foreach end [find_timing_paths -to $pin -path_delay max] {
          if {![$end is_unconstrained]} {
            set timed 1
          }
        }
      }
      if {$timed} {
        incr bounded
      } else {
        lappend unconstrained $name
      }
    }
  }
  return [dict create unconstrained $unconstrained bounded $bounded idle $idle]
}

# List check_setup's other faults as "kind:count": unclocked or doubly clocked registers, loops, and
# stray generated clocks
proc setup_fault_list {} {
  set faults {}
  foreach finding [sta::check_timing_cmd 0 0 1 1 0 1 1] {
    lappend faults "[lindex $finding 0]:[llength [lrange $finding 1 end]]"
  }
  return $faults
}

# Convert a slack to ps, or to "none" where no path is constrained
proc slack_ps {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# Parasitic annotation report

# Count the leaf pins on the net of a pin, across the hierarchy, that load it or drive it
proc leaf_pins {pin kind} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || $other eq $pin} {
      continue
    }
    if {($kind eq "load" && [$other is_load]) || ($kind eq "driver" && [$other is_driver])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

# Sort the text of report_parasitic_annotation -report_unannotated. The result is a dict of the
# unannotated drivers with loads, those without a load, the partly annotated drivers paired with
# the loads that they reach through no wire, and the lines not understood. counts_agree is 1 only
# when both count lines are there and each gives the number of drivers listed below it.
proc sort_annotation {text} {
  set section ""
  set found [dict create]
  set listed [dict create whole 0 partial 0]
  set unannotated {}
  set loadless {}
  set partial {}
  set unparsed {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section whole
      dict set found whole $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set found partial $count
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      dict incr listed whole
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL}} {
        lappend unparsed "$name (no such pin)"
      } elseif {[leaf_pins $pin load] == 0} {
        lappend loadless $name
      } else {
        lappend unannotated $name
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      dict incr listed partial
      lappend partial $name {}
    } elseif {$section eq "partial" && [llength $partial] && [regexp {^  (\S+)$} $line -> name]} {
      lset partial end [linsert [lindex $partial end] end $name]
    } elseif {[string trim $line] ne ""} {
      lappend unparsed $line
    }
  }

  # Compare each count line with its list
  set counts_agree 1
  foreach section {whole partial} {
    if {![dict exists $found $section] || [dict get $found $section] != [dict get $listed $section]} {
      set counts_agree 0
    }
  }
  return [dict create unannotated $unannotated loadless $loadless partial $partial unparsed $unparsed \
    counts_agree $counts_agree]
}
