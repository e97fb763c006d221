#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_report.py
# Static drop report of both power-virus runs
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import textwrap

import numpy as np

SUPPLY_V = 1.2
IO_SUPPLY_V = 3.3
RAIL_LIMIT_PCT = 2.0
CLOCK_LIMIT_PCT = 1.5
POWER_SCALE = 1.25

# A hot spot that uses more than this share of its limit at 1.25 times the
# power is no longer called far inside it.
FAR_INSIDE = 0.5

WORKLOADS = [("workload", "Workload", "castout and intervention stream with alternating data"),
             ("bist", "BIST", "BIST on all twelve macros at once")]
RUN_NAMES = {"workload": "the workload run", "bist": "the BIST run"}
NUMBERS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten", "eleven", "twelve"]
NETS = ("VDD", "VSS")
PAD_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
             "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}

LAYOUT_TCL = r"""
read_db $::env(IR_REPORT_ODB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
proc um {value} { format %.3f [expr {$value * $::scale}] }
proc box {shape} { return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]" }
proc cut_layer {via} {
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} { return [$layer getName] }
  }
  return none
}
puts "IRR dbu [$block getDbUnitsPerMicron]"
puts "IRR die [box [$block getDieArea]]"
puts "IRR core [box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "IRR macro [$inst getName] [$master getName] [box [$inst getBBox]]"
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {A_CLK A_BIST_CLK}} { puts "IRR clock_pin [$inst getName] $pin [box [$iterm getBBox]]" }
    }
  } elseif {[$master isPad]} {
    puts "IRR pad [$inst getName] [$master getName] [box [$inst getBBox]]"
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts "IRR missing $name"; continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        puts "IRR wire $name [[$shape getTechLayer] getName] [$shape getWireShapeType] [box $shape]"
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        puts "IRR via $name [cut_layer [$shape getTechVia]] 1 1 [box $shape]"
      } elseif {[$via hasParams]} {
        set params [$via getViaParams]
        set cut [[$params getCutLayer] getName]
        puts "IRR via $name $cut [$params getNumCutRows] [$params getNumCutCols] [box $shape]"
      } else {
        puts "IRR via $name [cut_layer $via] 1 1 [box $shape]"
      }
    }
  }
}
puts "IRR end"
"""


def fail(message):
    print(f"ir_report: {message}", file=sys.stderr)
    sys.exit(1)


def shown(path):
    """A path as the report prints it, from its build folder on."""
    path = os.path.normpath(path)
    parts = path.split(os.sep)
    if "build" in parts:
        return "/".join(parts[len(parts) - 1 - parts[::-1].index("build"):])
    return path


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read()


# ============================================================================
# Sign-off outputs
# ============================================================================

def read_signoff(folder, odb_hash):
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"{folder}/report.json has no {name} check")
    figures = {}
    for name in ("power", "ir"):
        for key, entry in checks[name].get("figures", {}).items():
            figures[key] = entry["value"]
    for key in ("power_mw", "pad_power_mw", "macro_power_mw", "clock_power_mw", "workload_ns",
                "ir_drop_mv", "ir_drop_pct"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{folder}/report.json has no figure {key}")

    # The report must describe the database that sign-off read. An ECO's
    # report also names the database that its frozen check starts from.
    hashes = [value for path, value in report.get("inputs", {}).items() if path.endswith("6_final.odb")]
    if not hashes:
        fail(f"{folder}/report.json names no final database among its inputs")
    if odb_hash not in hashes:
        fail(f"{folder} was signed off on another database (sha256 {hashes[0][:12]}, given {odb_hash[:12]})")

    total = [item.get("text", "") for item in checks["power"].get("items", []) if item.get("name") == "total"]
    match = re.search(r"mode (\S+), corner (\S+)$", total[0]) if total else None
    if not match:
        fail(f"{folder}/report.json: no mode and corner in the power check")
    notes = checks["ir"].get("notes", [])
    return {"mode": match.group(1), "corner": match.group(2), "folder": folder,
            "name": report.get("name", ""), "version": report.get("version", ""),
            "power_status": checks["power"]["status"], "ir_status": checks["ir"]["status"],
            "ir_items": checks["ir"].get("items", []), "figures": figures, "notes": notes}


def read_solver_log(path):
    text = read_text(path)
    fields = {}
    for label in ("Total power", "Supply voltage", "Worstcase IR drop", "Maximum current", "Number of resistors"):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.MULTILINE)
        if not match:
            fail(f"{path}: no '{label}' line")
        fields[label] = float(match.group(1))
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the solver did not finish")
    return fields


def read_sources(path, dbu):
    match = re.search(r"^set ::so::sources \[list (.*)\]$", read_text(path), re.MULTILINE)
    if not match:
        fail(f"{path}: no source list")
    sources = []
    for layer, numbers in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', match.group(1)):
        box = [int(value) / dbu for value in re.findall(r'-?\d+', numbers)]
        sources.append({"layer": layer, "box": box})
    if not sources:
        fail(f"{path}: empty source list")
    return sources


def read_voltages(path, net):
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if [field.strip() for field in next(rows, [])] != header:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                instance, terminal, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}:{number}: unparsed line {row}")
            names.append(f"{instance.replace(chr(92), '')}/{terminal}")
            xs.append(x)
            ys.append(y)
            drops.append(1000.0 * (SUPPLY_V - volts if net == "VDD" else volts))
    if not names:
        fail(f"{path}: no nodes")
    return {"names": names, "x": np.array(xs), "y": np.array(ys), "drop": np.array(drops)}


# The solver ties every node whose x and y lie in a source box, on any
# layer, to the ideal supply. A pad's current is therefore the sum over the
# segments that leave its box, all of which carry current away from it.
def source_currents(path, sources):
    boxes = [source["box"] for source in sources]
    totals = [0.0] * len(boxes)
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
    segments = 0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if [field.strip() for field in next(rows, [])] != header:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                x0, y0, x1, y1, amps = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line {row}")
            if not math.isfinite(amps):
                fail(f"{path}:{number}: unparsed line {row}")
            segments += 1
            for index, (left, bottom, right, top) in enumerate(boxes):
                inside0 = left <= x0 <= right and bottom <= y0 <= top
                inside1 = left <= x1 <= right and bottom <= y1 <= top
                if inside0 != inside1:
                    totals[index] += abs(amps)
    if segments == 0:
        fail(f"{path}: no segments")
    return [1000.0 * amps for amps in totals]


def read_clock_cells(folder):
    report = os.path.join(folder, "clock_cell_drop.rpt")
    text = read_text(report)
    verdict = re.search(r"^clock_cell_drop: (PASS|FAIL)$", text, re.MULTILINE)
    limit = re.search(r"^limit\s+([\d.]+) mV \(([\d.]+) % of ([\d.]+) V\)", text, re.MULTILINE)
    count = re.search(r"^clock cells (\d+)", text, re.MULTILINE)
    if not verdict or not limit or not count:
        fail(f"{report}: no verdict, limit or cell count")
    table = os.path.join(folder, "clock_cell_drop.tsv")
    if not os.path.isfile(table):
        fail(f"no file {table}")
    cells = []
    with open(table, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(rows, start=2):
            try:
                cells.append({"instance": row["instance"].replace("\\", ""), "cell": row["cell"],
                              "clock": row["clock"], "kind": row["kind"], "x": float(row["x_um"]),
                              "y": float(row["y_um"]), "vdd": float(row["vdd_mv"]),
                              "vss": float(row["vss_mv"]), "sum": float(row["sum_mv"])})
            except (KeyError, TypeError, ValueError):
                fail(f"{table}:{number}: unparsed line")
    if len(cells) != int(count.group(1)):
        fail(f"{table} has {len(cells)} cells, {report} counts {count.group(1)}")
    cells.sort(key=lambda cell: -cell["sum"])
    return {"verdict": verdict.group(1), "limit_mv": float(limit.group(1)), "limit_pct": float(limit.group(2)),
            "cells": cells}


# ============================================================================
# Layout
# ============================================================================

def read_layout(odb):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LAYOUT_TCL)
    environment = dict(os.environ, IR_REPORT_ODB=odb, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script.name], env=environment,
                                capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {odb}: {error}")
    finally:
        os.unlink(script.name)
    layout = {"macros": [], "clock_pins": [], "pads": [], "wires": [], "vias": []}
    finished = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields or fields[0] != "IRR":
            continue
        kind = fields[1]
        if kind == "end":
            finished = True
        elif kind == "missing":
            fail(f"{odb} has no net {fields[2]}")
        elif kind == "dbu":
            layout["dbu"] = int(fields[2])
        elif kind in ("die", "core"):
            layout[kind] = [float(value) for value in fields[2:6]]
        elif kind == "macro":
            layout["macros"].append({"name": fields[2].replace("\\", ""), "master": fields[3],
                                     "box": [float(value) for value in fields[4:8]]})
        elif kind == "clock_pin":
            layout["clock_pins"].append({"macro": fields[2].replace("\\", ""), "pin": fields[3],
                                         "box": [float(value) for value in fields[4:8]]})
        elif kind == "pad":
            layout["pads"].append({"name": fields[2], "master": fields[3],
                                   "box": [float(value) for value in fields[4:8]]})
        elif kind == "wire":
            layout["wires"].append({"net": fields[2], "layer": fields[3], "type": fields[4],
                                    "box": [float(value) for value in fields[5:9]]})
        elif kind == "via":
            layout["vias"].append({"net": fields[2], "cut": fields[3], "rows": int(fields[4]),
                                   "columns": int(fields[5]), "box": [float(value) for value in fields[6:10]]})
    if result.returncode != 0 or not finished or "core" not in layout:
        fail(f"openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return layout


def short_macro_name(name):
    match = re.search(r"(tag_pipe|data_banks)\.g_macro\[(\d+)\]", name)
    if not match:
        fail(f"macro {name} is neither a tag nor a data macro")
    return f"{'tag' if match.group(1) == 'tag_pipe' else 'data'} {match.group(2)}"


# Bands from the bus edge up: bus region, tag row, lower data row, bank
# channel, upper data row
def floorplan_bands(layout):
    rows = {}
    for macro in layout["macros"]:
        macro["short"] = short_macro_name(macro["name"])
        rows.setdefault(round(macro["box"][1], 2), []).append(macro)
    if len(rows) != 3:
        fail(f"expected three macro rows, found {len(rows)}")
    tag_row, lower_row, upper_row = (sorted(rows[key], key=lambda macro: macro["box"][0])
                                     for key in sorted(rows))
    if not all(macro["short"].startswith("tag") for macro in tag_row):
        fail("the lowest macro row is not the tag row")
    core = layout["core"]
    bottom = lambda row: min(macro["box"][1] for macro in row)
    top = lambda row: max(macro["box"][3] for macro in row)
    return [("bus region", core[1], bottom(tag_row), tag_row),
            ("tag row", bottom(tag_row), bottom(lower_row), tag_row),
            ("lower data row", bottom(lower_row), top(lower_row), lower_row),
            ("bank channel", top(lower_row), bottom(upper_row), upper_row),
            ("upper data row", bottom(upper_row), core[3] + 1e-6, upper_row)]


def place_of(x, y, bands):
    """Region and a short place within it"""
    for name, low, high, row in bands:
        if not low <= y < high:
            continue
        for macro in row:
            left, _, right, _ = macro["box"]
            if left <= x <= right:
                return name, f"{'over' if name.endswith('row') else 'below'} {macro['short']}"
        if x < row[0]["box"][0]:
            return name, "west end"
        if x > row[-1]["box"][2]:
            return name, "east end"
        for west, east in zip(row, row[1:]):
            if west["box"][2] < x < east["box"][0]:
                return name, f"between {west['short']} and {east['short']}"
    return "outside the core", ""


def channel_of(strap_x, spot, bands):
    for name, low, high, row in bands:
        if low <= spot["y"] < high:
            for west, east in zip(row, row[1:]):
                if west["box"][2] < spot["x"] < east["box"][0] and west["box"][2] < strap_x < east["box"][0]:
                    return west, east
    return None


def gap_at(x, y, bands):
    for name, low, high, row in bands:
        if low <= y < high:
            for west, east in zip(row, row[1:]):
                if west["box"][2] < x < east["box"][0]:
                    return east["box"][0] - west["box"][2]
    return None


# ============================================================================
# Grid
# ============================================================================

def read_settings(paths):
    settings = {}
    for path in paths:
        for name, value in re.findall(r"^set\s+(\w+)\s+([-\d.]+)\s*$", read_text(path), re.MULTILINE):
            settings[name] = float(value)
    return settings


def regular_pitch(centres):
    centres = sorted(set(round(value, 3) for value in centres))
    steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
    if not steps:
        return None
    common = max(set(steps), key=steps.count)
    return common if steps.count(common) >= 0.8 * len(steps) else None


def describe_grid(layout, settings):
    core = layout["core"]
    rings = [wire for wire in layout["wires"] if wire["type"] == "RING"]
    if not rings:
        fail("the database has no core ring")
    outer = [min(w["box"][0] for w in rings), min(w["box"][1] for w in rings),
             max(w["box"][2] for w in rings), max(w["box"][3] for w in rings)]

    groups = {}
    for wire in layout["wires"]:
        if wire["type"] not in ("RING", "STRIPE", "FOLLOWPIN"):
            continue
        left, bottom, right, top = wire["box"]
        vertical = (top - bottom) > (right - left)
        width = round(right - left if vertical else top - bottom, 3)
        outside = left < outer[0] - 1e-3 or bottom < outer[1] - 1e-3 or \
            right > outer[2] + 1e-3 or top > outer[3] + 1e-3
        if wire["type"] == "RING":
            use = "core ring"
        elif wire["type"] == "FOLLOWPIN":
            use = "cell rails"
        elif outside:
            use = "pad feeds"
        elif wire["layer"] == "Metal5":
            use = "macro straps"
        else:
            use = "core straps"
        key = (use, wire["layer"], "vertical" if vertical else "horizontal", width)
        entry = groups.setdefault(key, {"count": {"VDD": 0, "VSS": 0}, "centres": {"VDD": [], "VSS": []},
                                        "lengths": []})
        entry["count"][wire["net"]] += 1
        entry["centres"][wire["net"]].append((left + right) / 2 if vertical else (bottom + top) / 2)
        entry["lengths"].append(top - bottom if vertical else right - left)

    lines = []
    order = ["core ring", "core straps", "macro straps", "cell rails", "pad feeds"]
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1], key[2], -key[3])):
        use, layer, direction, width = key
        entry = groups[key]
        pitch = None
        if use in ("core straps", "macro straps", "cell rails"):
            pitch = regular_pitch(entry["centres"]["VDD"])
        lines.append({"use": use, "layer": layer, "direction": direction, "width": width, "pitch": pitch,
                      "vdd": entry["count"]["VDD"], "vss": entry["count"]["VSS"],
                      "length": [min(entry["lengths"]), max(entry["lengths"])]})

    # The settings of the flow must be the ones that built this database.
    measured = {"ring_width": {line["width"] for line in lines if line["use"] == "core ring"},
                "strap_width": {line["width"] for line in lines if line["use"] == "core straps"
                                and line["pitch"] is not None},
                "strap_pitch": {line["pitch"] for line in lines if line["use"] == "core straps"
                                and line["pitch"] is not None},
                "macro_width": {line["width"] for line in lines if line["use"] == "macro straps"},
                "macro_pitch": {line["pitch"] for line in lines if line["use"] == "macro straps"}}
    west = sorted((wire for wire in rings if wire["layer"] == "TopMetal1" and wire["box"][0] < core[0]),
                  key=lambda wire: wire["box"][0])
    if len(west) != 2:
        fail(f"the core ring has {len(west)} lines on its west side")
    measured["ring_spacing"] = {round(west[1]["box"][0] - west[0]["box"][2], 3)}
    measured["ring_offset"] = {round(core[0] - west[1]["box"][2], 3)}
    for setting, values in measured.items():
        if setting not in settings:
            fail(f"the flow sets no {setting}")
        if not values or any(abs(value - settings[setting]) > 1e-3 for value in values):
            fail(f"the flow sets {setting} {settings[setting]:g}, the database has {sorted(values)}")

    vias = {}
    for via in layout["vias"]:
        key = (via["cut"], via["rows"], via["columns"])
        entry = vias.setdefault(key, {"VDD": 0, "VSS": 0, "where": set()})
        entry[via["net"]] += 1
        entry["where"].add(via_place(via, layout, outer))
    via_lines = [{"cut": cut, "rows": rows, "columns": columns, "vdd": entry["VDD"], "vss": entry["VSS"],
                  "where": ", ".join(sorted(entry["where"]))}
                 for (cut, rows, columns), entry in vias.items()]
    cut_order = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    via_lines.sort(key=lambda line: (cut_order.index(line["cut"]) if line["cut"] in cut_order else 99,
                                     -(line["vdd"] + line["vss"])))
    # Rail stacks against the crossings of rails and TopMetal1 straps
    stacks = {}
    for net in ("VDD", "VSS"):
        rails = [wire["box"] for wire in layout["wires"] if wire["net"] == net and wire["type"] == "FOLLOWPIN"]
        straps = [wire["box"] for wire in layout["wires"] if wire["net"] == net and wire["type"] == "STRIPE"
                  and wire["layer"] == "TopMetal1"]
        crossings = {(round((strap[0] + strap[2]) / 2, 2), round((rail[1] + rail[3]) / 2, 2))
                     for rail in rails for strap in straps
                     if rail[0] <= strap[0] and strap[2] <= rail[2] and strap[1] <= rail[1] and rail[3] <= strap[3]}
        placed = {(round((via["box"][0] + via["box"][2]) / 2, 2), round((via["box"][1] + via["box"][3]) / 2, 2))
                  for via in layout["vias"] if via["net"] == net and via["cut"] == "Via1"}
        stacks[net] = (len(crossings & placed), len(crossings))
    return {"lines": lines, "vias": via_lines, "ring_box": outer, "stacks": stacks}


def via_place(via, layout, outer):
    left, bottom, right, top = via["box"]
    x, y = (left + right) / 2, (bottom + top) / 2
    if not (outer[0] <= x <= outer[2] and outer[1] <= y <= outer[3]):
        return "pad feeds"
    core = layout["core"]
    if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
        return "ring"
    for macro in layout["macros"]:
        box = macro["box"]
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "macro straps"
    return "core"


# ============================================================================
# Pads
# ============================================================================

def read_pad_list(path):
    positions = {}
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*(#|$)", line):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}: unparsed line {line.strip()}")
            side, order, name, cell = fields
            positions[name] = {"position": f"{side}{order}", "side": side, "cell": cell}
    return positions


def match_sources(sources, net, layout, positions):
    pads = [pad for pad in layout["pads"] if pad["master"] == PAD_CELLS[net]]
    matched = []
    for source in sources:
        left, bottom, right, top = source["box"]
        x, y = (left + right) / 2, (bottom + top) / 2
        nearest = min(pads, key=lambda pad: math.hypot(x - (pad["box"][0] + pad["box"][2]) / 2,
                                                       y - (pad["box"][1] + pad["box"][3]) / 2))
        if nearest["name"] not in positions:
            fail(f"pad {nearest['name']} is not in the pad list")
        matched.append({"pad": nearest["name"], "position": positions[nearest["name"]]["position"],
                        "x": x, "y": y})
    if len({entry["pad"] for entry in matched}) != len(matched):
        fail(f"two {net} sources fall on one pad")
    return matched


# ============================================================================
# Hot spots
# ============================================================================

def core_nodes(nodes, core):
    keep = (nodes["x"] >= core[0]) & (nodes["x"] <= core[2]) & (nodes["y"] >= core[1]) & (nodes["y"] <= core[3])
    return {key: (np.array(value)[keep] if key == "names" else value[keep]) for key, value in nodes.items()}


def surrounding_median(nodes, x, y, radius):
    near = (nodes["x"] - x) ** 2 + (nodes["y"] - y) ** 2 <= radius ** 2
    return float(np.median(nodes["drop"][near])) if near.any() else float("nan")


def nearest_feed(x, y, feeds):
    feed = min(feeds, key=lambda feed: math.hypot(x - feed["x"], y - feed["y"]))
    return feed, math.hypot(x - feed["x"], y - feed["y"])


def region_worst(nodes, bands):
    found = []
    for name, low, high, _ in bands:
        inside = (nodes["y"] >= low) & (nodes["y"] < high)
        if not inside.any():
            fail(f"no supply pin lies in the {name}")
        # Fillers share the voltage of the cells beside them, so a cell is named where one ties.
        candidates = np.flatnonzero(inside & (nodes["drop"] >= nodes["drop"][inside].max() - 0.0005))
        named = [index for index in candidates if not str(nodes["names"][index]).startswith("FILLER")]
        index = named[0] if named else candidates[0]
        found.append({"region": name, "index": int(index), "drop": float(nodes["drop"][index]),
                      "x": float(nodes["x"][index]), "y": float(nodes["y"][index]),
                      "pin": str(nodes["names"][index])})
    return sorted(found, key=lambda spot: -spot["drop"])


def verdict(drop_mv, limit_pct):
    scaled = POWER_SCALE * drop_mv
    limit_mv = 10.0 * SUPPLY_V * limit_pct
    share = scaled / limit_mv
    if share <= FAR_INSIDE:
        text = "far inside the limit"
    elif share <= 1.0:
        text = "inside the limit, watch"
    else:
        text = "needs a grid change"
    return {"scaled_mv": scaled, "limit_mv": limit_mv, "share": share, "text": text, "change": share > 1.0}


def rail_cause(spot, net, feeds, south_feeds, bands, straps):
    feed, distance = nearest_feed(spot["x"], spot["y"], feeds)
    parts = [f"{distance:,.0f} um from {feed['position']}, the nearest {net} pad"]
    if spot["region"] == "bus region" and south_feeds == 0:
        parts.append("no core supply pad on the bus edge")
    gap = gap_at(spot["x"], spot["y"], bands)
    if spot["place"].startswith("over"):
        parts.append("SRAM strip, the macro fed only by its Metal5 straps from above")
    elif spot["region"].endswith("data row") and gap is not None:
        crossing = [x for x in straps[net] if channel_of(x, spot, bands) is not None]
        parts.append(f"SRAM strip, a {gap:.0f} um channel whose rails meet {NUMBERS[min(len(crossing), 12)]} "
                     f"{net} strap{'s' if len(crossing) != 1 else ''} from above")
    if spot["region"] == "bank channel":
        parts.append("fed through the straps that cross the upper data row")
    if spot["local_mv"] > 0.1 * spot["drop"]:
        parts.append(f"{spot['local_mv']:.2f} mV above the median within 100 um")
    return ", ".join(parts)


def clock_cause(cell, cells, clock_pins, feeds, surroundings):
    cluster = sum(1 for other in cells if math.hypot(other["x"] - cell["x"], other["y"] - cell["y"]) <= 30.0)
    pin = min(clock_pins, key=lambda pin: math.hypot(cell["x"] - pin["x"], cell["y"] - pin["y"]))
    pin_distance = math.hypot(cell["x"] - pin["x"], cell["y"] - pin["y"])
    feed, distance = nearest_feed(cell["x"], cell["y"], feeds)
    own = cell["sum"] - surroundings
    parts = [f"{cluster} clock cells within 30 um",
             f"{pin_distance:,.0f} um from the nearest macro clock pin ({pin['macro']} {pin['pin']})",
             f"{distance:,.0f} um from {feed['position']}"]
    if own > 0.1 * cell["sum"]:
        parts.append(f"{own:.2f} mV above the logic around it")
    else:
        parts.append(f"the logic around it sees {surroundings:.2f} mV")
    return ", ".join(parts), cluster, pin_distance, own


# ============================================================================
# Document
# ============================================================================

def table(headings, rows, widths=None):
    """A simple reST table, long cells wrapped within their column"""
    widths = widths or [0] * len(headings)
    cells = []
    for row in [headings] + rows:
        wrapped = []
        for column, value in enumerate(row):
            value = str(value)
            limit = widths[column]
            wrapped.append(textwrap.wrap(value, limit) if limit and len(value) > limit else [value])
        cells.append(wrapped)
    sizes = [max(len(line) for row in cells for line in row[column]) for column in range(len(headings))]
    rule = "  ".join("=" * size for size in sizes)
    out = [rule]
    for number, row in enumerate(cells):
        for line in range(max(len(cell) for cell in row)):
            text = "  ".join((cell[line] if line < len(cell) else "").ljust(size) for cell, size in zip(row, sizes))
            out.append(text.rstrip())
        if number == 0:
            out.append(rule)
    out.append(rule)
    return "\n".join(out)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def upper_first(text):
    return text[:1].upper() + text[1:]


def paragraph(text):
    return textwrap.fill(text, 78, break_on_hyphens=False)


def mw(value):
    return f"{value:.1f}"


def pct(millivolts):
    return f"{100.0 * millivolts / (1000.0 * SUPPLY_V):.3f}"


def joined(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def write_document(path, data):
    run = data["run"]
    workloads = data["workloads"]
    names = RUN_NAMES
    virus = data["virus"]
    core_virus = virus["core"]
    grid = data["grid"]
    settings = data["settings"]
    rail_limit = 10.0 * SUPPLY_V * RAIL_LIMIT_PCT
    clock_limit = 10.0 * SUPPLY_V * CLOCK_LIMIT_PCT
    lines = []
    add = lines.append
    text = lambda value: add(paragraph(value) + "\n")

    add("..")
    add("   " + "-" * 75)
    add("   ir_report.rst")
    add("   Static drop report of the Zlin-L2VC die")
    add("   " + "-" * 75)
    add(f"   Generated by scripts/ir_report.py from sign-off run {run}")
    add("   (make ir-report IR_RUN=...). Edit the generator, not this file.")
    add("")
    title = "Zlin-L2VC static IR drop report"
    add("=" * len(title))
    add(heading(title, "=") + "\n")

    feeds = data["feeds"]
    text(f"Zlin-L2VC runs its core from 1.2 V on VDD and VSS, fed at {NUMBERS[feeds['count']]} pads of each net on "
         f"the {feeds['edges']}, and its I/O cells from 3.3 V on IOVDD and IOVSS. This report gives, for "
         f"the package and board team, the power of both power-virus workloads, the static drop of the "
         f"core supply, the current of each core supply pad and the drop at the clock cells. Every figure "
         f"comes from run {run}: the sign-off command's power and ir checks on both workloads, and the "
         f"project's clock-cell check on the same voltages, for the routed database {data['odb_shown']} "
         f"(sha256 {data['odb_hash'][:12]}). The limits are those of the Zlin-L2VC chip specification, "
         f"section 10.1.")

    # Power
    add("")
    add(heading("1. Workloads and power", "=") + "\n")
    corners = sorted({f"mode {workloads[key]['mode']} at the {workloads[key]['corner']} corner"
                      for key, _, _ in WORKLOADS})
    text(f"Both workloads run on the final netlist with extracted parasitics, in {joined(corners)}, at the "
         f"signed-off clock periods. They are the sign-off runs test=workload and test=bist. Core power "
         f"is what the drop solver spreads over VDD and VSS, that is "
         f"every instance except the pad cells. The pad cells' power is the Liberty sum over both of their "
         f"supplies. The figures of each run are listed below.")
    rows = []
    for key, label, activity in WORKLOADS:
        figures = workloads[key]["figures"]
        core = workloads[key]["core_mw"]
        rows.append([label, activity, f"{figures['workload_ns'] / 1000:,.1f}", mw(figures["power_mw"]), mw(core),
                     f"{core / SUPPLY_V:.1f}", mw(figures["macro_power_mw"]), mw(figures["clock_power_mw"]),
                     mw(figures["pad_power_mw"])])
    add(table(["Run", "Activity", "Length (us)", "Total (mW)", "Core (mW)", "Core (mA)", "Macros (mW)",
               "Clock (mW)", "Pad cells (mW)"], rows, [0, 26, 0, 0, 0, 0, 0, 0, 0]) + "\n")
    text(f"The power virus of a rail is the run that draws more power from it. For VDD and VSS it is "
         f"{names[core_virus]}, with {mw(workloads[core_virus]['core_mw'])} mW of core power against "
         f"{mw(workloads[other(core_virus)]['core_mw'])} mW. For IOVDD and IOVSS it is {names[virus['io']]}, "
         f"whose pad cells draw {mw(workloads[virus['io']]['figures']['pad_power_mw'])} mW against "
         f"{mw(workloads[other(virus['io'])]['figures']['pad_power_mw'])} mW. "
         + (f"{upper_first(names[core_virus])} also gives the larger drop on both core rails. "
            if virus["core_matches_drop"]
            else f"{upper_first(names[core_virus])} does not give the larger drop on every core rail, so section 3 "
                 f"lists both runs. ")
         + "Glitch power is not counted, because the activity comes from a simulation without cell delays.")

    # Grid
    add("")
    add(heading("2. Power grid", "=") + "\n")
    text("The grid is built by the flow's power grid stage and is read back here from the database. The "
         "core ring and the core straps are on TopMetal1 (vertical) and TopMetal2 (horizontal). Metal5 strap "
         "pairs over each macro reach its Metal4 supply pins, and the standard cells take their supply from "
         "Metal1 rails. Pad feeds join the ring to the supply rails of the pad ring. The shapes of VDD and VSS "
         "are listed below, with the pitch between lines of one net.")
    rows = []
    for line in grid["lines"]:
        low, high = line["length"]
        span = f"{low:,.1f}" if high - low < 0.05 else f"{low:,.1f} to {high:,.1f}"
        rows.append([line["use"], line["layer"], line["direction"], f"{line['width']:g}",
                     f"{line['pitch']:g}" if line["pitch"] else "--", line["vdd"], line["vss"], span])
    add(table(["Use", "Layer", "Direction", "Width (um)", "Pitch (um)", "VDD", "VSS", "Length (um)"], rows) + "\n")
    text(f"The ring lines are {settings['ring_width']:g} um wide, {settings['ring_spacing']:g} um apart and "
         f"{settings['ring_offset']:g} um from the core. VDD and VSS core straps alternate, so neighbouring "
         f"straps stand {settings['strap_pitch'] / 2 - settings['strap_width']:g} um apart. The macro strap "
         f"pairs repeat every {settings['macro_pitch']:g} um and stop short of each macro's pin edge.")
    stacks = grid["stacks"]
    text(f"The via arrays are listed below by cut layer. A Metal1 rail reaches TopMetal1 through a stack of "
         f"Via1 to TopVia1 where a TopMetal1 strap of its net crosses it, at {stacks['VDD'][0]:,} of "
         f"{stacks['VDD'][1]:,} crossings on VDD and {stacks['VSS'][0]:,} of {stacks['VSS'][1]:,} on VSS.")
    rows = [[line["cut"], f"{line['rows']} x {line['columns']}", f"{line['vdd']:,}", f"{line['vss']:,}",
             line["where"]] for line in grid["vias"]]
    add(table(["Cut layer", "Array", "VDD", "VSS", "Where"], rows) + "\n")

    # Drop
    add("")
    add(heading("3. Static drop", "=") + "\n")
    text(f"The sign-off command solves each rail on its own, with ideal supplies at the bond pads of the "
         f"net and the kit's sheet and via resistances. The drop on VSS is its rise above 0 V. The worst pin "
         f"of each rail and run is listed below, with the margin to the limit of {RAIL_LIMIT_PCT:g} % of "
         f"1.2 V ({rail_limit:.0f} mV) at {POWER_SCALE:g} times the power. Static drop scales with the "
         f"current, so the drop at {POWER_SCALE:g} times the power is {POWER_SCALE:g} times the measured one.")
    rows = []
    for key, label, _ in WORKLOADS:
        for net in NETS:
            worst = workloads[key]["worst"][net]
            scaled = POWER_SCALE * worst["drop"]
            rows.append([label, net, f"{worst['drop']:.2f}", pct(worst["drop"]), f"{scaled:.2f}", pct(scaled),
                         f"{rail_limit - scaled:.2f}", f"{worst['x']:,.1f}", f"{worst['y']:,.1f}",
                         f"{worst['region']}, {worst['place']}", worst["pin"]])
    add(table(["Run", "Rail", "Drop (mV)", "%", f"At {POWER_SCALE:g} x (mV)", "%", "Margin (mV)", "x (um)",
               "y (um)", "Place", "Pin"], rows, [0, 0, 0, 0, 0, 0, 0, 0, 0, 22, 0]) + "\n")
    statuses = {workloads[key]["ir_status"] for key, _, _ in WORKLOADS}
    text(("The ir check of the sign-off command passed on both runs" if statuses == {"pass"} else
          f"The ir check of the sign-off command ended {joined(sorted(statuses))}")
         + ", and the pins above are the ones that it names as the worst. Where fillers share the worst "
         "voltage, the cell beside them is named."
         + (" A worst pin in the tag row stands in its lowest cell row, in the gap between two tag macros, "
            "just above the bus region." if any(workloads[key]["worst"][net]["region"] == "tag row" and
                                                 workloads[key]["worst"][net]["place"].startswith("between")
                                                 for key, _, _ in WORKLOADS for net in NETS) else ""))

    # Pads
    add("")
    add(heading("4. Supply pad currents", "=") + "\n")
    text(f"The sign-off command does not report a current per source. It writes the current of every grid "
         f"segment, and its solver ties every node inside the outline of a bond pad, on any layer, to the "
         f"ideal supply. The current of a pad is therefore computed as the sum of the currents in the "
         f"segments that leave its outline. On each rail and run the pads add up to the core power over "
         f"1.2 V within {max(data['pad_sum_error_pct'], 0.001):.3f} %. The currents of the core supply pads "
         f"are listed below.")
    rows = []
    for net in NETS:
        for index, source in enumerate(data["sources"][net]):
            rows.append([source["position"], source["pad"], net] +
                        [f"{workloads[key]['pad_ma'][net][index]:.2f}" for key, _, _ in WORKLOADS])
        rows.append(["all", "", net] + [f"{sum(workloads[key]['pad_ma'][net]):.2f}" for key, _, _ in WORKLOADS])
    add(table(["Pad", "Instance", "Net"] + [f"{label} (mA)" for _, label, _ in WORKLOADS], rows) + "\n")
    text("Pads are named by edge and place in the pad list of the Zlin-L2VC integration notes, section 2. "
         "The pad cells' own current on VDD and VSS is left out of the solver, so these are the currents of "
         "the core alone.")
    io = data["io"]
    text(f"IOVDD and IOVSS feed only the pad cells, and the sign-off command does not solve them, so no "
         f"current per I/O supply pad is available. Neither is a split of the pad cells' power between their "
         f"3.3 V and 1.2 V supplies. The only figure computed is a bound, the pad cells' whole power over "
         f"3.3 V: at most {io['bound_ma']:.1f} mA on IOVDD in {names[virus['io']]}, or {io['mean_ma']:.1f} mA "
         f"a pad if the {io['pads']} IOVDD pads shared it evenly. The real share depends on the resistance of "
         f"the pad ring, which was not analysed.")

    # Clock cells
    add("")
    add(heading("5. Clock cells", "=") + "\n")
    clock = data["clock"]
    limit_mv = clock[WORKLOADS[0][0]]["limit_mv"]
    text(f"The project's clock-cell check reads the same voltage files and adds the VDD drop and the VSS "
         f"rise at the supply pins of every buffer, inverter, gate and delay cell of the three clock trees. "
         f"The limit is {CLOCK_LIMIT_PCT:g} % of 1.2 V ({clock_limit:.0f} mV) at {POWER_SCALE:g} times the "
         f"power, which the check applies as {limit_mv:.1f} mV at the measured power. Its results are listed "
         f"below.")
    rows = []
    for key, label, _ in WORKLOADS:
        entry = clock[key]
        worst = entry["cells"][0]
        scaled = POWER_SCALE * worst["sum"]
        rows.append([label, f"{entry['count']:,}", worst["instance"], f"{worst['vdd']:.2f}", f"{worst['vss']:.2f}",
                     f"{worst['sum']:.2f}", pct(worst["sum"]), f"{scaled:.2f}", pct(scaled),
                     f"{clock_limit - scaled:.2f}", entry["verdict"].lower()])
    add(table(["Run", "Cells", "Worst cell", "VDD (mV)", "VSS (mV)", "Sum (mV)", "%", f"At {POWER_SCALE:g} x (mV)",
               "%", "Margin (mV)", "Result"], rows) + "\n")

    # Hot spots
    add("")
    add(heading("6. Hot spots", "=") + "\n")
    text(f"The worst pin of each floorplan region is listed below for each rail, in {names[core_virus]}, "
         f"the power virus of both. A hot spot is far inside the limit when it uses at most "
         f"{100 * FAR_INSIDE:.0f} % of it at {POWER_SCALE:g} times the power, and needs a grid change when it "
         f"uses more than all of it. Distances to pads are straight lines to the centre of the bond pad.")
    rows = []
    for net in NETS:
        for spot in data["hot_spots"][net]:
            rows.append([net, spot["region"], spot["place"], f"{spot['x']:,.0f}", f"{spot['y']:,.0f}",
                         f"{spot['drop']:.2f}", f"{spot['verdict']['scaled_mv']:.2f}",
                         f"{100 * spot['verdict']['share']:.0f}", spot["cause"], spot["verdict"]["text"]])
    add(table(["Rail", "Region", "Place", "x (um)", "y (um)", "Drop (mV)", f"At {POWER_SCALE:g} x (mV)",
               "Of limit (%)", "Cause", "Statement"], rows, [0, 0, 13, 0, 0, 0, 0, 0, 34, 12]) + "\n")
    clock_virus = data["clock_virus"]
    text(f"The clock cells with the highest drop in {names[clock_virus]} are listed below, the five worst "
         f"and the worst of each other kind. The drop is the VDD drop and the VSS rise together, against "
         f"{clock_limit:.0f} mV at {POWER_SCALE:g} times the power.")
    rows = []
    for cell in data["hot_clock"]:
        rows.append([cell["instance"], cell["kind"], cell["clock"], f"{cell['region']}, {cell['place']}",
                     f"{cell['x']:,.0f}", f"{cell['y']:,.0f}", f"{cell['sum']:.2f}",
                     f"{cell['verdict']['scaled_mv']:.2f}", f"{100 * cell['verdict']['share']:.0f}", cell["cause"],
                     cell["verdict"]["text"]])
    add(table(["Instance", "Kind", "Clock", "Place", "x (um)", "y (um)", "Drop (mV)", f"At {POWER_SCALE:g} x (mV)",
               "Of limit (%)", "Cause", "Statement"], rows, [0, 0, 0, 16, 0, 0, 0, 0, 0, 30, 12]) + "\n")

    spots = [spot for net in NETS for spot in data["hot_spots"][net]] + data["hot_clock"]
    changes = [spot for spot in spots if spot["verdict"]["change"]]
    largest = max(spots, key=lambda spot: spot["verdict"]["share"])
    worst_spot = data["hot_spots"]["VDD"][0]
    summary = (f"{len(changes)} of these need a grid change. " if changes else "No hot spot needs a grid change. ")
    summary += (f"The largest share of a limit is {100 * largest['verdict']['share']:.0f} %, at "
                f"{largest.get('instance', largest['region'])}. The worst region on VDD is the "
                f"{worst_spot['region']}, and its worst pin is {worst_spot['local_mv']:.2f} mV above the median "
                f"of the pins within 100 um, so the drop there comes mostly from its distance to the pads. The "
                f"clock cells add {max(cell['own_mv'] for cell in data['hot_clock']):.2f} mV at most to the "
                f"drop of the logic around them.")
    text(summary)

    # Not analysed
    add("")
    add(heading("7. Not analysed", "=") + "\n")
    text("The items below were not analysed, and no figure of this report covers them.")
    corner_list = joined(sorted({workloads[key]["corner"] for key, _, _ in WORKLOADS}))
    rows = [["Dynamic drop", "Only the static drop is solved. No switching current waveform or decoupling "
             "was modelled."],
            ["Electromigration", f"The solver writes the current of every segment (largest "
             f"{data['max_segment_ma']:.2f} mA), but no current density was compared with the kit's limits."],
            ["I/O supply drop", "IOVDD and IOVSS feed no logic cell or macro, and sign-off does not solve them."],
            ["Pad cells on VDD and VSS", "Their own current is left out of the core solution and of the pad "
             "currents of section 4."],
            ["Package and bond wires", "Each bond pad is an ideal supply."],
            ["Other corners", f"Power and drop are at the {corner_list} corner only."]]
    add(table(["Item", "Reason"], rows, [0, 66]))

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Several pins can share the worst voltage. The one that the ir check names
# is taken, once its drop is seen to be the largest in the voltage file.
def named_worst(entry, net, nodes, bands, folder):
    items = [item for item in entry["ir_items"] if item.get("name") == f"drop/{net}"]
    if len(items) != 1:
        fail(f"{folder}/report.json has no ir item drop/{net}")
    match = re.search(r"([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", items[0].get("text", ""))
    if not match:
        fail(f"{folder}/report.json: unparsed ir item '{items[0].get('text')}'")
    instance, x, y = match.group(2), float(match.group(3)), float(match.group(4))
    worst = float(np.max(nodes["drop"]))
    candidates = [index for index, name in enumerate(nodes["names"])
                  if name.rsplit("/", 1)[0] == instance and abs(nodes["x"][index] - x) < 0.01
                  and abs(nodes["y"][index] - y) < 0.01]
    if not candidates:
        fail(f"{folder}: the pin {instance} that the ir check names is not in {net}.voltage.csv")
    index = candidates[0]
    if abs(nodes["drop"][index] - worst) > 0.001:
        fail(f"{folder}: {instance} has {nodes['drop'][index]:.3f} mV, the worst {net} pin {worst:.3f} mV")
    region, place = place_of(x, y, bands)
    return {"drop": float(nodes["drop"][index]), "x": x, "y": y, "pin": nodes["names"][index],
            "region": region, "place": place}


def other(key):
    return WORKLOADS[1][0] if key == WORKLOADS[0][0] else WORKLOADS[0][0]


# ============================================================================
# Main
# ============================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Static drop report from both power-virus sign-off runs")
    parser.add_argument("--run", required=True, help="label of the run that made the folders, as in runs/README.rst")
    parser.add_argument("--workload", default="build/signoff/zlin_l2vc", help="sign-off folder of the workload run")
    parser.add_argument("--bist", default="build/signoff/zlin_l2vc-bist", help="sign-off folder of the BIST run")
    parser.add_argument("--odb", default="build/pnr/6_final.odb")
    parser.add_argument("--pads", default="flow/padring.tsv")
    parser.add_argument("--flow", nargs="+", default=["flow/common.tcl", "flow/pdn.tcl"],
                        help="flow scripts that set the grid")
    parser.add_argument("--figures", default="build/signoff/ir_report.json", help="all figures, as JSON")
    parser.add_argument("--out", default="doc/ir_report.rst")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        fail("the run label is empty")
    if not os.path.isfile(arguments.odb):
        fail(f"no database {arguments.odb}")

    odb_hash = sha256(arguments.odb)
    layout = read_layout(arguments.odb)
    bands = floorplan_bands(layout)
    settings = read_settings(arguments.flow)
    grid = describe_grid(layout, settings)
    positions = read_pad_list(arguments.pads)
    south_feeds = sum(1 for entry in positions.values()
                      if entry["side"] == "S" and entry["cell"] in (PAD_CELLS["VDD"], PAD_CELLS["VSS"]))
    clock_pins = [{"macro": short_macro_name(pin["macro"]), "pin": pin["pin"],
                   "x": (pin["box"][0] + pin["box"][2]) / 2, "y": (pin["box"][1] + pin["box"][3]) / 2}
                  for pin in layout["clock_pins"]]

    # Each run
    folders = {"workload": arguments.workload, "bist": arguments.bist}
    workloads, nodes, sources, clock = {}, {}, {}, {}
    max_segment_ma = 0.0
    pad_sum_error = 0.0
    for key, label, _ in WORKLOADS:
        folder = folders[key]
        entry = read_signoff(folder, odb_hash)
        entry["worst"], entry["pad_ma"], entry["solver"] = {}, {}, {}
        for net in NETS:
            solver = read_solver_log(os.path.join(folder, "ir", f"{net}.log"))
            entry["solver"][net] = solver
            max_segment_ma = max(max_segment_ma, 1000.0 * solver["Maximum current"])
            boxes = read_sources(os.path.join(folder, "ir", f"{net}.tcl"), layout["dbu"])
            matched = match_sources(boxes, net, layout, positions)
            if net in sources and [s["pad"] for s in sources[net]] != [s["pad"] for s in matched]:
                fail(f"the {net} sources of {folder} differ from those of the other run")
            sources[net] = matched
            entry["pad_ma"][net] = source_currents(os.path.join(folder, "ir", f"{net}.current.csv"), boxes)

            all_nodes = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"), net)
            inside = core_nodes(all_nodes, layout["core"])
            nodes[(key, net)] = inside
            entry["worst"][net] = named_worst(entry, net, all_nodes, bands, folder)
            if abs(entry["worst"][net]["drop"] - 1000.0 * solver["Worstcase IR drop"]) > 0.01:
                fail(f"{folder}: the worst {net} pin differs from the solver's own figure")

        # The solver's power must be the run's power less the pad cells'.
        core_mw = 1000.0 * entry["solver"]["VDD"]["Total power"]
        expected = entry["figures"]["power_mw"] - entry["figures"]["pad_power_mw"]
        if abs(core_mw - expected) > 0.01 * expected:
            fail(f"{folder}: the solver spread {core_mw:.2f} mW, the run's core power is {expected:.2f} mW")
        entry["core_mw"] = expected
        for net in NETS:
            total = sum(entry["pad_ma"][net])
            error = abs(total - expected / SUPPLY_V) / (expected / SUPPLY_V)
            if error > 0.005:
                fail(f"{folder}: the {net} pads carry {total:.3f} mA, the core draws {expected / SUPPLY_V:.3f} mA")
            pad_sum_error = max(pad_sum_error, 100.0 * error)
        workloads[key] = entry
        clock[key] = read_clock_cells(folder)

    # Power virus of each rail
    first, second = (key for key, _, _ in WORKLOADS)
    core_virus = first if workloads[first]["core_mw"] >= workloads[second]["core_mw"] else second
    io_virus = first if workloads[first]["figures"]["pad_power_mw"] >= \
        workloads[second]["figures"]["pad_power_mw"] else second
    matches = all(workloads[core_virus]["worst"][net]["drop"] >= workloads[other(core_virus)]["worst"][net]["drop"]
                  for net in NETS)
    virus = {"core": core_virus, "io": io_virus, "core_matches_drop": matches}

    # Hot spots of the core power virus
    feeds = {net: sources[net] for net in NETS}
    straps = {net: [(wire["box"][0] + wire["box"][2]) / 2 for wire in layout["wires"]
                    if wire["net"] == net and wire["type"] == "STRIPE" and wire["layer"] == "TopMetal1"]
              for net in NETS}
    hot_spots = {}
    for net in NETS:
        spots = region_worst(nodes[(core_virus, net)], bands)
        for spot in spots:
            spot["region"], spot["place"] = place_of(spot["x"], spot["y"], bands)
            local = spot["drop"] - surrounding_median(nodes[(core_virus, net)], spot["x"], spot["y"], 100.0)
            spot["local_mv"] = local
            spot["cause"] = rail_cause(spot, net, feeds[net], south_feeds, bands, straps)
            spot["verdict"] = verdict(spot["drop"], RAIL_LIMIT_PCT)
        hot_spots[net] = spots

    clock_virus = max((key for key, _, _ in WORKLOADS), key=lambda key: clock[key]["cells"][0]["sum"])
    cells = clock[clock_virus]["cells"]
    chosen = cells[:5]
    for kind in ("gate", "delay", "inverter"):
        of_kind = [cell for cell in cells if cell["kind"] == kind]
        if of_kind and of_kind[0] not in chosen:
            chosen.append(of_kind[0])
    hot_clock = []
    for cell in chosen:
        around = sum(surrounding_median(nodes[(clock_virus, net)], cell["x"], cell["y"], 50.0) for net in NETS)
        cause, cluster, pin_distance, own = clock_cause(cell, cells, clock_pins, feeds["VDD"], around)
        region, place = place_of(cell["x"], cell["y"], bands)
        hot_clock.append(dict(cell, region=region, place=place, cause=cause, cluster=cluster,
                              clock_pin_um=pin_distance, own_mv=own, verdict=verdict(cell["sum"], CLOCK_LIMIT_PCT)))

    # Core supply pads by edge
    edges = {"N": "north", "S": "south", "W": "west", "E": "east"}
    feed_sides = sorted({entry["side"] for entry in positions.values() if entry["cell"] == PAD_CELLS["VDD"]},
                        key="NSWE".index)
    names_of_sides = [edges[side] for side in feed_sides if side not in "WE"]
    if "W" in feed_sides and "E" in feed_sides:
        names_of_sides.append("short")
    else:
        names_of_sides += [edges[side] for side in feed_sides if side in "WE"]
    feed_summary = {"count": len(sources["VDD"]),
                    "edges": f"{joined(names_of_sides)} edge" + ("s" if len(names_of_sides) > 1 or
                                                                  "short" in names_of_sides else "")}

    # I/O supply bound
    io_pads = sum(1 for entry in positions.values() if entry["cell"] == PAD_CELLS["IOVDD"])
    bound = workloads[io_virus]["figures"]["pad_power_mw"] / IO_SUPPLY_V
    io = {"bound_ma": bound, "pads": io_pads, "mean_ma": bound / io_pads if io_pads else float("nan")}

    data = {"run": arguments.run.strip(), "odb": arguments.odb, "odb_shown": shown(arguments.odb),
            "odb_hash": odb_hash, "settings": settings, "grid": grid, "virus": virus, "sources": sources,
            "pad_sum_error_pct": pad_sum_error, "io": io, "max_segment_ma": max_segment_ma,
            "hot_spots": hot_spots, "hot_clock": hot_clock, "clock_virus": clock_virus, "feeds": feed_summary,
            "clock": {key: {"verdict": value["verdict"], "limit_mv": value["limit_mv"], "count": len(value["cells"]),
                            "cells": value["cells"][:10]} for key, value in clock.items()},
            "workloads": {key: {field: value for field, value in entry.items() if field != "ir_items"}
                          for key, entry in workloads.items()}}

    for entry in data["workloads"].values():
        entry["folder"] = shown(entry["folder"])
    if os.path.dirname(arguments.figures):
        os.makedirs(os.path.dirname(arguments.figures), exist_ok=True)
    with open(arguments.figures, "w") as handle:
        json.dump(data, handle, indent=1, default=float)
    write_document(arguments.out, data)

    for key, label, _ in WORKLOADS:
        for net in NETS:
            worst = workloads[key]["worst"][net]
            print(f"ir_report: {label} {net} worst {worst['drop']:.2f} mV at ({worst['x']:.1f}, {worst['y']:.1f}) "
                  f"{worst['region']}, {worst['place']}; pads "
                  + " ".join(f"{source['position']} {amps:.2f}" for source, amps in
                             zip(sources[net], workloads[key]["pad_ma"][net])) + " mA")
        print(f"ir_report: {label} clock cells worst {clock[key]['cells'][0]['sum']:.2f} mV "
              f"at {clock[key]['cells'][0]['instance']}, {clock[key]['verdict']}")
    print(f"ir_report: wrote {arguments.out} and {arguments.figures}")


if __name__ == "__main__":
    main()
