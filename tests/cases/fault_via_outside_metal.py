#!/usr/bin/env python3
# =============================================================================
# fault_via_outside_metal.py : deliberate test bug, a V7 cut off its M8 strap
# =============================================================================

# Puts back one cut of the grid via that the power grid script removes over
# register file 8: it ends at the top of the file's M7 strap and reaches
# 4 nm below the M8 strap, as pdngen drew it.
import klayout.db as db

GDS = "build/orfs/results/asap7/crw/base/6_final.gds"

layout = db.Layout()
layout.read(GDS)
top = layout.top_cell()
if top.name != "crw":
    raise SystemExit(f"top cell {top.name}, not crw")
cut = db.DBox(112.664, 35.756, 112.696, 35.788)
top.shapes(layout.layer(75, 0)).insert(cut)
layout.write(GDS)
print(f"V7 cut added at {cut}")
