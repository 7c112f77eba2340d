# det_part placement settings

# Target density: the cells fill about 38% of the rows outside the SRAMs, so 0.60 packs them
# toward their SRAMs and pins while leaving room for the tree and hold buffers
set place_density 0.60

# Cells kept out of repair: those that the platform bars, ICGs and the flop with no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}
