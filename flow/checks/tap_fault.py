#!/usr/bin/env python3
# Bad input for the well tap check

import sys
import time

import klayout.db as db

# Remove the taps of one n-well stripe inside the partition cell, in the partition's coordinates,
# so that the stripe is left untied in every copy
source, target = sys.argv[1], sys.argv[2]
stripe_box = db.DBox(19.98, 122.175, 67.446, 122.445)
start = time.time()
layout = db.Layout()
layout.read(source)
part = layout.cell("det_part")
if part is None:
    print("TAP FAULT FAIL: the layout holds no det_part cell", flush=True)
    sys.exit(1)
well = layout.layer(1, 0)
stripe = db.Region(stripe_box.to_itype(layout.dbu))


def in_stripe(instance):
    if not instance.cell.name.startswith("TAPCELL"):
        return False
    shapes = db.Region(instance.cell.begin_shapes_rec(well)).transformed(instance.cplx_trans)
    return (shapes & stripe).count() > 0


doomed = [instance for instance in part.each_inst() if in_stripe(instance)]
for instance in doomed:
    instance.delete()
if not doomed:
    print("TAP FAULT FAIL: no tap lies on the stripe", flush=True)
    sys.exit(1)
layout.write(target)
print(f"{target}: {len(doomed)} taps removed from det_part at {stripe_box}, {time.time() - start:.0f} s", flush=True)
