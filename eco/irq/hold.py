# ----------------------------------------------------------------------------
# hold.py
# Unchanged nets turned into special wiring for the route
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import odb


def fail(message):
    print("FLOW-FAIL " + message)
    sys.exit(1)


def read(lefs, def_path):
    db = odb.dbDatabase.create()
    for path in lefs:
        odb.read_lef(db, path)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        fail("cannot read " + def_path)
    return db, chip.getBlock()


def wire_shapes(wire, patches):
    """Every shape of a routed net: segments and vias from the path walk,
    and the patches, which the walk leaves out, from the DEF text."""
    shapes = []
    walk = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    walk.begin(wire)
    while walk.getNextPath(path):
        while walk.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia()
                name = via.getName() if via else shape.getVia().getName()
                x, y = shape.getViaXY()
                shapes.append(("via", name, x, y))
            else:
                box = shape.getBox()
                shapes.append(("rect", shape.getTechLayer().getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    return shapes + patches


def def_patches(def_path):
    """Patches (NEW layer ( x y ) RECT ( dx1 dy1 dx2 dy2 )) of each regular net"""
    patches = {}
    name = None
    inside = False
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(def_path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
        if "RECT" in line:
            found = pattern.search(line)
            if not found:
                fail("unparsed patch of net %s: %s" % (name, line.strip()))
            layer, x, y, x1, y1, x2, y2 = found.groups()
            x, y = int(x), int(y)
            patches.setdefault(name, []).append(("rect", layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return patches


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia()
                name = via.getName() if via else box.getBlockVia().getName()
                x, y = box.getViaXY()
                shapes.append(("via", name, x, y))
            else:
                shapes.append(("rect", box.getTechLayer().getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--def-out", required=True)
    args = parser.parse_args()

    db, block = read(args.lef, args.def_in)
    tech = db.getTech()
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    for name in touched:
        net = block.findNet(name)
        if net is None:
            fail("changed net %s is not in %s" % (name, args.def_in))
        if net.getWire() is not None:
            fail("changed net %s still has its wire" % name)

    # Each unchanged net keeps its exact shapes as special wiring, so the
    # router treats them as fixed and routes only the changed nets.
    patches = def_patches(args.def_in)
    held = {}
    skip = set(touched)
    for net in block.getNets():
        if net.isSpecial() or net.getName() in skip:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = wire_shapes(wire, patches.pop(net.getName(), []))
        swire = odb.dbSWire.create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "via":
                via = tech.findVia(shape[1]) or block.findVia(shape[1])
                if via is None:
                    fail("via %s of net %s is unknown" % (shape[1], net.getName()))
                odb.dbSBox.create(swire, via, shape[2], shape[3], "NONE")
            else:
                layer = tech.findLayer(shape[1])
                odb.dbSBox.create(swire, layer, shape[2], shape[3], shape[4], shape[5], "NONE")
        odb.dbWire.destroy(wire)
        net.setSpecial()
        held[net.getName()] = sorted(shapes)
    if patches:
        fail("patches of %d nets were not matched to a held net, e.g. %s" % (len(patches), sorted(patches)[0]))
    odb.write_def(block, args.def_out)

    # The written DEF must give back every shape
    _, again = read(args.lef, args.def_out)
    for name, shapes in held.items():
        net = again.findNet(name)
        if net is None or not net.isSpecial() or sorted(special_shapes(net)) != shapes:
            fail("net %s does not read back with its shapes from %s" % (name, args.def_out))
    count = sum(len(shapes) for shapes in held.values())
    print("hold: %d nets held with %d shapes, %d changed nets left to route" % (len(held), count, len(touched)))


if __name__ == "__main__":
    main()
