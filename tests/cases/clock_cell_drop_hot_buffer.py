#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_cell_drop_hot_buffer.py
# Bad case: 30 mV more VDD drop at one clock buffer
# ----------------------------------------------------------------------------

import csv
import math
import os
import shutil
import sys

good_dir, cell_table, out_dir = sys.argv[1:4]

# The buffer with the least drop, so that only the change can fail it
with open(cell_table, newline="") as handle:
    cells = list(csv.DictReader(handle, delimiter="\t"))
buffer = min((cell for cell in cells if cell["kind"] == "buffer"), key=lambda cell: float(cell["sum_mv"]))
x, y = float(buffer["x_um"]), float(buffer["y_um"])

os.makedirs(out_dir, exist_ok=True)
shutil.copy(os.path.join(good_dir, "VSS.voltage.csv"), out_dir)
with open(os.path.join(good_dir, "VDD.voltage.csv")) as source, \
        open(os.path.join(out_dir, "VDD.voltage.csv"), "w") as target:
    target.write(source.readline())
    for line in source:
        fields = line.rstrip("\n").split(",")
        if math.hypot(float(fields[3]) - x, float(fields[4]) - y) < 20.0:
            fields[5] = f"{float(fields[5]) - 0.030:.6f}"
        target.write(",".join(fields) + "\n")

print(f"expect-cell: {buffer['instance']}")
