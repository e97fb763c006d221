#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# partner_reset.py
# Where each partner reset status reaches a register
# ----------------------------------------------------------------------------
"""Follow every reset source of the chip through the flat generic netlist,
in functional use (test_mode at 0), to the register pins it reaches, and
compare them with the rules of chip specification section 6.1."""

import json
import sys

SEQUENTIAL = (
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch",
    "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memwr", "$memwr_v2",
    "$memrd", "$memrd_v2", "$meminit", "$meminit_v2",
)
RESET_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
CLOCK_PINS = {"CLK": "CLK", "A_CLK": "A_CLK"}
CLOCK_GATE = "sg13g2_slgcp_1"
TEST_MODE = "u_core.test_mode"
CLOCKS = {
    "core": "u_core.core_clk",
    "bus": "u_core.bus_clk",
    "spi": "u_core.spi_sck",
}

# Core and bus domains: the partner status may reach one register of the
# receiving clock, on its data pin and through no gate.
REGISTERED = [
    ("bus reset in the core domain", "u_core.u_rst_bus_c.rst_n", "core", "u_core.bus_up"),
    ("core reset in the bus domain", "u_core.u_rst_core_b.rst_n", "bus", "u_core.core_up"),
]

# SPI domain: spi_sck runs only inside a frame, so the core reset status is
# used as it falls. It may reach only these registers: the frame registers
# that refuse the frame, the request toggle, and the reset pins of the
# request registers, which the same pad holds in reset.
SPI_STATUS = {
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.refused"),
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.stale"),
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.spi_miso"),
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.req_tgl"),
    ("u_core.u_rst_core_s.rst_n", "reset", "u_core.u_spi.req_tgl"),
    ("u_core.u_rst_core_s.rst_n", "reset", "u_core.u_spi.req_write"),
    ("u_core.u_rst_core_s.rst_n", "reset", "u_core.u_spi.req_addr"),
    ("u_core.u_rst_core_s.rst_n", "reset", "u_core.u_spi.req_wdata"),
}
SPI_SOURCES = ["u_core.u_rst_spi_ok.rst_n", "u_core.u_rst_core_s.rst_n"]

# Reset pads: in functional use only reset pins of their synchronizers, and
# for rst_spi_n those of the SPI registers below. What those SPI registers
# change as the pad falls may reach only the frame registers and the output
# pad listed, never a request register.
PADS = ["u_core.rst_core_n", "u_core.rst_bus_n", "u_core.rst_spi_n"]
SYNCHRONIZER = "u_core.u_rst_"
SPI_PAD_RESET = {
    "u_core.u_spi.spi_miso",
    "u_core.u_spi.stale",
    "u_core.u_spi.u_ack_sync.stage1",
    "u_core.u_spi.u_ack_sync.stage2",
}
SPI_PAD_FOLLOW = {
    "u_core.u_spi.refused",
    "u_core.u_spi.stale",
    "u_core.u_spi.spi_miso",
    "u_core.u_spi.answered",
    "u_core.u_spi.shift",
    "u_core.u_spi.u_ack_sync.stage2",
    "u_pad_spi_miso",
}

# A domain's own reset may reach registers of its own clock only.
OWN = [
    ("core reset in the core domain", "u_core.u_rst_core.rst_n", "core"),
    ("bus reset in the bus domain", "u_core.u_rst_bus.rst_n", "bus"),
]


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    return design["modules"]["zlin_l2vc"]


def index(module):
    sinks = {}
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port, position)
                else:
                    sinks.setdefault(bit, []).append((name, port, position))
    return sinks, drivers


def bits_of(module, name):
    if name not in module["netnames"]:
        raise SystemExit(f"partner_reset: net {name} not found in the netlist")
    return [bit for bit in module["netnames"][name]["bits"] if not isinstance(bit, str)]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            known = names.get(bit)
            if known is None or len(name) < len(known[0]):
                names[bit] = (name, position, len(net["bits"]))
    return names


def register_name(module, names, cell_name):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    cell = module["cells"][cell_name]
    out = cell["connections"].get("Q") or cell["connections"].get("RD_DATA") or []
    for bit in out:
        if bit in names:
            return names[bit][0]
    return cell_name


def clock_root(module, drivers, cell):
    """Clock net of a register, traced back through clock gates."""
    pins = cell["connections"].get("CLK") or cell["connections"].get("A_CLK")
    if not pins:
        return None
    bit = pins[0]
    for _ in range(16):
        driver = drivers.get(bit)
        if driver is None:
            return bit
        name, port, _position = driver
        gate = module["cells"][name]
        if gate["type"] == CLOCK_GATE and port == "GCLK":
            bit = gate["connections"]["CLK"][0]
            continue
        return bit
    return bit


def reach(module, sinks, start_bits, test_mode_bit):
    """Register pins reached from start_bits through combinational cells,
    with the depth in gates. A multiplexer on test_mode passes only its
    functional input."""
    reached = []
    seen = set(start_bits)
    frontier = [(bit, 0) for bit in start_bits]
    while frontier:
        bit, depth = frontier.pop()
        for name, port, position in sinks.get(bit, []):
            cell = module["cells"][name]
            kind = cell["type"]
            if kind.startswith("$") and kind not in SEQUENTIAL:
                if kind == "$mux" and cell["connections"]["S"] == [test_mode_bit] and port != "A":
                    continue
                directions = cell["port_directions"]
                for out_port, out_bits in cell["connections"].items():
                    if directions.get(out_port) != "output":
                        continue
                    for out_bit in out_bits:
                        if isinstance(out_bit, str) or out_bit in seen:
                            continue
                        seen.add(out_bit)
                        frontier.append((out_bit, depth + 1))
            else:
                reached.append((name, port, position, depth))
    return reached


def pin_kind(port):
    return "reset" if port in RESET_PINS else "data"


def report(label, lines, total):
    print(f"FAIL {label}: {total} register pins outside the rule")
    unique = sorted(set(lines))
    for line in unique[:40]:
        print(f"  {line}")
    if len(unique) > 40:
        print(f"  ... {len(unique) - 40} more")


def main():
    module = load(sys.argv[1])
    sinks, drivers = index(module)
    names = bit_names(module)
    test_mode_bit = bits_of(module, TEST_MODE)[0]
    clock_bits = {domain: bits_of(module, net)[0] for domain, net in CLOCKS.items()}
    failures = 0

    def reached_from(source):
        return reach(module, sinks, bits_of(module, source), test_mode_bit)

    # Partner status in the core and bus domains
    for label, source, domain, register in REGISTERED:
        reached = reached_from(source)
        good = 0
        bad = []
        for name, port, position, depth in reached:
            cell = module["cells"][name]
            target = register_name(module, names, name)
            if (port == "D" and depth == 0 and target == register
                    and clock_root(module, drivers, cell) == clock_bits[domain]):
                good += 1
            else:
                bad.append(f"{target} pin {port} bit {position}, {depth} gates")
        if good != 1:
            bad.append(f"{good} registers {register} on the data pin, expected 1")
        if bad:
            failures += 1
            report(f"{label}: {source}", bad, len(bad))
        else:
            print(f"PASS {label}: {source} reaches only {register} (data pin, {CLOCKS[domain]})")

    # Core reset status in the SPI domain
    seen = set()
    for source in SPI_SOURCES:
        for name, port, _position, _depth in reached_from(source):
            seen.add((source, pin_kind(port), register_name(module, names, name)))
    extra = [f"{source} -> {target} ({kind} pin)" for source, kind, target in seen - SPI_STATUS]
    if extra:
        failures += 1
        report("core reset in the SPI domain", extra, len(extra))
    elif not seen:
        failures += 1
        print("FAIL core reset in the SPI domain: no register reached, netlist not as expected")
    else:
        print(f"PASS core reset in the SPI domain: {len(seen)} pins, all among the listed frame and request registers")

    # Reset pads in functional use
    for pad in PADS:
        bad = []
        follow = []
        reached = reached_from(pad)
        for name, port, position, _depth in reached:
            target = register_name(module, names, name)
            allowed = target.startswith(SYNCHRONIZER)
            if pad.endswith("rst_spi_n") and target in SPI_PAD_RESET:
                allowed = True
                follow.append(name)
            if port not in RESET_PINS or not allowed:
                bad.append(f"{target} pin {port} bit {position}")
        # What the SPI registers change as the pad falls
        for name in follow:
            cell = module["cells"][name]
            out = [bit for bit in cell["connections"].get("Q", []) if not isinstance(bit, str)]
            for next_name, port, position, _depth in reach(module, sinks, out, test_mode_bit):
                target = register_name(module, names, next_name)
                if target not in SPI_PAD_FOLLOW:
                    source = register_name(module, names, name)
                    bad.append(f"{target} pin {port} bit {position}, through {source}")
        if bad:
            failures += 1
            report(f"reset pad {pad}", bad, len(bad))
        elif not reached:
            failures += 1
            print(f"FAIL reset pad {pad}: no register reached, netlist not as expected")
        else:
            print(f"PASS reset pad {pad}: {len(reached)} reset pins of its synchronizers and listed SPI registers only")

    # Own resets
    for label, source, domain in OWN:
        bad = []
        reached = reached_from(source)
        for name, port, position, _depth in reached:
            cell = module["cells"][name]
            if clock_root(module, drivers, cell) != clock_bits[domain]:
                bad.append(f"{register_name(module, names, name)} pin {port} bit {position}")
        if bad:
            failures += 1
            report(f"{label}: {source}", bad, len(bad))
        elif not reached:
            failures += 1
            print(f"FAIL {label}: {source} reaches no register, netlist not as expected")
        else:
            print(f"PASS {label}: {source} reaches {len(reached)} register pins, all of {CLOCKS[domain]}")

    print(f"partner_reset: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
