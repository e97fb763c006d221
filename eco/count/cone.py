#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone.py
# Changed register cones between two synthesized netlists
# ----------------------------------------------------------------------------
"""Compare the fan-in cone of every register, macro and pad input of the 1.0
netlist with that of the patched netlist, and write the cones that differ as
a Tcl edit list for the ECO.

Both netlists come from the same synthesis script, so a cone whose gates,
pins and sources are the same in both is left alone. Registers are matched by
their output net, pads and macros by instance name.
"""

import argparse
import hashlib
import json
import re
import subprocess
import sys

# Cells that bound a cone. Everything else (gates, buffers, ties) is copied.
BOUNDARY = re.compile(r"^(sg13g2_(s?df|dl|lgcp|slgcp|IOPad)|RM_IHPSG13)")
REGISTER = re.compile(r"^sg13g2_s?df")


def read_netlist(path, libs, out):
    script = "; ".join([f"read_liberty -lib {lib}" for lib in libs] +
                       [f"read_verilog {path}", "hierarchy -top zlin_l2vc", f"write_json {out}"])
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(out) as handle:
        return json.load(handle)["modules"]["zlin_l2vc"]


def register_key(cell_name, cell_type):
    """A register is known by its output net, the name before Yosys's $_ suffix."""
    if REGISTER.match(cell_type):
        return cell_name.split("$_")[0]
    return cell_name


class Netlist:
    def __init__(self, module, table):
        self.cells = module["cells"]
        self.table = table
        self.driver = {}
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                self.ports[(name, index)] = (port["direction"], bit)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.driver[bit] = ("cell", name, pin, index)
        self.memo = {}

    def source_key(self, bit):
        """Name of the cone source that drives a bit, the same in both netlists."""
        source = self.driver[bit]
        if source[0] == "port":
            return ("port", source[1], source[2])
        _, name, pin, index = source
        return ("out", register_key(name, self.cells[name]["type"]), pin, index)

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def signature(self, bit):
        """Interned id of the cone that drives one bit."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if isinstance(top, str):
                self.memo[top] = self.intern(("const", top))
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.memo[top] = self.intern(("undriven",))
                stack.pop()
                continue
            if source[0] == "port":
                self.memo[top] = self.intern(source)
                stack.pop()
                continue
            _, name, pin, index = source
            cell = self.cells[name]
            if BOUNDARY.match(cell["type"]):
                self.memo[top] = self.intern(("out", register_key(name, cell["type"]), pin, index))
                stack.pop()
                continue
            inputs = sorted(p for p, d in cell["port_directions"].items() if d == "input")
            pending = [b for p in inputs for b in cell["connections"][p] if b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            key = (cell["type"], pin, index) + tuple(
                (p, tuple(self.memo[b] for b in cell["connections"][p])) for p in inputs)
            self.memo[top] = self.intern(key)
            stack.pop()
        return self.memo[bit]

    def sinks(self):
        """Every boundary cell input bit and output port bit, with its cone."""
        result = {}
        for name, cell in self.cells.items():
            if not BOUNDARY.match(cell["type"]):
                continue
            key = register_key(name, cell["type"])
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    result[(key, pin_name)] = (name, bit)
        for (port, index), (direction, bit) in self.ports.items():
            if direction == "output":
                result[("port", f"{port}[{index}]")] = ("port", bit)
        return result

    def cone(self, bits):
        """Gates behind the given bits, up to boundary cells and ports."""
        gates = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or source[0] == "port":
                continue
            name = source[1]
            if BOUNDARY.match(self.cells[name]["type"]) or name in gates:
                continue
            gates.add(name)
            cell = self.cells[name]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][pin])
        return gates


def port_name(text):
    """A Verilog identifier for a cone source or an input."""
    return "p_" + re.sub(r"[^A-Za-z0-9_]", "_", text) + "_" + hashlib.md5(text.encode()).hexdigest()[:8]


def write_cones(handle, module, netlist, sinks, leaves):
    """The gates in front of the given inputs as one module, with every cone
    source as an input and every input bit as an output."""
    gates = sorted(netlist.cone([bit for _, bit in sinks.values()]))
    wires = {}

    def wire(bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise SystemExit(f"cone: undefined constant in the cone of {module}")
            return f"1'b{bit}"
        source = netlist.driver.get(bit)
        if source is not None and (source[0] == "port" or source[1] not in gates_set):
            key = netlist.source_key(bit)
            return leaves[key]
        return wires.setdefault(bit, f"n{bit}")

    gates_set = set(gates)
    outputs = {name: sinks[name][1] for name in sinks}
    handle.write(f"module {module} (\n")
    handle.write(",\n".join([f"  input {name}" for name in sorted(set(leaves.values()))] +
                            [f"  output {port_name(repr(name))}" for name in sorted(outputs)]))
    handle.write("\n);\n")
    body = []
    for index, name in enumerate(gates):
        cell = netlist.cells[name]
        pins = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        body.append(f"  {cell['type']} g{index} ({pins});\n")
    for name in sorted(outputs):
        body.append(f"  assign {port_name(repr(name))} = {wire(outputs[name])};\n")
    for bit in sorted(wires):
        handle.write(f"  wire {wires[bit]};\n")
    handle.writelines(body)
    handle.write("endmodule\n")


def functional_changes(old, new, candidates, old_sinks, new_sinks, libs, work):
    """Inputs among the candidates whose cones differ in function. A miter
    XORs each pair of cones over shared sources, and ABC's functional
    reduction leaves a constant 0 where the two are equal. An output that it
    cannot reduce counts as changed."""
    old_part = {name: old_sinks[name] for name in candidates}
    new_part = {name: new_sinks[name] for name in candidates}
    keys = set()
    for netlist, part in ((old, old_part), (new, new_part)):
        gates = netlist.cone([bit for _, bit in part.values()])
        bits = [bit for _, bit in part.values()]
        for gate in gates:
            cell = netlist.cells[gate]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    bits.extend(cell["connections"][pin])
        for bit in bits:
            if isinstance(bit, str):
                continue
            source = netlist.driver.get(bit)
            if source is not None and (source[0] == "port" or source[1] not in gates):
                keys.add(netlist.source_key(bit))
    leaves = {key: port_name(repr(key)) for key in keys}
    inputs = sorted(set(leaves.values()))
    outputs = {port_name(repr(name)): name for name in candidates}

    path = f"{work}/cones.v"
    with open(path, "w") as handle:
        write_cones(handle, "cones_gold", old, old_part, leaves)
        write_cones(handle, "cones_gate", new, new_part, leaves)
        handle.write("module cones_miter (\n")
        handle.write(",\n".join([f"  input {name}" for name in inputs] +
                                [f"  output d_{name}" for name in sorted(outputs)]))
        handle.write("\n);\n")
        for name in sorted(outputs):
            handle.write(f"  wire g_{name};\n  wire t_{name};\n")
        for module, prefix in (("cones_gold", "g"), ("cones_gate", "t")):
            pins = [f".{name}({name})" for name in inputs] + [f".{name}({prefix}_{name})" for name in sorted(outputs)]
            handle.write(f"  {module} {prefix} ({', '.join(pins)});\n")
        for name in sorted(outputs):
            handle.write(f"  assign d_{name} = g_{name} ^ t_{name};\n")
        handle.write("endmodule\n")

    script = "; ".join([f"read_liberty -ignore_miss_func {libs[0]}", f"read_verilog {path}",
                        "hierarchy -top cones_miter", "flatten", "techmap", "opt -fast",
                        "abc -g AND", "opt_clean", f"write_json {work}/miter.json"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cone: the miter run failed\n{result.stderr[-2000:]}")
    with open(f"{work}/miter.json") as handle:
        ports = json.load(handle)["modules"]["cones_miter"]["ports"]
    changed = []
    for name, original in outputs.items():
        bits = ports.get(f"d_{name}", {}).get("bits")
        if bits is None:
            raise SystemExit(f"cone: miter output for {original} is missing")
        if bits != ["0"]:
            changed.append(original)
    return sorted(changed)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True, help="folder for the JSON copies")
    parser.add_argument("--tcl", required=True, help="edit list for the ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    table = {}
    old = Netlist(read_netlist(args.old, args.lib, f"{args.work}/old.json"), table)
    new = Netlist(read_netlist(args.new, args.lib, f"{args.work}/new.json"), table)
    old_sinks = old.sinks()
    new_sinks = new.sinks()

    missing = sorted(set(old_sinks) - set(new_sinks))
    added = sorted(set(new_sinks) - set(old_sinks))
    if missing:
        print(f"cone: {len(missing)} inputs of the 1.0 netlist are gone, e.g. {missing[:5]}")
        return 1
    if added:
        print(f"cone: {len(added)} inputs are new (an added register or macro), e.g. {added[:5]}")
        return 1

    # Inputs whose cones differ in structure, then those of them whose cones
    # differ in function. Synthesis restructures logic far from the change,
    # so most of the first kind are equal.
    different = []
    for sink in sorted(new_sinks):
        if old.signature(old_sinks[sink][1]) != new.signature(new_sinks[sink][1]):
            different.append(sink)
    changed = functional_changes(old, new, different, old_sinks, new_sinks, args.lib, args.work)

    gates = sorted(new.cone([new_sinks[s][1] for s in changed]))
    old_gates = old.cone([old_sinks[s][1] for s in changed])

    # Nets: every output bit of a copied gate gets a new net. Sources outside
    # the cone are found in the database by their cell and pin.
    net_of_bit = {}
    for index, name in enumerate(gates):
        cell = new.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    net_of_bit[bit] = f"new eco_count_net_{len(net_of_bit)}"
    cell_name = {name: f"eco_count_{index}" for index, name in enumerate(gates)}

    def reference(bit):
        if isinstance(bit, str):
            return f"const {bit}"
        if bit in net_of_bit:
            return net_of_bit[bit]
        source = new.driver.get(bit)
        if source is None:
            raise SystemExit(f"cone: bit {bit} has no driver")
        if source[0] == "port":
            return f"port {source[1]}"
        _, name, pin, index = source
        bits = new.cells[name]["connections"][pin]
        pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
        cell = new.cells[name]
        if REGISTER.match(cell["type"]):
            return f"register {register_key(name, cell['type'])} {pin_name}"
        return f"instance {name} {pin_name}"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/count/cone.py from the 1.0 and patched netlists\n")
        handle.write("set eco_cells {\n")
        for name in gates:
            handle.write(f"  {{{cell_name[name]} {new.cells[name]['type']}}}\n")
        handle.write("}\nset eco_pins {\n")
        for name in gates:
            cell = new.cells[name]
            for pin in sorted(cell["connections"]):
                bits = cell["connections"][pin]
                if len(bits) != 1:
                    raise SystemExit(f"cone: gate {name} pin {pin} is a bus")
                handle.write(f"  {{{cell_name[name]} {pin} {{{reference(bits[0])}}}}}\n")
        handle.write("}\nset eco_sinks {\n")
        for key, pin in changed:
            kind = "port" if key == "port" else ("register" if REGISTER.match(
                new.cells[new_sinks[(key, pin)][0]]["type"]) else "instance")
            handle.write(f"  {{{kind} {tcl_word(key)} {pin} {{{reference(new_sinks[(key, pin)][1])}}}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"inputs restructured  {len(different)}\n")
        handle.write(f"changed inputs       {len(changed)}\n")
        handle.write(f"gates in new cones   {len(gates)}\n")
        handle.write(f"gates in old cones   {len(old_gates)}\n")
        for key, pin in changed:
            handle.write(f"changed {key} {pin}\n")
        types = {}
        for name in gates:
            types[new.cells[name]["type"]] = types.get(new.cells[name]["type"], 0) + 1
        for cell_type in sorted(types):
            handle.write(f"new cell {cell_type} {types[cell_type]}\n")
    print(f"cone: {len(different)} inputs restructured, {len(changed)} changed in function, {len(gates)} gates to copy, "
          f"{len(old_gates)} gates in their 1.0 cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
