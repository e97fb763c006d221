#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py
# Worst path of each group, mode and corner
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Report file, path type, and the check of a data and of an asynchronous path
REPORTS = [("setup.rpt", "max", "setup", "recovery"), ("hold.rpt", "min", "hold", "removal")]

# Endpoint roles in sta.tsv for each check
ROLES = {
    "setup": {"setup", "output setup"},
    "hold": {"hold", "output hold"},
    "recovery": {"recovery"},
    "removal": {"removal"},
}

# The reports print four decimals.
ROUNDING = 0.00006

SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def object_name(text):
    return text.split(" (")[0].strip()


def parse_report(path, path_type):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    text = path.read_text()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.strip()]
    if not blocks or not blocks[0].startswith("Startpoint: "):
        raise ReportError(f"{path}: no path in the report")

    paths = []
    for number, block in enumerate(blocks, 1):
        fields = {}
        slack = None
        lines = block.splitlines()
        for index, line in enumerate(lines):
            for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
                if line.startswith(key + ": "):
                    fields[key] = line[len(key) + 2:].strip()
                    # A long name puts the object's description on the next line.
                    if "(" not in fields[key] and index + 1 < len(lines) and lines[index + 1].strip().startswith("("):
                        fields[key] += " " + lines[index + 1].strip()
            match = SLACK.match(line)
            if match:
                if slack is not None:
                    raise ReportError(f"{path}: path {number} has two slack lines")
                slack = float(match.group(1))
        missing = [key for key in ("Startpoint", "Endpoint", "Path Group", "Path Type") if key not in fields]
        if missing or slack is None:
            what = ", ".join(missing + ([] if slack is not None else ["slack"]))
            raise ReportError(f"{path}: path {number} cannot be parsed (no {what})")
        if fields["Path Type"] != path_type:
            raise ReportError(f"{path}: path {number} is of type {fields['Path Type']}, {path_type} expected")
        asynchronous = re.search(r"\((recovery|removal) check against", fields["Endpoint"]) is not None
        paths.append({
            "group": fields["Path Group"],
            "asynchronous": asynchronous,
            "startpoint": object_name(fields["Startpoint"]),
            "endpoint": object_name(fields["Endpoint"]),
            "slack": slack,
        })
    return paths


def parse_facts(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    worst = {}
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "worst":
            if len(words) != 3:
                raise ReportError(f"{path}:{number}: cannot be parsed")
            worst[words[1]] = float(words[2])
        elif words[0] == "slack":
            if len(words) < 7:
                raise ReportError(f"{path}:{number}: cannot be parsed")
            slack = float(words[4])
            if words[2] not in slacks or slack < slacks[words[2]][0]:
                slacks[words[2]] = (slack, words[6], words[5])
    if set(worst) != {"max", "min"}:
        raise ReportError(f"{path}: no worst slack for both max and min")
    return worst, slacks


def timer_worst(slacks, check):
    found = [slacks[role] for role in ROLES[check] if role in slacks]
    return min(found) if found else None


def scene_rows(folder, mode, corner):
    scene = folder / "timing" / mode / corner
    worst, slacks = parse_facts(scene / "sta.tsv")
    rows = []
    for name, side, data_check, asynchronous_check in REPORTS:
        paths = parse_report(scene / name, side)
        if abs(min(path["slack"] for path in paths) - worst[side]) > ROUNDING:
            raise ReportError(f"{scene}: worst {side} slack is {worst[side]:.4f} in sta.tsv"
                              f" but {min(path['slack'] for path in paths):.4f} in {name}")

        chosen = {}
        for path in paths:
            key = (asynchronous_check if path["asynchronous"] else data_check, path["group"])
            if key not in chosen or path["slack"] < chosen[key]["slack"]:
                chosen[key] = path
        found = [[mode, corner, check, group, f"{path['slack']:.4f}", path["startpoint"], path["endpoint"]]
                 for (check, group), path in chosen.items()]

        # The report holds five paths a group, so the worst of a check can lie
        # beyond them (shift puts recovery under its reset pins' path delay).
        # That path is then taken from the timer's endpoint slacks.
        for check in (data_check, asynchronous_check):
            reported = [path["slack"] for (kind, _), path in chosen.items() if kind == check]
            timer = timer_worst(slacks, check)
            if timer is None:
                if reported:
                    raise ReportError(f"{scene}: {name} holds {check} paths that sta.tsv does not")
                continue
            slack, startpoint, endpoint = timer
            if reported and abs(min(reported) - slack) <= ROUNDING:
                continue
            if reported and min(reported) < slack:
                raise ReportError(f"{scene}: worst {check} slack is {slack:.4f} in sta.tsv"
                                  f" but {min(reported):.4f} in {name}")
            found.append([mode, corner, check, "beyond the report", f"{slack:.4f}", startpoint, endpoint])

        rows += sorted(found, key=lambda row: ([data_check, asynchronous_check].index(row[2]), float(row[4])))
    return rows


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst path of each group, mode and corner")
    parser.add_argument("folder", type=Path, help="sign-off output folder, such as build/signoff/zlin_l2vc")
    parser.add_argument("--out", type=Path, help="file for the table, besides standard output")
    arguments = parser.parse_args()

    rows = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                rows += scene_rows(arguments.folder, mode, corner)
    except ReportError as error:
        print(f"worst_paths: FAIL {error}", file=sys.stderr)
        return 1

    header = ["Mode", "Corner", "Check", "Path group", "Slack (ns)", "Startpoint", "Endpoint"]
    text = "\n".join([
        f"The worst path of each path group in {arguments.folder} is listed below for every mode and corner.",
        "A recovery or removal path is given its own row in the group that holds it. A group given as",
        "beyond the report holds the worst path of that check from sta.tsv, by pin, because none of",
        "the five paths of each group in the report reached it.",
        "",
        table(header, rows),
        "",
    ])
    print(text, end="")
    if arguments.out:
        arguments.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
