#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice.py
# Routed changed nets spliced into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print("FLOW-FAIL " + message)
    sys.exit(1)


def section(lines, name):
    """First and last line index of a DEF section and its entries by name."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.startswith("END %s" % name):
            end = index
            break
    if start is None or end is None:
        fail("no %s section" % name)
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        match = re.match(r"^\s*- (\S+)", lines[index])
        if current is None:
            if not match:
                fail("unparsed line %d in %s: %s" % (index + 1, name, lines[index].rstrip()))
            current = [match.group(1), index]
        if lines[index].rstrip().endswith(";"):
            entries[current[0]] = (current[1], index)
            order.append(current[0])
            current = None
    if current is not None:
        fail("the last %s entry has no end" % name)
    return start, end, entries, order


def wire_length(text):
    """Sum of the segments of a DEF net's regular wiring, in DEF units"""
    length = 0
    for segment in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                              r"((?:\s*\(\s*(?:\*|-?\d+)\s+(?:\*|-?\d+)\s*\))*)", text):
        x, y = int(segment[0]), int(segment[1])
        for point in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", segment[2]):
            next_x = x if point[0] == "*" else int(point[0])
            next_y = y if point[1] == "*" else int(point[1])
            length += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--start", required=True, help="DEF of the release that the fix starts from")
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    touched = [line.strip() for line in open(args.touched) if line.strip()]

    _, _, patched_nets, _ = section(patched, "NETS")
    _, _, routed_nets, _ = section(routed, "NETS")
    replace = {}
    for name in touched:
        if name not in patched_nets or name not in routed_nets:
            fail("changed net %s is missing from a DEF" % name)
        first, last = patched_nets[name]
        if any("ROUTED" in line for line in patched[first:last + 1]):
            fail("changed net %s is routed in the patched DEF" % name)
        first, last = routed_nets[name]
        replace[name] = routed[first:last + 1]
    for name, (first, last) in routed_nets.items():
        if name not in replace and any("ROUTED" in line for line in routed[first:last + 1]):
            fail("net %s is routed in the routed DEF but is not a changed net" % name)

    # Vias that the router made for the new wires
    _, patched_end, patched_vias, _ = section(patched, "VIAS")
    _, _, routed_vias, _ = section(routed, "VIAS")
    used = set()
    for lines in replace.values():
        for line in lines:
            used.update(re.findall(r"\)\s+(\S+)\s*$", line.rstrip(" ;\n")))
    added = []
    for name in sorted(used & set(routed_vias)):
        first, last = routed_vias[name]
        text = routed[first:last + 1]
        if name in patched_vias:
            old_first, old_last = patched_vias[name]
            if patched[old_first:old_last + 1] != text:
                fail("via %s differs between the DEFs" % name)
            continue
        added.extend(text)

    out = []
    skip_until = -1
    starts = {first: name for name, (first, _) in patched_nets.items() if name in replace}
    for index, line in enumerate(patched):
        if index <= skip_until:
            continue
        if index in starts:
            name = starts[index]
            out.extend(replace[name])
            skip_until = patched_nets[name][1]
            continue
        if index == patched_end and added:
            out.extend(added)
        match = re.match(r"^VIAS (\d+) ;", line)
        if match and added:
            line = "VIAS %d ;\n" % (int(match.group(1)) + sum(1 for text in added if re.match(r"^\s*- ", text)))
        out.append(line)
    with open(args.out, "w") as handle:
        handle.writelines(out)

    # Routed length of every changed net, from its DEF paths, against the
    # release's
    start = open(args.start).read().splitlines(keepends=True)
    _, _, start_nets, _ = section(start, "NETS")
    units = None
    for line in patched:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        fail("no UNITS line in the patched DEF")
    with open(args.report, "w") as handle:
        handle.write("%-52s %6s %10s %10s\n" % ("net", "pins", "before", "wire (um)"))
        for name in touched:
            text = "".join(replace[name])
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
            if name in start_nets:
                first, last = start_nets[name]
                before = "%10.1f" % (wire_length("".join(start[first:last + 1])) / units)
            else:
                before = "%10s" % "new"
            handle.write("%-52s %6d %s %10.1f\n" % (name, pins, before, wire_length(text) / units))

    print("splice: %d changed nets spliced, %d vias added" % (len(replace), len(added)))


if __name__ == "__main__":
    main()
