# Zlin-L2VC

Zlin-L2VC is a 32 KB, 4-way shared L2 victim cache chip for IHP SG13G2 at
120 MHz. It sits on the multiplexed 32-bit snooping bus of up to four MCUs,
captures (snarfs) every line that a processor casts out or writes back, and
answers a later read of a held line by intervention before memory responds.
The chip is one flat level, `zlin_l2vc`: about 29,600 standard cells at synthesis, twelve
SRAM macros (four 256x32 for tags and state, eight 512x64 for data), a 78-pad
ring with the previous part's bus row, full scan and memory BIST.

<img src="runs/routed.png" alt="Routed chip" width="640">

*The routed chip (run 19): bus row of 55 pads along the south edge, tag row
and lower data row above the bus region, bank channel, upper data row under
the north pads.*

## Status

The design is **not signed off**. The closure step rebuilt the chip from a
clean clone of commit bc8612e with `make signoff` (run 19 of
`runs/README.rst`, record `runs/closure.rst`). The sign-off command gave
SIGNOFF FAIL: 22 checks passed, crossings, slack, clocks and record failed, and routing, electrical and sdc were open. The pending list and the crossings file were then updated from that run, and a second run of the affected checks (crossings, slack, clocks, electrical, sdc, routing and the figures) read every miss as open and recorded the figures in `runs/signoff.csv`. What it and the own checks leave open stands in
`signoff/pending` with its figure, and in the list below.

Run 19 closed, against run 17: recovery (a reset tree built by position),
the clock gates' test enable (a buffer tree), the SPI tree's fanout, the
grid's top-via DRC markers, the scan-in paths in func and bist (a bound of
one bus period, with the equivalence at `scan_en = 0` as its reason) and
the 39 bidirectional bus inputs (the pad's edge in place of a driving cell
that charged the board load twice). Core clock skew (0.527 ns), DRC (0 markers), LVS, power and IR drop are met on the final GDS.

The RTL is frozen at the RTL of commit 3094f93 (doc/specification.rst
section 14), and no run of this step called for an RTL change beyond the
one listed below as open. The die is 5,208 x 1,646 um.

The table below gives each target against the measured result. Layout and
sign-off figures come from run 19 (commit bc8612e); bench, coverage and
mutant figures from the same run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Castout rate without retry | 9 bus cycles, 0 retries | 9.000 bus cycles, 0 retries | bench `test=workload`, run 19 |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12 on each | `bench`, `gatesim`, run 19 |
| BIST on the final netlist, and a planted fault caught in its own macro | pass | passes on all 12 macros; 5 planted faults each flagged in exactly their macro | `gatesim` `final/test=bist`, `test=bist_fault`, run 19 |
| Coverage | 90 % of lines and branches | 97.8 % and 97.5 % | `coverage`, run 19 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | `mutants`, run 19 |
| Tag lookup, request to registered hit | 5 core cycles | 3 cycles in every bench lookup; assertion at 5 in every run | bench |
| Equivalence, final against synthesized | proved | proved with `scan_en = 0`, `test_mode = 0` | `equiv`, run 19 |
| Setup, func and bist | >= 0 | -1.184 ns at slow (16 ends, tag macro 2 enables); +2.639 typ, +4.765 fast; open | `slack`, run 19 |
| Setup, shift at 20 MHz | >= 0 | +16.659 ns slow | `slack`, run 19 |
| Hold, every mode | >= 0 at slow, typical and fast | -0.005 ns slow and -0.008 ns fast (one macro input each); shift -0.222 ns slow (2 scan-in ends); open | `slack`, run 19 |
| Recovery and removal | >= 0 | +3.299 ns slow, +0.396 ns fast | `slack`, run 19 |
| Bus output hold, 2 ns at fast | >= 0 | +0.006 ns | `slack`, run 19 |
| Bus input setup (39 bidirectional pins) | >= 0 | met (pad edge in place of a driver; driver item open as `tool:`) | `slack`, `sdc`, run 19 |
| Core clock skew | 0.6 ns | 0.527 ns slow, 0.395 typ, 0.347 fast | own `clock-tree`, run 19 |
| Core clock insertion from the pad | 3.5 ns | 3.034 ns slow | own `clock-tree`, run 19 |
| Clock pin slew at typical | 150 ps | 174 ps on 8 of 7,081 pins; open | `clocks`, run 19 |
| Static IR drop at 1.25 x power-virus power | 2 % per rail (1.6 % at measured power) | 0.278 % (BIST, 149.7 mW), 0.185 % (workload, 150.0 mW) at measured power | `ir`, run 19 |
| Drop at clock buffers and gates | 1.2 % at measured power | 0.538 % (6.46 mV, BIST), 0.359 % (workload), at clkbuf_3_2_0_core_clk_in | own `clock-cell-drop`, run 19 |
| Utilization | 52 % (2-point band) | 54.6 % routed (cells 0.861 mm2, macros 1.399 mm2); open | own `check-layout`, run 19 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | met | own `check-layout`, run 19 |
| Cell count | about 30,000 | 29,578 at synthesis, 40,688 routed | `size`, run 19 |
| Pads | 78 | 78, bus row of 55 on the south edge (doc/pad_list.rst) | `flow/padring.tsv`, run 19 |
| Die | bus row sets the length | 5,208 x 1,646 um, core 4,488 x 922.32 um | `goals`, run 19 |
| DRC without waiver | 0 | 0 markers; the kit's extra rules not run in sign-off (runs/closure.rst) | `drc`, run 19 |
| LVS | clean | clean | `lvs`, run 19 |
| Scan shift through all 8 chains | pass | pass, 7,081 flops | own `scan-shift`, run 19 |
| No control output unknown after reset | pass | pass, 516 checks with `spi_sck` running and held low | own `reset-x`, run 19 |
| SIGNOFF PASS on the final GDS | PASS | SIGNOFF FAIL (crossings, slack, clocks, record); OPEN after the list and crossing entry were updated | run 19 |

## Open items

Each item below stands in `signoff/pending` with its figure.

- **Core setup at slow** (-1.184 ns, 16 ends): tag macro 2's `A_WEN`, `A_REN`
  and `A_MEN` from the request FIFO's read side, with their slew over the
  macro pins' limit, and one clock gate copy's enable. A register stage
  before the macro pins is the planned RTL change.
- **Hold** (-0.005 ns slow and -0.008 ns fast at one macro input each; -0.222
  ns in shift on two scan-in ends, which the func SDC no longer holds).
- **Clock pin slew at typical**: 174 ps on the 8 flops of one gate copy; the
  gate-output buffer threshold must come down to about 0.17 ns at slow.
- **Utilization** 54.6 % against the 52 % band's 54 %: the two balancing
  passes and the long-net buffers outweigh the shared tie cells.
- **Pad load**: 10.39 pF on the 40 bidirectional pads and 10.25 pF on
  `spi_miso` against their tables' 10 pF (runs/pad_load.rst).
- **Driver of the bidirectional bus pins** (reason `tool:`): the sdc check
  asks for `set_driving_cell` where the SDC gives the pad's edge.
- **Top layer** (reason `tool:`): the check counts the 58 signal ports on the
  kit's bond pads in TopMetal2 as routing above Metal5. No signal wire lies
  above Metal5, which `make check-layout` shows.

Not in the pending list, because sign-off does not judge them:

- The kit's extra DRC rules, run outside `make signoff` on run 17's GDS,
  flag 8,716 off-grid Metal1 pin shapes; their run on run 19's GDS had not
  finished (runs/closure.rst section 4).
- The chip's Liberty timing models have no arcs on the 40 bidirectional bus
  pins (`make views`, runs/closure.rst section 8).
- No release has been declared.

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
| `make stitch cts groute route eco fix finish gds` | Scan stitching, clock trees, routes, the ECO and the last fixes on extracted parasitics, final views and GDS, outside CI |
| `make signoff` | From a clean checkout: the layout to GDS, the sign-off command on both power-virus workloads, and the own checks (about 3 hours) |
| `make views pad-list ir-report` | Hand-off views of the final layout read back by their tools, the pad list and the IR report (after `make signoff`) |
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
