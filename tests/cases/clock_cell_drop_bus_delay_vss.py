#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_cell_drop_bus_delay_vss.py
# Bad case: 20 mV VSS rise at one bus clock balancing cell
# ----------------------------------------------------------------------------

import csv
import math
import os
import shutil
import sys

good_dir, cell_table, out_dir = sys.argv[1:4]

with open(cell_table, newline="") as handle:
    cells = list(csv.DictReader(handle, delimiter="\t"))
# The balancing cells of the bus clock are delay cells, or buffers alone
# where a leaf needed little delay (run 23 has only the buffers).
balancing = [cell for cell in cells if cell["clock"] == "bus_clk"
             and (cell["kind"] == "delay" or cell["instance"].startswith("clock_delay_"))]
delay = min(balancing, key=lambda cell: float(cell["sum_mv"]))
x, y = float(delay["x_um"]), float(delay["y_um"])

os.makedirs(out_dir, exist_ok=True)
shutil.copy(os.path.join(good_dir, "VDD.voltage.csv"), out_dir)
with open(os.path.join(good_dir, "VSS.voltage.csv")) as source, \
        open(os.path.join(out_dir, "VSS.voltage.csv"), "w") as target:
    target.write(source.readline())
    for line in source:
        fields = line.rstrip("\n").split(",")
        if math.hypot(float(fields[3]) - x, float(fields[4]) - y) < 20.0:
            fields[5] = f"{float(fields[5]) + 0.020:.6f}"
        target.write(",".join(fields) + "\n")

print(f"expect-cell: {delay['instance']}")
