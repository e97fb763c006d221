#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_where.py
# Where the top cell's DRC markers lie: inside an SRAM macro or not, and how
# far from the die edge
# ----------------------------------------------------------------------------
"""Reads a GDS and a KLayout report database. For each rule it counts the
markers held by the top cell that lie wholly inside the outline of an SRAM
macro instance (cells named RM_IHPSG13_1P_*) and those that do not, and
gives the largest distance of a marker from the nearest die edge. A marker
with no shape is counted apart, and the script then exits with 1."""

import argparse
import collections
import sys

import klayout.db as db
import klayout.rdb as rdb


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_edge_pair():
            pair = value.edge_pair()
            for point in (pair.first.p1, pair.first.p2, pair.second.p1, pair.second.p2):
                box += point
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
    return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("report")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    macros = [inst.dbbox() for inst in top.each_inst()
              if inst.cell.name.startswith("RM_IHPSG13_1P_")]
    database = rdb.ReportDatabase("")
    database.load(args.report)
    rules = {category.rdb_id(): category.name() for category in database.each_category()}
    cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}

    places = collections.Counter()
    farthest = collections.defaultdict(float)
    shapeless = 0
    for item in database.each_item():
        if cells.get(item.cell_id()) != top.name:
            continue
        rule = rules.get(item.category_id(), "?")
        box = marker_box(item)
        if box.empty():
            places[(rule, "no shape")] += 1
            shapeless += 1
            continue
        inside = any(macro.contains(box.p1) and macro.contains(box.p2) for macro in macros)
        places[(rule, "inside an SRAM macro" if inside else "outside the SRAM macros")] += 1
        edge = min(box.left - die.left, die.right - box.right,
                   box.bottom - die.bottom, die.top - box.top)
        farthest[rule] = max(farthest[rule], edge)

    print(f"top cell {top.name}, die {die.width():.1f} x {die.height():.1f} um, {len(macros)} SRAM macros")
    print(f"{'rule':32s} {'where':28s} {'markers':>8s}")
    for (rule, place), number in sorted(places.items()):
        print(f"{rule:32s} {place:28s} {number:8d}")
    for rule, distance in sorted(farthest.items()):
        print(f"{rule:32s} {'farthest from a die edge':28s} {distance:8.1f} um")
    if shapeless:
        print(f"FAIL {shapeless} markers have no shape")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
