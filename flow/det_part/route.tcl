# det_part routing settings

# Global routing capacity kept back on each signal layer. M2 and M3 carry the pin access, and
# with 0.25 everywhere they took 72% of the wire while M4 to M6 stayed nearly empty, so the
# detailed router met thousands of end-of-line and spacing conflicts there.
set layer_adjustments {M2 0.55 M3 0.45 M4 0.25 M5 0.25 M6 0.25}

# Repair at global routing, against estimates from the routes: slew and capacitance with the
# tool's own margins, then timing
set repair_design_margins {}
set repair_timing_at_global_route 1
