#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py
# Sign-off figures of two releases side by side
# ----------------------------------------------------------------------------

import argparse
import json
import sys

MODES   = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
OTHERS  = ["clock_skew_ns", "clock_latency_ns", "power_mw", "ir_drop_pct", "utilisation_pct",
           "drc_violations", "router_violations", "wire_length_um", "vias", "cells_added",
           "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"]


def figures(path):
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("compare: cannot read the figures of %s (%s)" % (path, error))


def value(table, key, path):
    if key not in table:
        sys.exit("compare: %s has no figure %s" % (path, key))
    return table[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="report.json of the earlier release")
    parser.add_argument("--after", required=True, help="report.json of the later release")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()

    before = figures(args.before)
    after = figures(args.after)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = "%s_slack_%s_%s_ns" % (kind, mode, corner)
                old = value(before, key, args.before)
                new = value(after, key, args.after)
                rows.append(["%s %s %s" % (kind, mode, corner), "%+.3f" % old, "%+.3f" % new, "%+.3f" % (new - old)])
    for key in OTHERS:
        old = before.get(key)
        new = after.get(key)
        if new is None:
            sys.exit("compare: %s has no figure %s" % (args.after, key))
        if old is None:
            rows.append([key, "-", "%g" % new, "-"])
        else:
            rows.append([key, "%g" % old, "%g" % new, "%+g" % (new - old)])

    header = ["Figure", args.names[0], args.names[1], "Change"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
