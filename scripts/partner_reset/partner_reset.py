#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# partner_reset.py
# Where each partner reset status reaches a register
# ----------------------------------------------------------------------------
"""Follow each partner reset status through combinational cells of the flat
generic netlist to the register pins it reaches, and compare them with the
rule of chip specification section 6.1 (reset crossings)."""

import json
import sys

SEQUENTIAL = (
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch",
    "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memwr", "$memwr_v2",
    "$memrd", "$memrd_v2", "$meminit", "$meminit_v2",
)

CLOCK_GATE = "sg13g2_slgcp_1"

# Core and bus domains: the status may reach one register of the receiving
# clock, on its data pin and through no gate.
REGISTERED = [
    ("bus reset in the core domain", "u_core.u_rst_bus_c.rst_n", "u_core.core_clk", "u_core.bus_up"),
    ("core reset in the bus domain", "u_core.u_rst_core_b.rst_n", "u_core.bus_clk", "u_core.core_up"),
]

# SPI domain: spi_sck runs only inside a frame, so the status is used as it
# falls. Only these registers may take it. The frame registers decide a
# frame that the reset refuses, or its last status bit in one register, and
# the request registers are held in reset by the same pad.
SPI_ALLOWED = {
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.refused"),
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.stale"),
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.spi_miso"),
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.req_tgl"),
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.req_write"),
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.req_addr"),
    ("u_core.u_rst_spi_ok.rst_n", "data", "u_core.u_spi.req_wdata"),
    ("u_core.u_rst_core_s.rst_n", "reset", "u_core.u_spi.req_tgl"),
    ("u_core.u_rst_core_s.rst_n", "reset", "u_core.u_spi.req_write"),
    ("u_core.u_rst_core_s.rst_n", "reset", "u_core.u_spi.req_addr"),
    ("u_core.u_rst_core_s.rst_n", "reset", "u_core.u_spi.req_wdata"),
}
SPI_SOURCES = ["u_core.u_rst_spi_ok.rst_n", "u_core.u_rst_core_s.rst_n"]
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}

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


def clock_root(module, drivers, bit):
    for _ in range(16):
        driver = drivers.get(bit)
        if driver is None:
            return bit
        name, port, _position = driver
        cell = module["cells"][name]
        if cell["type"] == CLOCK_GATE and port == "GCLK":
            bit = cell["connections"]["CLK"][0]
            continue
        return bit
    return bit


def reach(module, sinks, start_bits):
    """Register pins reached from start_bits, with the depth in gates."""
    reached = []
    seen = set(start_bits)
    frontier = [(bit, 0) for bit in start_bits]
    while frontier:
        bit, depth = frontier.pop()
        for name, port, position in sinks.get(bit, []):
            cell = module["cells"][name]
            kind = cell["type"]
            if kind.startswith("$") and kind not in SEQUENTIAL:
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


def main():
    module = load(sys.argv[1])
    sinks, drivers = index(module)
    names = bit_names(module)
    failures = 0

    # Core and bus domains
    for label, source, clock, register in REGISTERED:
        start = bits_of(module, source)
        clock_bit = bits_of(module, clock)[0]
        reached = reach(module, sinks, start)
        good = []
        bad = []
        for name, port, position, depth in reached:
            cell = module["cells"][name]
            target = register_name(module, names, name)
            root = clock_root(module, drivers, cell["connections"].get("CLK", [None])[0])
            if (port == "D" and depth == 0 and target == register
                    and root == clock_bit):
                good.append(target)
            else:
                bad.append(f"{target} pin {port} bit {position}, {depth} gates")
        if len(good) != 1:
            bad.append(f"{len(good)} registers {register} on the data pin, expected 1")
        if bad:
            failures += 1
            print(f"FAIL {label}: {source} reaches {len(reached)} register pins")
            for line in sorted(set(bad))[:40]:
                print(f"  {line}")
            if len(set(bad)) > 40:
                print(f"  ... {len(set(bad)) - 40} more")
        else:
            print(f"PASS {label}: {source} reaches only {register} (data pin, {clock})")

    # SPI domain
    seen = set()
    for source in SPI_SOURCES:
        for name, port, _position, _depth in reach(module, sinks, bits_of(module, source)):
            kind = "reset" if port in ASYNC_PINS else "data"
            seen.add((source, kind, register_name(module, names, name)))
    extra = sorted(seen - SPI_ALLOWED)
    if extra:
        failures += 1
        print("FAIL core reset in the SPI domain: pins outside the listed frame and request registers")
        for source, kind, target in extra:
            print(f"  {source} -> {target} ({kind} pin)")
    elif not seen:
        failures += 1
        print("FAIL core reset in the SPI domain: no register reached, netlist not as expected")
    else:
        print(f"PASS core reset in the SPI domain: {len(seen)} pins, all among the listed frame and request registers")

    print(f"partner_reset: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
