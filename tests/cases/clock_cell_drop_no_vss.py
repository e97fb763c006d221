#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_cell_drop_no_vss.py
# Bad case: an ir folder without the VSS voltages
# ----------------------------------------------------------------------------

import os
import shutil
import sys

good_dir, cell_table, out_dir = sys.argv[1:4]

os.makedirs(out_dir, exist_ok=True)
shutil.copy(os.path.join(good_dir, "VDD.voltage.csv"), out_dir)

print("expect-text: no voltage file")
