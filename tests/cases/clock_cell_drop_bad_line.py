#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_cell_drop_bad_line.py
# Bad case: a VSS voltage that is not a number
# ----------------------------------------------------------------------------

import os
import shutil
import sys

good_dir, cell_table, out_dir = sys.argv[1:4]

# A pin far from any clock cell, so that only the parser can catch it
os.makedirs(out_dir, exist_ok=True)
shutil.copy(os.path.join(good_dir, "VDD.voltage.csv"), out_dir)
with open(os.path.join(good_dir, "VSS.voltage.csv")) as source, \
        open(os.path.join(out_dir, "VSS.voltage.csv"), "w") as target:
    target.write(source.readline())
    changed = False
    for line in source:
        fields = line.rstrip("\n").split(",")
        if not changed and fields[0].startswith("FILLER"):
            fields[5] = "-nan"
            changed = True
        target.write(",".join(fields) + "\n")

print("expect-text: unparsed line")
