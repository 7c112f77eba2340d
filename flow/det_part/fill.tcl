# det_part fill settings

# Fill cells in every flavour, since a gap takes the implant of the cells beside it. Decap cells are
# left out: their M1 stands in the way of pin access, and placed after routing it can meet the wires.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
