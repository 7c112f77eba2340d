# det_part placement settings

# Placement: cells and SRAMs at about 48% of the core, so 0.60 leaves the placer room to spread
set place_density 0.60

# Cells kept out of repair: those that the platform bars, ICGs and the flop with no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}
