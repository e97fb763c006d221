# ----------------------------------------------------------------------------
# gds.py
# Routed DEF to GDS with seal ring and fill
# ----------------------------------------------------------------------------

import collections
import os
import re
import sys
import time

import pya

start = time.time()


def fail(message):
    print("FLOW-FAIL " + message)
    sys.exit(1)


def log(message):
    print("[%6.1f s] %s" % (time.time() - start, message), flush=True)


# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

def_path = globals().get("def")
gds_path = globals().get("out")
if not def_path or not gds_path:
    fail("give the DEF and the GDS as -rd def=PATH -rd out=PATH")
for name in ("FLOW_HOME", "PDK_ROOT"):
    if name not in os.environ:
        fail(name + " is not set")

common = open("flow/common.tcl").read()


def tcl_value(name):
    match = re.search(r"^set\s+%s\s+(\S+)" % name, common, re.M)
    if not match:
        fail("flow/common.tcl does not set " + name)
    return match.group(1)


design      = tcl_value("design")
seal_margin = float(tcl_value("seal_margin"))
macros      = [tcl_value("tag_macro"), tcl_value("data_macro")]
threads     = 2

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_dir = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram"

lef_files = [platform + "/lef/sg13g2_tech.lef",
             platform + "/lef/sg13g2_stdcell.lef",
             platform + "/lef/sg13g2_io.lef",
             platform + "/lef/bondpad_70x70.lef"]
lef_files += ["%s/lef/%s.lef" % (sram_dir, name) for name in macros]

gds_files = [platform + "/gds/sg13g2_stdcell.gds",
             platform + "/gds/sg13g2_io.gds",
             platform + "/gds/bondpad_70x70.gds"]
gds_files += ["%s/gds/%s.gds" % (sram_dir, name) for name in macros]

for path in [def_path] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail("missing " + path)

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# The platform's .lyt finds its LEFs and map relative to the DEF's folder and
# drops the vias of a DEF streamed from anywhere else with only a warning, so
# every path is given here in full.
tech = pya.Technology()
tech.load(platform + "/sg13g2.lyt")
options = tech.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    fail("the DEF has no design " + design)
dbu = layout.dbu
log("read " + def_path)


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# ----------------------------------------------------------------------------
# Wires, vias and pins against the DEF text
# ----------------------------------------------------------------------------

text = open(def_path).read()


def def_section(name):
    match = re.search(r"^%s\s.*?^END %s\s*$" % (name, name), text, re.M | re.S)
    return match.group(0) if match else ""


metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126, "TopMetal2": 134}

# Each segment, RECT and pin port becomes one shape on the layer's drawing
# datatype, and each via one instance of its VIA_ cell. A path that goes on
# past a via continues on the via's other layer, as the router writes the
# nets that it took over from a routed database.
def via_layers(name):
    found = re.match(r"(?:Via|via)(\d)_(\d_)?", name)
    if found:
        bottom = int(found.group(1))
        return metals[bottom - 1], metals[bottom]
    found = re.match(r"TopVia(\d)_", name)
    if found:
        bottom = int(found.group(1)) + 4
        return metals[bottom - 1], metals[bottom]
    return None


def_shapes = collections.Counter()
def_vias = collections.Counter()
for name in ("SPECIALNETS", "NETS"):
    tokens = def_section(name).split()
    index = 0
    wire_layer = None
    points = 0
    via = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            wire_layer = tokens[index + 1]
            if wire_layer not in numbers:
                fail("DEF wire on unknown layer %s" % wire_layer)
            index += 2
            if name == "SPECIALNETS" and tokens[index].isdigit():
                index += 1
            points = 0
        elif token in (";", "-"):
            wire_layer = None
            index += 1
        elif wire_layer is None:
            index += 1
        elif token == "(":
            if points > 0:
                def_shapes[wire_layer] += 1
            points += 1
            index = tokens.index(")", index) + 1
        elif token == "RECT":
            def_shapes[wire_layer] += 1
            index += 7
        elif token == "+":
            if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                wire_layer = None
                index += 1
        elif token == "DO":
            def_vias[via] += int(tokens[index + 1]) * int(tokens[index + 3]) - 1
            index += 7
        elif token in ("VIRTUAL", "POLYGON"):
            fail("DEF wire statement %s is not counted" % token)
        else:
            via = token
            def_vias[via] += 1
            index += 1
            layers = via_layers(via)
            if layers is not None and wire_layer in layers:
                wire_layer = layers[1] if wire_layer == layers[0] else layers[0]
            elif index < len(tokens) and tokens[index] not in (";", "-", "NEW", "+"):
                fail("DEF path goes on past via %s from %s" % (via, wire_layer))

for match in re.finditer(r"\+ LAYER (\S+)", def_section("PINS")):
    def_shapes[match.group(1)] += 1

def_fills = collections.Counter()
fill_layer = None
for line in def_section("FILLS").splitlines():
    found = re.search(r"- LAYER (\S+)", line)
    if found:
        fill_layer = found.group(1)
    def_fills[fill_layer] += len(re.findall(r"\bRECT\b|\bPOLYGON\b", line))

gds_vias = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        gds_vias[name[4:]] += instance.size()

misses = []
for name in metals:
    drawn = top.shapes(layer(numbers[name], 0)).size()
    filled = top.shapes(layer(numbers[name], 22)).size()
    if drawn != def_shapes[name] or filled != def_fills[name]:
        misses.append("%s: %d wires and %d fill shapes in the DEF, %d and %d in the GDS"
                      % (name, def_shapes[name], def_fills[name], drawn, filled))
for name in sorted(set(def_vias) | set(gds_vias)):
    cell = layout.cell("VIA_" + name)
    if cell is None or cell.is_empty() or def_vias[name] != gds_vias[name]:
        misses.append("via %s: %d in the DEF, %d in the GDS" % (name, def_vias[name], gds_vias[name]))
if misses:
    fail("the GDS does not hold the DEF's wiring: " + "; ".join(misses))
log("%d wires and pins, %d vias, all in the GDS"
    % (sum(def_shapes.values()), sum(def_vias.values())))

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF reader gives each master its LEF view. Those are emptied and marked
# as ghosts, so that the kit's GDS fills them, and a shared subcell of the two
# SRAMs is read only once.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

library = pya.LoadLayoutOptions()
library.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, library)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

masters = collections.Counter()
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    masters[cell.name] += instance.size()
    if cell.is_ghost_cell() or cell.is_empty():
        empty.add(cell.name)
components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
if empty:
    fail("cells without a layout: " + " ".join(sorted(empty)))
if not components or int(components.group(1)) != sum(masters.values()):
    fail("%s components in the DEF, %d cell instances in the GDS"
         % (components.group(1) if components else "no", sum(masters.values())))
log("%d cells of %d masters, each with its layout" % (sum(masters.values()), len(masters)))
del text

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

outline = layer(189, 4)
die = pya.Box()
for shape in top.shapes(outline).each():
    die += shape.bbox()
if die.empty():
    fail("the DEF has no die area")

# The kit's PCell takes w along y and l along x, inside an edge box on each
# side, so the ring's boundary is the die.
seal_library = pya.Library.library_by_name("SG13_dev")
if seal_library is None:
    fail("the kit's SG13_dev library is not loaded (run klayout -n sg13g2 -zz with KLAYOUT_PATH set)")
seal_pcell = seal_library.layout().pcell_declaration("sealring")
edge_box = None
for parameter in seal_pcell.get_parameters():
    if parameter.name == "edgeBox":
        edge_box = float(re.sub("[a-zA-Z]+", "", parameter.default))
if edge_box is None:
    fail("the kit's seal ring has no edgeBox parameter")
width  = die.width() * dbu - 2 * edge_box
height = die.height() * dbu - 2 * edge_box
seal = layout.add_pcell_variant(seal_library, seal_pcell.id(),
                                {"l": "%.3fu" % width, "w": "%.3fu" % height})

design_box = pya.Box()
for index in layout.layer_indexes():
    if index != outline:
        design_box += top.bbox(index)
top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))

seal_cell = layout.cell(seal)
boundary = seal_cell.bbox(layer(39, 4)).moved(die.p1 - pya.Point())
ring = pya.Region(seal_cell.begin_shapes_rec(layer(39, 0))).moved(die.p1 - pya.Point())
inside = ring.holes()
if boundary != die:
    fail("seal ring boundary %s is not the die %s" % (boundary, die))

# The ring with its 4.9 um clearance (Seal.b) must fit in the margin that the
# floorplan leaves, and the design must keep to that margin.
margin = die.enlarged(-um(seal_margin), -um(seal_margin))
if not margin.inside(inside.sized(-um(4.9)).bbox()):
    fail("the seal ring does not fit in the %.1f um seal margin" % seal_margin)
if not design_box.inside(margin):
    fail("the design %s reaches into the seal margin %s" % (design_box, margin))
log("seal ring %.1f x %.1f um, inner edge %.1f um from the die, design from %.1f um"
    % (die.width() * dbu, die.height() * dbu, (inside.bbox().left - die.left) * dbu,
       (design_box.left - die.left) * dbu))


# ----------------------------------------------------------------------------
# Fill keep-outs
# ----------------------------------------------------------------------------

lef_text = open(lef_files[1]).read()
std_cells = set(re.findall(r"^MACRO (\S+)", lef_text, re.M))
spacers = set(re.findall(r"^MACRO (\S+)\s[^M]*?CLASS CORE SPACER", lef_text, re.M))
del lef_text

# Pad cells, bond pads and SRAMs are kept clear on every layer, and every
# cell on the device layers, so that no fill lies inside a cell. Metal1 fill
# goes only between the rails of spacer cells, clear of the Metal1 of every
# other cell. The boxes sit in a layout of their own, whose shape index finds
# those near a tile.
keep = pya.Layout()
keep.dbu = dbu
keep_cell = keep.create_cell("keep")
cell_boxes = keep.layer(1, 0)
hard_boxes = keep.layer(2, 0)
logic_boxes = keep.layer(3, 0)
hard_cells = set()
logic_cells = set()
placed_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or instance.cell_index == seal:
        continue
    box = instance.bbox()
    placed_cells.add(instance.cell_index)
    keep_cell.shapes(cell_boxes).insert(box)
    if name not in std_cells:
        keep_cell.shapes(hard_boxes).insert(box)
        hard_cells.add(instance.cell_index)
    elif name not in spacers:
        keep_cell.shapes(logic_boxes).insert(instance.cell.bbox(layer(8, 0)).transformed(instance.trans))
        logic_cells.add(instance.cell_index)

interior = inside.sized(-um(5.0))

# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------

# The kit's device pattern: Activ with GatPoly across it and 0.2 um beyond
# each side, in three sizes.
Unit = collections.namedtuple("Unit", "name width height gap shapes")
device_units = [
    Unit("device_5p0", 5.0, 5.0, 1.0, [((1, 22), (0.2, 0.0, 4.8, 5.0)), ((5, 22), (0.0, 1.0, 5.0, 4.0))]),
    Unit("device_2p4", 2.4, 2.4, 1.0, [((1, 22), (0.2, 0.0, 2.2, 2.4)), ((5, 22), (0.0, 0.5, 2.4, 1.9))]),
    Unit("device_1p4", 1.4, 1.1, 1.0, [((1, 22), (0.2, 0.0, 1.2, 1.1)), ((5, 22), (0.0, 0.2, 1.4, 0.9))]),
]
device_space = [((1, 0), 1.2), ((5, 0), 1.2), ((6, 0), 1.2), ((14, 0), 1.2), ((7, 21), 1.2),
                ((28, 0), 1.2), ((31, 0), 1.2), ((32, 0), 1.2), ((26, 0), 1.2), ((46, 21), 1.6),
                ((1, 22), 1.0), ((5, 22), 1.0), ((1, 23), 0.0), ((5, 23), 0.0)]


def metal_units(number, passes):
    return [Unit("%d_%g" % (number, size), size, size, gap, [((number, 22), (0.0, 0.0, size, size))])
            for size, gap in passes]


def metal_space(number, space, trans):
    return [((number, 0), space), ((number, 2), space), ((number, 22), space), ((number, 23), 0.0),
            ((number, 24), space), ((26, 0), trans), ((160, 0), 0.0)]


# A group names the drawn layers that its fill keeps away from, the keep-out
# boxes with their margin, and the cells whose own shapes those boxes cover.
# Metal2 fill is dense, because its routing alone covers 15% of the die. On
# Metal3 to Metal5 the large squares stand further apart, to stay below the
# 60% limit, while the small ones between the wires lift the 800 um windows
# over the SRAM rows, which carry only the SRAMs' own straps, above 25%.
# TopMetal fill is 5 um wide and 10 um long, so it never forms a line wider
# than 5 um, and it keeps 5.2 um from TopMetal2 lines that are wider, so
# that TM2.bR holds whatever the parallel run.
Group = collections.namedtuple("Group", "name units space keepout skip wide")
groups = [Group("Activ+GatPoly", device_units, device_space, [(cell_boxes, 1.2)], placed_cells, 0.0)]
dense = ((4.5, 0.6), (2.0, 0.6), (1.2, 0.6))
groups.append(Group("Metal1", metal_units(8, dense), metal_space(8, 0.5, 1.5),
                    [(hard_boxes, 1.0), (logic_boxes, 0.5)], hard_cells | logic_cells, 0.0))
groups.append(Group("Metal2", metal_units(10, dense), metal_space(10, 0.5, 1.5),
                    [(hard_boxes, 1.0)], hard_cells, 0.0))
for name, coarse in (("Metal3", (4.0, 2.0)), ("Metal4", (4.0, 2.0)), ("Metal5", (4.5, 1.0))):
    number = numbers[name]
    groups.append(Group(name, metal_units(number, (coarse,) + dense[1:]), metal_space(number, 0.5, 1.5),
                        [(hard_boxes, 1.0)], hard_cells, 0.0))
for name, wide in (("TopMetal1", 0.0), ("TopMetal2", 5.2)):
    number = numbers[name]
    units = [Unit("%d_5x10" % number, 5.0, 10.0, 3.2, [((number, 22), (0.0, 0.0, 5.0, 10.0))])]
    groups.append(Group(name, units, metal_space(number, 3.2, 8.1),
                        [(hard_boxes, max(3.2, wide))], hard_cells, wide))

# Units are placed in a layout of their own. The placement box holds half the
# gap on each side, so units of neighbouring polygons and tiles keep the
# whole gap, and drawn shapes grow by the spacing less that half gap. Each
# unit is then moved down onto the 5 nm grid, by 4 nm at most, which the
# spacings allow for.
scratch_layout = pya.Layout()
scratch_layout.dbu = dbu
scratch = scratch_layout.create_cell("scratch")
grid = um(0.005)
tile_size = um(200.0)
bounds = interior.bbox()
fill = collections.defaultdict(pya.Region)

for group in groups:
    reach = um(max([space for _, space in group.space] + [group.wide + 2.5]))
    half_gap = min(unit.gap for unit in group.units) / 2
    skip = list(group.skip)
    units = []
    for unit in group.units:
        cell = scratch_layout.create_cell(unit.name)
        boxes = []
        for (number, datatype), (x0, y0, x1, y1) in unit.shapes:
            box = pya.Box(um(x0), um(y0), um(x1), um(y1))
            cell.shapes(scratch_layout.layer(number, datatype)).insert(box)
            boxes.append(((number, datatype), box))
        half = um(unit.gap / 2)
        frame = pya.Box(-half, -half, um(unit.width) + half, um(unit.height) + half)
        units.append((cell.cell_index(), frame, boxes))

    for y in range(bounds.bottom, bounds.top, tile_size):
        for x in range(bounds.left, bounds.right, tile_size):
            tile = pya.Box(x, y, min(x + tile_size, bounds.right), min(y + tile_size, bounds.top))
            area = interior & pya.Region(tile)
            for index, margin in group.keepout:
                near = pya.Region(keep_cell.begin_shapes_rec_touching(index, tile.enlarged(um(margin), um(margin))))
                area -= near.sized(um(margin - half_gap))
            if area.is_empty():
                continue

            search = tile.enlarged(reach, reach)
            for (number, datatype), space in group.space:
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                shapes = top.begin_shapes_rec_touching(index, search)
                shapes.unselect_cells(skip)
                blocked = pya.Region(shapes)
                if not blocked.is_empty():
                    area -= blocked.sized(um(max(space - half_gap, 0.0)))
            if group.wide > 0:
                shapes = top.begin_shapes_rec_touching(layer(numbers[group.name], 0), search)
                shapes.unselect_cells(skip)
                lines = pya.Region(shapes).sized(-um(2.5)).sized(um(2.5))
                area -= lines.sized(um(group.wide - half_gap))

            for cell_index, frame, boxes in units:
                if area.is_empty():
                    break
                rest = pya.Region()
                unfilled = pya.Region()
                scratch.fill_region(area, cell_index, frame, pya.Vector(frame.width(), 0),
                                    pya.Vector(0, frame.height()), None, rest, pya.Vector(0, 0), unfilled)
                for instance in scratch.each_inst():
                    for trans in instance.cell_inst.each_trans():
                        shift = pya.Trans(trans.disp.x - trans.disp.x % grid, trans.disp.y - trans.disp.y % grid)
                        for key, box in boxes:
                            fill[key].insert(box.transformed(shift))
                scratch.clear_insts()
                area = rest + unfilled
    log("%s fill placed" % group.name)

del scratch_layout, keep


# ----------------------------------------------------------------------------
# Density over the die
# ----------------------------------------------------------------------------

# The fill placed here overlaps neither drawn shapes nor other fill, so its
# area adds to the merged area of the layer before it goes in.


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


density_layers = [("Activ", 1), ("GatPoly", 5)] + [(name, numbers[name]) for name in metals]
density = {}
for name, number in density_layers:
    processor = pya.TilingProcessor()
    processor.input("drawn", layout, top.cell_index(), layer(number, 0))
    processor.input("filled", layout, top.cell_index(), layer(number, 22))
    processor.tile_size(200.0, 200.0)
    processor.threads = threads
    total = AreaSum()
    processor.output("total", total)
    processor.queue("_output(total, ((drawn + filled) & Region.new(_tile.bbox)).area)")
    processor.execute("density of " + name)
    density[name] = (total.total + fill[(number, 22)].area()) / die.area()
log("densities measured")

for key, region in sorted(fill.items()):
    top.shapes(layer(*key)).insert(region)

# ----------------------------------------------------------------------------
# GDS and report
# ----------------------------------------------------------------------------

# No time stamps and no PCell context, so that a rerun writes the same file
save = pya.SaveLayoutOptions()
save.write_context_info = False
save.gds2_write_timestamps = False
os.makedirs(os.path.dirname(os.path.abspath(gds_path)), exist_ok=True)
layout.write(gds_path, save)
log("wrote " + gds_path)

print("")
print("%-28s %10d" % ("cells", sum(masters.values())))
for label, names in (("  standard cells", std_cells - spacers), ("  spacer cells", spacers),
                     ("  pads, bond pads, SRAMs", set(masters) - std_cells)):
    print("%-28s %10d" % (label, sum(count for name, count in masters.items() if name in names)))
print("%-28s %10d" % ("vias", sum(gds_vias.values())))
print("%-28s %10d" % ("wire and pin shapes", sum(def_shapes.values())))
print("")
print("%-10s %12s %10s" % ("layer", "fill shapes", "density"))
for name, number in density_layers:
    key = (number, 22)
    print("%-10s %12d %9.1f%%" % (name, fill[key].count(), 100.0 * density[name]))
print("")
log("done")
