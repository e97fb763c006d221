#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_cell_drop_lost_pin.py
# Bad case: no VDD entry for one SPI clock buffer
# ----------------------------------------------------------------------------

import csv
import os
import shutil
import sys

good_dir, cell_table, out_dir = sys.argv[1:4]

with open(cell_table, newline="") as handle:
    cells = list(csv.DictReader(handle, delimiter="\t"))
buffer = next(cell for cell in cells if cell["clock"] == "spi_sck")

os.makedirs(out_dir, exist_ok=True)
shutil.copy(os.path.join(good_dir, "VSS.voltage.csv"), out_dir)
with open(os.path.join(good_dir, "VDD.voltage.csv")) as source, \
        open(os.path.join(out_dir, "VDD.voltage.csv"), "w") as target:
    for line in source:
        if not line.startswith(buffer["instance"] + ","):
            target.write(line)

print(f"expect-text: no entry for {buffer['instance']}/VDD")
