#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone.py
# Changed and added register inputs of the 1.3 netlist
# ----------------------------------------------------------------------------

import argparse
import importlib.util
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("count_cone", os.path.join(here, "..", "count", "cone.py"))
count_cone = importlib.util.module_from_spec(spec)
spec.loader.exec_module(count_cone)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.1 synthesized netlist")
    parser.add_argument("--new", required=True, help="1.3 synthesized netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    table = {}
    old = count_cone.Netlist(count_cone.read_netlist(args.old, args.lib, f"{args.work}/old.json"), table)
    new = count_cone.Netlist(count_cone.read_netlist(args.new, args.lib, f"{args.work}/new.json"), table)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    missing = sorted(set(old_sinks) - set(new_sinks))
    if missing:
        print(f"cone: {len(missing)} inputs of the 1.1 netlist are gone, e.g. {missing[:5]}")
        return 1
    added = sorted(set(new_sinks) - set(old_sinks))
    added_registers = sorted({key for key, _ in added})

    # Structure first, then function, over the inputs that both netlists have
    shared = sorted(set(new_sinks) & set(old_sinks))
    different = [sink for sink in shared
                 if old.signature(old_sinks[sink][1]) != new.signature(new_sinks[sink][1])]
    changed = count_cone.functional_changes(old, new, different, old_sinks, new_sinks, args.lib, args.work)

    # The added registers' inputs count with the changed ones
    functional = [sink for sink in added if not sink[1] in ("CLK", "SCD", "SCE", "RESET_B")]
    gates = sorted(new.cone([new_sinks[s][1] for s in changed + functional]))
    old_gates = old.cone([old_sinks[s][1] for s in changed])
    types = {}
    for name in gates:
        types[new.cells[name]["type"]] = types.get(new.cells[name]["type"], 0) + 1

    with open(args.report, "w") as handle:
        handle.write(f"inputs compared         {len(shared)}\n")
        handle.write(f"inputs restructured     {len(different)}\n")
        handle.write(f"inputs changed          {len(changed)}\n")
        handle.write(f"registers added         {len(added_registers)}\n")
        handle.write(f"gates in new cones      {len(gates)}\n")
        handle.write(f"gates in old cones      {len(old_gates)}\n")
        for key, pin in changed:
            handle.write(f"changed {key} {pin}\n")
        for key, pin in added:
            handle.write(f"added   {key} {pin}\n")
        for cell_type in sorted(types):
            handle.write(f"new cell {cell_type} {types[cell_type]}\n")
    print(f"cone: {len(different)} inputs restructured, {len(changed)} changed in function, "
          f"{len(added_registers)} registers added, {len(gates)} gates in the new cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
