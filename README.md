# Zlin-L2VC

Zlin-L2VC is a 32 KB, 4-way shared L2 victim cache chip for IHP SG13G2 at
120 MHz. It sits on the multiplexed 32-bit snooping bus of up to four MCUs,
captures (snarfs) every line that a processor casts out or writes back, and
answers a later read of a held line by intervention before memory responds.
The chip is one flat level, `zlin_l2vc`: about 29,600 standard cells at synthesis, twelve
SRAM macros (four 256x32 for tags and state, eight 512x64 for data), a 78-pad
ring with the previous part's bus row, full scan and memory BIST.

<img src="runs/routed.png" alt="Routed chip" width="640">

*The routed chip (run 17): bus row of 55 pads along the south edge, tag row
and lower data row above the bus region, bank channel, upper data row under
the north pads.*

## Status

The design is **not signed off**. The first full pass is done: `make
signoff` rebuilt the chip from a clean checkout to GDS (run 17 of
`runs/README.rst`) and ran the sign-off command on it in every mode, with
both power-virus workloads, and then the project's own checks. The verdict
was SIGNOFF FAIL, and every miss is now listed in `signoff/pending` with its
figure, so that the next run reads SIGNOFF OPEN unless something new fails
(no run has yet been made with the list in place). `runs/signoff.csv` holds
the run's recorded figures. Function, equivalence, crossings, hold
in every mode and corner, LVS, the grid, IR drop and BIST on the final
netlist pass. Setup, the electrical limits, clock slew, core clock skew, a
DRC class on the grid's top vias and the top-layer rule are open.

The RTL is frozen at the RTL of commit 3094f93 (doc/specification.rst
section 14): die 5,208 x 1,646 um, routed utilization 53.9 %. From the
freeze on, CI also runs coverage.

The table below gives each target against the measured result. Sign-off
figures come from run 17 (flow of commit 7f696d2, GDS of commit feffd92,
records `runs/signoff.rst` and `runs/route_eco.rst`); bench figures from the
same run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Castout rate without retry | 9 bus cycles, 0 retries | 9.000 bus cycles, 0 retries | bench `test=workload`, run 17 |
| Bench runs on RTL, synthesized and final netlists | all pass | 11 of 11 on each, from 4 starts on the netlists | `bench`, `gatesim`, run 17 |
| Coverage | 90 % of lines and branches | 97.6 % and 97.1 % | `coverage`, run 17 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `mutants`, run 17 |
| Tag lookup, request to registered hit | 5 core cycles | 3 cycles in every bench lookup; assertion at 5 in every run | bench |
| BIST on the final netlist | pass | passes, all 12 macros | `gatesim` `final/test=bist`, run 17 |
| Equivalence, final against synthesized | proved | 7,081 registers, 43 outputs, 2,888 macro inputs | `equiv`, run 17 |
| Setup, func and bist | >= 0 | -26.134 ns slow on scan-in pins; -7.4 to -8.5 ns on the bidirectional bus inputs; core -2.944 ns (52 ends); open | `slack`, run 17 |
| Setup, shift at 20 MHz | >= 0 | +15.377 ns slow | `slack`, run 17 |
| Hold, every mode | >= 0 at slow, typical and fast | +0.051 ns fast, +0.146 ns slow | `slack`, run 17 |
| Bus output hold, 2 ns at fast | >= 0 | +0.099 ns | `slack`, run 17 |
| Core clock skew | 0.6 ns | 0.746 ns slow, 0.517 typ, 0.376 fast; open | own `clock-tree`, run 17 |
| Core clock insertion from the pad | 3.5 ns | 2.612 ns slow | own `clock-tree`, run 17 |
| Static IR drop at 1.25 x power-virus power | 2 % per rail (1.6 % at measured power) | 0.269 % (BIST, 132.6 mW), 0.177 % (workload, 130.6 mW) | `ir`, run 17 |
| Drop at clock buffers and gates | 1.2 % at measured power | 0.521 % (6.25 mV, BIST), 0.344 % (workload), worst at the core tree in the bus region | own `clock-cell-drop`, run 17 |
| Utilization | 52 % | 53.9 % routed (cells 0.833 mm2, macros 1.399 mm2) | own `check-layout`, run 17 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | met | own `check-layout`, run 17 |
| Cell count | about 30,000 | 29,578 at synthesis, 42,218 routed | `size`, run 17 |
| Pads | 78 | 78, bus row of 55 on the south edge | `flow/padring.tsv` |
| Die | bus row sets the length | 5,208 x 1,646 um, core 4,488 x 922.32 um | run 17 |
| DRC without waiver | 0 | 70 markers on the grid's top vias (TV1, TV2); extra rules not run; open | `drc`, run 17 |
| LVS | clean | clean | `lvs`, run 17 |
| Scan shift through all 8 chains | pass | pass, 7,081 flops | own `scan-shift`, run 17 |
| No control output unknown after reset | pass | pass, 516 checks | own `reset-x`, run 17 |
| SIGNOFF PASS on the final GDS | PASS | SIGNOFF FAIL before the pending list; open | run 17 |

## Open items

Each item below stands in `signoff/pending` with its figure.

- **Board model on the bidirectional bus pins.** The locked limit gives every
  bus port the `sg13g2_buf_4` driver and the 10 pF load. On the 40
  bidirectional pins that driver charges the pin's own 10 pF on top of the
  12.5 ns input delay, which already holds the other agent's clock-to-out.
  Those inputs miss setup by 7.4 to 8.5 ns whatever the design does, and
  the same load breaks the pads' 1.2 pF capacitance and slew limits. The
  limit is held as locked (`runs/bus_inputs.rst`).
- **Scan-in pins in func and bist.** `bus_ad[7:0]` reach each chain's first
  SCD pin, which these modes never select. The mode files need their
  exception, with the equivalence proof at `scan_en = 0` as its reason.
- **Core setup after the ECO** (-2.944 ns, 52 endpoints) and the core reset's
  recovery (-0.164 ns, 5 endpoints). The ECO stage routes the repaired
  placement again, and the second route lengthens other nets.
- **Clock tree.** Skew 0.746 ns at slow against 0.6 ns, 229 ps of slew on 520
  gated intervention-buffer leaves at typical, and one SPI tree buffer with
  16 loads. The test enable of the 1,742 clock gates has no buffer tree.
- **DRC**: 70 markers on TopVia1 and TopVia2 of the grid near the core
  ring's north side.
- **Top layer** (reason `tool:`): the check counts the 58 signal ports on the
  kit's bond pads in TopMetal2 as routing above Metal5. No signal wire lies
  above Metal5, which `make check-layout` shows.

## Use

The tools are those of the machine: `signoff` (the sign-off command, which
this project needs and does not contain), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `rumur` (Debian)
is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage, mutants, flow through global placement, floorplan check and early sign-off checks |
| `make bench` | `signoff run signoff/zlin_l2vc.toml --only lock,design,bench` |
| `make model` | Both Murphi models and their broken variants |
| `make place` | Synthesis, floorplan, pads, macros, scan, grid and global placement |
| `make congestion` | Global route of the placed design and its congestion map |
| `make stitch cts groute route eco finish gds` | Scan stitching, clock trees, routes, the ECO on extracted parasitics, final views and GDS, outside CI |
| `make signoff` | From a clean checkout: the layout to GDS, the sign-off command on both power-virus workloads, and the own checks (about 2.5 hours) |
| `make check-layout scan-shift reset-x clock-tree clock-cell-drop ir-maps` | The own checks of the final layout and netlist, each with a `test-` target for its bad cases |
| `tb/run.sh` | All bench runs locally with Verilator |

`build/` is a working folder; every result is rebuilt from the committed
files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | Self-checking bench, reference model, Murphi models |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pad list |
| `scripts/` | Cell count, own checks of the layout and netlist, CI and sign-off steps |
| `signoff/` | Locked limits and the sign-off configuration |
| `doc/` | Specification, interface, microarchitecture, models, verification, design review, integration |
| `runs/` | Run table, records, pictures |
| `tests/cases/` | Bad inputs that the project's own checks must catch |
