# ----------------------------------------------------------------------------
# mask_list.py
# Changed masks between two releases' GDS
# ----------------------------------------------------------------------------

import os
import sys
import time
import xml.etree.ElementTree

import pya

start = time.time()


class MaskFail(Exception):
    pass


def log(message):
    print("[%6.1f s] %s" % (time.time() - start, message), flush=True)


# ----------------------------------------------------------------------------
# Layer classes
# ----------------------------------------------------------------------------

# A metal-only release may change the metal and via layers on these
# datatypes and nothing else. Slits are kept with them because a wide wire
# of a fix brings its own.
metal_layers = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
                126: "TopMetal1", 134: "TopMetal2"}
via_layers   = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1", 133: "TopVia2"}
back_end_datatypes = {0: "drawing", 2: "pin", 22: "filler", 23: "nofill", 24: "slit", 25: "text"}

# Purely informational layers, the text layer and the seal ring marker: no
# mask is made from them, so a change is listed but does not fail.
marker_layers = {(63, 0): "TEXT.drawing",
                 (39, 0): "EdgeSeal.drawing",
                 (39, 4): "EdgeSeal.boundary"}

# Everything else is front-end and must not change: the layers below Metal1
# with every datatype (fill and nofill included), the passivation and pad
# layers above TopMetal2, the device and cell recognition layers (prBoundary,
# DigiBnd, SRAM, Substrate, Recog), the other datatypes of the metal and via
# layers (res, label, boundary, OPC and the rest), and any layer or datatype
# that the kit does not name, so that an unknown layer fails safe.


def layer_class(key):
    number, datatype = key
    if key in marker_layers:
        return "marker"
    if (number in metal_layers or number in via_layers) and datatype in back_end_datatypes:
        return "back-end"
    return "front-end"


# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------

# Names from the kit's layer properties
def kit_layer_names():
    if "PDK_ROOT" not in os.environ:
        raise MaskFail("PDK_ROOT is not set, so the kit's layer names cannot be read")
    tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
    tech_path = os.path.join(tech_dir, "sg13g2.lyt")
    names = {}
    try:
        tech = xml.etree.ElementTree.parse(tech_path).getroot()
        properties_name = (tech.findtext("layer-properties_file") or "").strip()
        if not properties_name:
            raise MaskFail("%s names no layer properties file" % tech_path)
        properties_path = os.path.join(tech_dir, properties_name)
        for entry in xml.etree.ElementTree.parse(properties_path).getroot().iter("properties"):
            name = (entry.findtext("name") or "").strip()
            source = (entry.findtext("source") or "").strip().split("@")[0]
            if name and "/" in source:
                number, datatype = source.split("/")
                names[(int(number), int(datatype))] = name
    except (OSError, ValueError, xml.etree.ElementTree.ParseError) as error:
        raise MaskFail("cannot read the kit's layer names: %s" % error)
    if not names:
        raise MaskFail("no layer names in %s" % properties_path)

    # Tables above against the kit
    expected = {(number, 0): name + ".drawing" for number, name in via_layers.items()}
    for number, name in metal_layers.items():
        for datatype, purpose in back_end_datatypes.items():
            expected[(number, datatype)] = name + "." + purpose
    expected.update(marker_layers)
    for key, name in sorted(expected.items()):
        if names.get(key) != name:
            raise MaskFail("the kit names %d/%d %s, the layer table here %s"
                           % (key[0], key[1], names.get(key, "nothing"), name))
    log("%d kit layer names from %s" % (len(names), properties_path))
    return names


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(label, path):
    if not os.path.isfile(path):
        raise MaskFail("%s layout %s is missing" % (label, path))
    if not os.access(path, os.R_OK):
        raise MaskFail("%s layout %s is not readable" % (label, path))
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise MaskFail("%s layout %s cannot be read: %s" % (label, path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskFail("%s layout %s has %d top cells, not one" % (label, path, len(tops)))
    log("read %s layout %s, top cell %s" % (label, path, tops[0].name))
    return layout, tops[0]


def layer_index(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        index = layout.insert_layer(pya.LayerInfo(*key))
    return index


# ----------------------------------------------------------------------------
# Shape and label counts
# ----------------------------------------------------------------------------

# Flat counts from the hierarchy
def placements(layout, top):
    count = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        times = count.get(cell_index, 0)
        if times == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            count[instance.cell_index] = count.get(instance.cell_index, 0) + times * instance.size()
    return count


def shape_counts(layout, top, indexes):
    count = placements(layout, top)
    shapes = {}
    labels = {}
    for key, index in indexes.items():
        shapes[key] = 0
        labels[key] = 0
        for cell_index, times in count.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            shapes[key] += times * cell_shapes.size()
            labels[key] += times * sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
    return shapes, labels


# Labels have no area, so the XOR does not see them. Each layer's flat
# labels are compared by an order-free sum of 64-bit hashes of string and
# position; both layouts are hashed in this one process, so Python's string
# hash seed is the same for both.
def label_sum(layout, top, index):
    total = 0
    for text in pya.Texts(top.begin_shapes_rec(index)).each():
        total = (total + hash((text.string, text.x, text.y))) & 0xFFFFFFFFFFFFFFFF
    return total


# ----------------------------------------------------------------------------
# Tiled XOR
# ----------------------------------------------------------------------------

class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0
        self.tiles = set()

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value
        self.tiles.add((ix, iy))


# Each tile takes every shape that touches it, and the area of the XOR is
# counted inside the tile alone, so no area is counted twice.
def xor_areas(old, new, keys, old_indexes, new_indexes, tile_size, threads):
    old_layout, old_top = old
    new_layout, new_top = new
    # Tile grid over both top cells
    frame = old_top.dbbox() + new_top.dbbox()
    columns = max(1, int(-(-frame.width() // tile_size)))
    rows    = max(1, int(-(-frame.height() // tile_size)))

    processor = pya.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.frame = frame
    processor.tile_size(tile_size, tile_size)
    processor.tiles(columns, rows)
    processor.tile_origin(frame.left, frame.bottom)
    processor.threads = threads

    # One input pair and output per layer
    receivers = {}
    script = []
    for number, key in enumerate(keys):
        processor.input("a%d" % number, old_layout, old_top.cell_index(), old_indexes[key])
        processor.input("b%d" % number, new_layout, new_top.cell_index(), new_indexes[key])
        receivers[key] = TileAreas()
        processor.output("x%d" % number, receivers[key])
        script.append("_output(x%d, (a%d ^ b%d).area(_tile.bbox));" % (number, number, number))
    processor.queue("\n".join(script))

    log("XOR of %d layers in %d x %d tiles of %g um, %d threads"
        % (len(keys), columns, rows, tile_size, threads))
    try:
        processor.execute("mask list XOR")
    except Exception as error:
        raise MaskFail("the XOR cannot be computed: %s" % str(error).splitlines()[0])

    # Every tile of every layer
    for key in keys:
        if len(receivers[key].tiles) != columns * rows:
            raise MaskFail("the XOR of %d/%d returned %d of %d tiles"
                           % (key[0], key[1], len(receivers[key].tiles), columns * rows))
    log("XOR done")
    return {key: receivers[key].total for key in keys}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def layer_text(row):
    return "%d/%d" % row["key"]


def layer_names(rows):
    return ", ".join("%s %s" % (layer_text(row), row["name"]) for row in rows)


def layer_lines(rows):
    if not rows:
        return ["  none"]
    return ["  %-8s %-20s %14.6f um2  %s" % (layer_text(row), row["name"], row["area"], row["reason"])
            for row in rows]


def write_table(path, rows):
    with open(path, "w") as table:
        table.write("layer\tkit_name\tshapes_old\tshapes_new\txor_um2\tchanged\tclass\treason\n")
        for row in rows:
            table.write("%s\t%s\t%d\t%d\t%.6f\t%s\t%s\t%s\n"
                        % (layer_text(row), row["name"], row["old"], row["new"], row["area"],
                           row["changed"], row["class"], row["reason"]))


def main(settings, summary_path, table_path):
    old_path  = settings.get("old")
    new_path  = settings.get("new")
    threads   = settings.get("threads", "1")
    tile_size = settings.get("tile", "200")

    # Run settings
    if not old_path or not new_path:
        raise MaskFail("give both layouts as -rd old=A.gds -rd new=B.gds")
    try:
        threads = int(threads)
        tile_size = float(tile_size)
    except ValueError:
        raise MaskFail("threads and tile must be numbers, got %r and %r" % (threads, tile_size))
    if threads < 1 or tile_size <= 0:
        raise MaskFail("threads must be at least 1 and tile above 0 um")

    kit_names = kit_layer_names()
    old = read_layout("old", old_path)
    new = read_layout("new", new_path)
    old_layout, old_top = old
    new_layout, new_top = new

    # Top cells
    problems = []
    if old_layout.dbu != new_layout.dbu:
        raise MaskFail("database units differ: %g um old, %g um new" % (old_layout.dbu, new_layout.dbu))
    dbu = old_layout.dbu
    if old_top.bbox().empty() and new_top.bbox().empty():
        raise MaskFail("both top cells are empty")
    if old_top.name != new_top.name:
        problems.append("top cells differ in name: %s old, %s new" % (old_top.name, new_top.name))
    if old_top.bbox() != new_top.bbox():
        problems.append("top cells differ in bounding box: %s old, %s new"
                        % (old_top.dbbox(), new_top.dbbox()))

    # Union of both files' layers
    keys = set()
    for layout in (old_layout, new_layout):
        for info in layout.layer_infos():
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    old_indexes = {key: layer_index(old_layout, key) for key in keys}
    new_indexes = {key: layer_index(new_layout, key) for key in keys}

    # Counts and labels
    old_shapes, old_labels = shape_counts(old_layout, old_top, old_indexes)
    new_shapes, new_labels = shape_counts(new_layout, new_top, new_indexes)
    log("%d layers, %d shapes old, %d new"
        % (len(keys), sum(old_shapes.values()), sum(new_shapes.values())))
    labels_differ = {}
    for key in keys:
        if old_labels[key] == 0 and new_labels[key] == 0:
            labels_differ[key] = False
        elif old_labels[key] != new_labels[key]:
            labels_differ[key] = True
        else:
            labels_differ[key] = (label_sum(old_layout, old_top, old_indexes[key])
                                  != label_sum(new_layout, new_top, new_indexes[key]))
    log("labels compared on %d layers" % sum(1 for key in keys if old_labels[key] or new_labels[key]))

    areas = xor_areas(old, new, keys, old_indexes, new_indexes, tile_size, threads)

    # A count that differs over the same area, as where new cells take the
    # places of fillers of the same outline, is a change too.
    rows = []
    for key in keys:
        reason = []
        if areas[key] != 0:
            reason.append("area")
        if old_shapes[key] != new_shapes[key]:
            reason.append("count")
        if labels_differ[key]:
            reason.append("labels")
        rows.append({"key": key, "name": kit_names.get(key, "unnamed"),
                     "old": old_shapes[key], "new": new_shapes[key], "area": areas[key] * dbu * dbu,
                     "changed": "yes" if reason else "no", "class": layer_class(key),
                     "reason": ",".join(reason) or "-"})
    write_table(table_path, rows)

    # Changes by class
    changed = {group: [row for row in rows if row["changed"] == "yes" and row["class"] == group]
               for group in ("back-end", "front-end", "marker")}
    front_end = [row for row in rows if row["class"] == "front-end"]
    if changed["front-end"]:
        problems.append("front-end layers differ: " + layer_names(changed["front-end"]))

    # Summary
    lines = ["%-9s %s" % ("old", os.path.abspath(old_path)),
             "%-9s %s" % ("new", os.path.abspath(new_path)),
             "%-9s %s, %s old, %s new" % ("top cell", new_top.name, old_top.dbbox(), new_top.dbbox()),
             "%-9s %d compared, %d changed" % ("layers", len(keys),
                                                sum(len(group) for group in changed.values())),
             "",
             "Changed back-end layers (the masks of the release)"]
    lines += layer_lines(changed["back-end"])
    lines += ["", "Changed markers (no mask)"]
    lines += layer_lines(changed["marker"])
    lines += ["", "Front-end layers: %d of %d changed" % (len(changed["front-end"]), len(front_end))]
    lines += layer_lines(changed["front-end"])
    lines += [""]

    # Verdict
    markers = ""
    if changed["marker"]:
        markers = ", markers changed: " + layer_names(changed["marker"])
    if problems:
        verdict = ["MASK-FAIL " + problem for problem in problems]
    elif changed["back-end"]:
        verdict = ["MASK-PASS changed back-end layers: " + layer_names(changed["back-end"]) + markers]
    elif changed["marker"]:
        verdict = ["MASK-PASS no mask changed" + markers]
    else:
        verdict = ["MASK-PASS no layer changed"]
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines + verdict) + "\n")
    print("\n".join(lines))
    log("wrote %s and %s" % (table_path, summary_path))
    for line in verdict:
        print(line, flush=True)
    return 1 if problems else 0


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

out_dir = globals().get("out")
if not out_dir:
    print("MASK-FAIL give the output folder as -rd out=DIR", flush=True)
    sys.exit(1)
summary_path = os.path.join(out_dir, "mask_list.txt")
table_path   = os.path.join(out_dir, "mask_list.tsv")

# A list left by an earlier run must not stand for this one.
try:
    os.makedirs(out_dir, exist_ok=True)
    for path in (summary_path, table_path):
        if os.path.exists(path):
            os.remove(path)
except OSError as error:
    print("MASK-FAIL cannot prepare the output folder %s: %s" % (out_dir, error), flush=True)
    sys.exit(1)


def give_up(message):
    line = "MASK-FAIL " + message
    with open(summary_path, "w") as summary:
        summary.write(line + "\n")
    if os.path.exists(table_path):
        os.remove(table_path)
    print(line, flush=True)
    return 1


settings = {name: globals().get(name) for name in ("old", "new", "threads", "tile")}
settings = {name: value for name, value in settings.items() if value is not None}
try:
    status = main(settings, summary_path, table_path)
except MaskFail as error:
    status = give_up(str(error))
except Exception as error:
    status = give_up("cannot be computed: %s: %s" % (type(error).__name__, error))
sys.exit(status)
