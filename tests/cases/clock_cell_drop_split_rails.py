#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_cell_drop_split_rails.py
# Bad case: 8 mV on each rail at one clock gate
# ----------------------------------------------------------------------------

import csv
import math
import os
import sys

good_dir, cell_table, out_dir = sys.argv[1:4]

# Each rail stays under the bar alone, and only their sum is over it.
with open(cell_table, newline="") as handle:
    cells = list(csv.DictReader(handle, delimiter="\t"))
gate = min((cell for cell in cells if cell["kind"] == "gate"), key=lambda cell: float(cell["sum_mv"]))
x, y = float(gate["x_um"]), float(gate["y_um"])

os.makedirs(out_dir, exist_ok=True)
for net, shift in (("VDD", -0.008), ("VSS", 0.008)):
    with open(os.path.join(good_dir, f"{net}.voltage.csv")) as source, \
            open(os.path.join(out_dir, f"{net}.voltage.csv"), "w") as target:
        target.write(source.readline())
        for line in source:
            fields = line.rstrip("\n").split(",")
            if math.hypot(float(fields[3]) - x, float(fields[4]) - y) < 20.0:
                fields[5] = f"{float(fields[5]) + shift:.6f}"
            target.write(",".join(fields) + "\n")

print(f"expect-cell: {gate['instance']}")
