#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py
# Static drop maps of VDD and VSS over the die
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import os
import subprocess
import sys
import tempfile

import numpy as np
import klayout.db as kdb
import klayout.lay as klay

SUPPLY_V = 1.2

# Colour scale stops, low to high drop
COLOURS = [(0.00, 0x30123B), (0.15, 0x4662D7), (0.30, 0x36AAF9), (0.45, 0x1AE4B6),
           (0.60, 0x72FE5E), (0.75, 0xC8EF34), (0.85, 0xFABA39), (0.93, 0xF66B19),
           (1.00, 0x7A0403)]

LAYOUT_TCL = r"""
read_db $::env(IR_MAP_ODB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
proc box_line {kind name box} {
  puts [format "IRMAP %s %s %.3f %.3f %.3f %.3f" $kind $name \
    [expr {[$box xMin] * $::scale}] [expr {[$box yMin] * $::scale}] \
    [expr {[$box xMax] * $::scale}] [expr {[$box yMax] * $::scale}]]
}
box_line die  [$block getName] [$block getDieArea]
box_line core [$block getName] [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { box_line macro [$inst getName] [$inst getBBox] }
}
"""


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================

def read_layout(odb):
    if not os.path.isfile(odb):
        fail(f"no database {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LAYOUT_TCL)
    environment = dict(os.environ, IR_MAP_ODB=odb, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", script.name], env=environment,
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    boxes = {"die": [], "core": [], "macro": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[0] == "IRMAP":
            name = fields[2].replace("\\", "")
            boxes[fields[1]].append((name, tuple(float(value) for value in fields[3:])))
    if result.returncode != 0 or len(boxes["die"]) != 1:
        fail(f"openroad could not read the die from {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return boxes


def read_voltages(path, net):
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                instance, terminal, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}:{number}: unparsed line {row}")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            points.append((x, y, 1000.0 * drop, instance.replace("\\", ""), terminal))
    if not points:
        fail(f"{path}: no nodes")
    return points


# ============================================================================
# Drawing
# ============================================================================

def nice_ceiling(value):
    if value <= 0:
        return 1.0
    magnitude = 10 ** math.floor(math.log10(value))
    for step in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if value <= step * magnitude:
            return step * magnitude
    return 10 * magnitude


def add_text(cell, layer, string, x, y, centred=False, middle=False):
    text = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
    if centred:
        text.halign = kdb.HAlign.HAlignCenter
    if middle:
        text.valign = kdb.VAlign.VAlignCenter
    cell.shapes(layer).insert(text)


def colour_image(columns, rows, values, left, bottom, pixel_width, pixel_height):
    image = klay.Image(columns, rows, values)
    image.pixel_width = pixel_width
    image.pixel_height = pixel_height
    image.trans = kdb.DCplxTrans(1.0, 0.0, False, kdb.DVector(left, bottom))
    image.min_value = 0.0
    image.max_value = 1.0
    mapping = image.data_mapping
    mapping.clear_colormap()
    for value, colour in COLOURS:
        mapping.add_colormap_entry(value, colour)
    image.data_mapping = mapping
    image.z_position = -1
    return image


def heat_image(points, die, bin_um, full_scale):
    x0, y0, x1, y1 = die
    columns = max(1, int(math.ceil((x1 - x0) / bin_um)))
    rows = max(1, int(math.ceil((y1 - y0) / bin_um)))
    grid = np.full((rows, columns), -np.inf)
    xs = np.array([point[0] for point in points])
    ys = np.array([point[1] for point in points])
    drops = np.array([point[2] for point in points])
    column = np.clip(((xs - x0) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((ys - y0) / bin_um).astype(int), 0, rows - 1)
    np.maximum.at(grid, (row, column), drops)
    filled = np.isfinite(grid)
    values = np.clip(np.where(filled, grid, 0.0) / full_scale, 0.0, 1.0)
    image = colour_image(columns, rows, values.ravel().tolist(), x0, y0, bin_um, bin_um)
    image.mask_data = filled.ravel().tolist()
    return image


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def draw(points, boxes, net, name, path, bin_um, scale_mv, width_px):
    die = boxes["die"][0][1]
    x0, y0, x1, y1 = die
    worst = max(points, key=lambda point: point[2])
    full_scale = scale_mv if scale_mv else nice_ceiling(worst[2])

    # Frame in um, with room for two title lines above and the scale below
    resolution = 0.5
    um_per_px = 1.04 * (x1 - x0) / width_px
    line = 34.0 * um_per_px
    frame = kdb.DBox(x0 - 0.02 * (x1 - x0), y0 - 5.2 * line, x1 + 0.02 * (x1 - x0), y1 + 3.2 * line)
    height_px = int(round(frame.height() / um_per_px))

    view = klay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    view.select_cell(top.cell_index(), index)
    die_layer = layout.layer(1, 0)
    core_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    marker_layer = layout.layer(4, 0)
    text_layer = layout.layer(5, 0)

    top.shapes(die_layer).insert(kdb.DBox(*die))
    for _, box in boxes["core"]:
        top.shapes(core_layer).insert(kdb.DBox(*box))

    # Macros draw their current through a few pins, each labelled with its worst drop.
    macro_names = {name for name, _ in boxes["macro"]}
    macro_drops = {}
    for point in points:
        if point[3] in macro_names:
            macro_drops[point[3]] = max(macro_drops.get(point[3], 0.0), point[2])
    for macro, box in boxes["macro"]:
        top.shapes(macro_layer).insert(kdb.DBox(*box))
        if macro in macro_drops:
            add_text(top, text_layer, f"{macro_drops[macro]:.2f} mV", 0.5 * (box[0] + box[2]),
                     0.5 * (box[1] + box[3]), centred=True, middle=True)

    # Macro and pad pins are single points, so only core cell pins are mapped.
    core = boxes["core"][0][1]
    cells = [point for point in points
             if inside(point, core) and not any(inside(point, box) for _, box in boxes["macro"])]
    view.insert_image(heat_image(cells or points, die, bin_um, full_scale))

    # Worst point
    wx, wy = worst[0], worst[1]
    arm = 1.2 * line
    thick = 2.0 * um_per_px
    top.shapes(marker_layer).insert(kdb.DBox(wx - arm, wy - thick, wx + arm, wy + thick))
    top.shapes(marker_layer).insert(kdb.DBox(wx - thick, wy - arm, wx + thick, wy + arm))
    ring = kdb.Region(kdb.DPolygon.ellipse(kdb.DBox(wx - arm, wy - arm, wx + arm, wy + arm), 64).to_itype(0.001))
    hole = kdb.DBox(wx - arm + 2 * thick, wy - arm + 2 * thick, wx + arm - 2 * thick, wy + arm - 2 * thick)
    ring -= kdb.Region(kdb.DPolygon.ellipse(hole, 64).to_itype(0.001))
    top.shapes(marker_layer).insert(ring)

    # Titles
    kind = "drop" if net == "VDD" else "rise"
    percent = 100.0 * worst[2] / (1000.0 * SUPPLY_V)
    add_text(top, text_layer, f"{net} static {kind}, {name} run", x0, y1 + 1.9 * line)
    add_text(top, text_layer,
             f"worst {worst[2]:.2f} mV ({percent:.3f} % of {SUPPLY_V:.1f} V) at "
             f"x {wx:.1f} um, y {wy:.1f} um, pin {worst[3]}/{worst[4]}", x0, y1 + 0.6 * line)

    # Colour scale
    left = x0 + 0.15 * (x1 - x0)
    width = 0.70 * (x1 - x0)
    bottom = y0 - 2.2 * line
    steps = 256
    view.insert_image(colour_image(steps, 1, [step / (steps - 1) for step in range(steps)],
                                   left, bottom, width / steps, 1.2 * line))
    top.shapes(die_layer).insert(kdb.DBox(left, bottom, left + width, bottom + 1.2 * line))
    ticks = 5
    for tick in range(ticks + 1):
        millivolts = full_scale * tick / ticks
        x = left + width * tick / ticks
        top.shapes(die_layer).insert(kdb.DBox(x - thick / 2, bottom - 0.3 * line, x + thick / 2, bottom))
        add_text(top, text_layer, f"{millivolts:.2f} mV", x, bottom - 1.2 * line, centred=True)
        add_text(top, text_layer, f"{100.0 * millivolts / (1000.0 * SUPPLY_V):.3f} %", x,
                 bottom - 2.2 * line, centred=True)
    add_text(top, text_layer, f"{net} {kind}", x0, bottom + 0.2 * line)

    styles = {die_layer: (0x000000, 2, False), core_layer: (0x909090, 1, False),
              macro_layer: (0x000000, 2, False), marker_layer: (0xE00000, 1, True),
              text_layer: (0x000000, 0, True)}
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        colour, line_width, solid = styles[properties.layer_index()]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.width = line_width
        properties.dither_pattern = 0 if solid else 1
        node.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("apply-text-trans", "false")
    view.set_config("text-font", "0")
    view.max_hier()
    view.save_image_with_options(path, width_px, height_px, 0, 1, resolution, frame, False)
    return worst, full_scale


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Static drop maps from signoff's ir voltages")
    parser.add_argument("ir_dir", help="the ir folder of a signoff run")
    parser.add_argument("--name", required=True, help="workload name in titles and file names")
    parser.add_argument("--odb", default=os.environ.get("ODB", "build/pnr/6_final.odb"))
    parser.add_argument("--out", default="runs", help="folder of the pictures")
    parser.add_argument("--bin", type=float, default=10.0, help="map resolution in um")
    parser.add_argument("--scale-mv", type=float, default=0.0, help="full scale; default: the worst drop")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    arguments = parser.parse_args()

    voltages = {net: read_voltages(os.path.join(arguments.ir_dir, f"{net}.voltage.csv"), net)
                for net in ("VDD", "VSS")}
    boxes = read_layout(arguments.odb)
    os.makedirs(arguments.out, exist_ok=True)
    for net, points in voltages.items():
        path = os.path.join(arguments.out, f"ir_{arguments.name}_{net.lower()}.png")
        worst, full_scale = draw(points, boxes, net, arguments.name, path, arguments.bin,
                                 arguments.scale_mv, arguments.width)
        print(f"ir_map: {path}: {len(points)} nodes, worst {worst[2]:.2f} mV "
              f"({100.0 * worst[2] / (1000.0 * SUPPLY_V):.3f} %) at ({worst[0]:.1f}, {worst[1]:.1f}) "
              f"{worst[3]}/{worst[4]}, scale 0 to {full_scale:g} mV")


if __name__ == "__main__":
    main()
