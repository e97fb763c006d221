#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_markers.py
# DRC markers of KLayout reports by rule and cell
# ----------------------------------------------------------------------------
"""Counts the markers of one or more KLayout report databases by rule and
by the cell that holds them, and prints one table."""

import argparse
import collections
import sys

import klayout.rdb as rdb


def count(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
    categories = {}
    for category in database.each_category():
        categories[category.rdb_id()] = category.name()
        for sub in category.each_sub_category():
            categories[sub.rdb_id()] = f"{category.name()}.{sub.name()}"
    counts = collections.Counter()
    for item in database.each_item():
        counts[(categories.get(item.category_id(), "?"), cells.get(item.cell_id(), "?"))] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    total = collections.Counter()
    for path in args.reports:
        try:
            total.update(count(path))
        except Exception as error:
            print(f"FAIL cannot read {path}: {error}")
            return 1
    rules = collections.Counter()
    for (rule, cell), number in total.items():
        rules[rule] += number
    print(f"{'rule':32s} {'cell':40s} {'markers':>8s}")
    for (rule, cell), number in sorted(total.items()):
        print(f"{rule:32s} {cell:40s} {number:8d}")
    print()
    for rule, number in sorted(rules.items()):
        print(f"{'total ' + rule:73s} {number:8d}")
    print(f"{'total':73s} {sum(rules.values()):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
