# Zlin-L2VC

Zlin-L2VC is a 32 KB, 4-way shared L2 victim cache chip for IHP SG13G2 at
120 MHz. It sits on the multiplexed 32-bit snooping bus of up to four MCUs,
captures (snarfs) every line that a processor casts out or writes back, and
answers a later read of a held line by intervention before memory responds.
The chip is one flat level, `zlin_l2vc`: about 30,200 standard cells at synthesis, twelve
SRAM macros (four 256x32 for tags and state, eight 512x64 for data), a 78-pad
ring with the previous part's bus row, full scan and memory BIST.

<img src="runs/routed.png" alt="Routed chip" width="640">

*The routed chip (run 23): bus row of 55 pads along the south edge, tag row
and lower data row above the bus region, bank channel, upper data row under
the north pads.*

## Status

The design is **not signed off**. The last full build is run 23 of
`runs/README.rst`: `make signoff` in a clean clone of commit 9139a52,
restarted from global route at commit 0113675, whose only change is a
global-route layer value (record `runs/closure_23.rst`). The sign-off command gave SIGNOFF FAIL:
23 checks passed, slack, clocks and record failed, and routing, electrical
and sdc were open. Slack and clocks failed only on two pending rows under
which nothing failed any more (hold and clock pin slew, both met), and
record on run 19's figures. With those rows removed, a second run of the
figure checks with `--record` read SIGNOFF PARTIAL with every miss open and clocks passing, and wrote `runs/signoff.csv`.
What stays open stands in `signoff/pending` with its figure, and in the
list below.

Run 23 closed, against run 19: the tag macro enables' setup and slew (the
crossing FIFOs' read word registers, microarchitecture section 3), hold in
every mode and corner, the scan-in hold in shift, clock pin slew at typical
and the die outline. Core setup at slow is down from -1.184 ns on 16 ends to
-0.141 ns on 28 clock gating checks, while the core clock's skew and
insertion at slow, met in run 19, are now over their limits. DRC (0 markers), LVS, antennas,
equivalence, crossings, the gate simulations, power and IR drop pass on the
final GDS.

The RTL is that of commit 3094f93 with one change that a report line called
for: the read word registers of `zl_async_fifo` (commits 6161ed4 and
277c190, and the assertion's comparison in f857fa9; reviewed as DR-25 to
DR-31). The die is 5,208 x 1,646 um.

The table below gives each target against the measured result. Layout,
sign-off, bench, coverage and mutant figures come from run 23 (commit
0113675).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Castout rate without retry | 9 bus cycles, 0 retries | 9.000 bus cycles, 0 retries | bench `test=workload`, run 23 |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12 on each | `bench`, `gatesim`, run 23 |
| BIST on the final netlist, and a planted fault caught in its own macro | pass | passes on all 12 macros; 5 planted faults each flagged in exactly their macro | `gatesim` `final/test=bist`, `test=bist_fault`, run 23 |
| Coverage | 90 % of lines and branches | 97.8 % and 97.5 % | `coverage`, run 23 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `mutants`, run 23 |
| Tag lookup, request to registered hit | 5 core cycles | 3 cycles in every bench lookup; assertion at 5 in every run | bench |
| Equivalence, final against synthesized | proved | proved with `scan_en = 0`, `test_mode = 0` (7,187 registers) | `equiv`, run 23 |
| Setup, func and bist | >= 0 | -0.141 ns at slow (28 clock gating checks of the order unit's slot gates); +2.626 typ, +3.235 fast; open | `slack`, run 23 |
| Setup, shift at 20 MHz | >= 0 | +16.608 ns slow | `slack`, run 23 |
| Hold, every mode | >= 0 at slow, typical and fast | +0.072 ns slow, +0.057 ns fast; shift +0.083 slow, +0.063 fast | `slack`, run 23 |
| Recovery and removal | >= 0 | +2.712 ns slow, +0.386 ns fast | `slack`, run 23 |
| Bus output hold, 2 ns at fast | >= 0 | +0.066 ns | `slack`, run 23 |
| Bus input setup (39 bidirectional pins) | >= 0 | met (pad edge in place of a driver; driver item open as `tool:`) | `slack`, `sdc`, run 23 |
| Core clock skew | 0.6 ns | 0.635 ns slow (open), 0.519 typ, 0.474 fast | own `clock-tree`, run 23 |
| Core clock insertion from the pad | 3.5 ns | 3.902 ns slow (open), 2.750 typ, 2.040 fast | own `clock-tree`, run 23 |
| Clock pin slew at typical | 150 ps | 124.7 ps, 0 of 7,187 pins over | `clocks`, run 23 |
| Static IR drop at 1.25 x power-virus power | 2 % per rail (1.6 % at measured power) | 0.306 % (BIST, 152.3 mW), 0.212 % (workload, 152.4 mW) at measured power | `ir`, run 23 |
| Drop at clock buffers and gates | 1.2 % at measured power | 0.581 % (6.97 mV, BIST), 0.397 % (workload), at clkbuf_5_14__f_core_clk_in_regs | own `clock-cell-drop`, run 23 |
| Utilization | 52 % (2-point band) | 54.8 % routed (cells 0.868 mm2, macros 1.399 mm2); open | own `check-layout`, run 23 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | met | own `check-layout`, run 23 |
| Cell count | about 30,000 | 30,192 at synthesis, 40,762 routed | `size`, run 23 |
| Pads | 78 | 78, bus row of 55 on the south edge (doc/pad_list.rst) | `flow/padring.tsv`, run 23 |
| Die | bus row sets the length | 5,208 x 1,646 um (8.572 mm2, the frozen outline), core 4,488 x 922.32 um | `goals`, run 23 |
| DRC without waiver | 0 | 0 markers (591 rules); the kit's extra rules not run in sign-off | `drc`, run 23 |
| LVS | clean | clean, 201,388 instances | `lvs`, run 23 |
| Scan shift through all 8 chains | pass | pass, 7,187 flops | own `scan-shift`, run 23 |
| No control output unknown after reset | pass | pass, 516 checks with `spi_sck` running and held low | own `reset-x`, run 23 |
| SIGNOFF PASS on the final GDS | PASS | SIGNOFF FAIL (slack, clocks on rows to remove; record); SIGNOFF PARTIAL with every miss open and clocks passing after the list was updated | run 23 |

## Open items

Each item below stands in `signoff/pending` with its figure.

- **Core setup at slow** (-0.141 ns, 28 ends): the enables of the order
  unit's slot clock gate copies. The copies' clock pins see the edge 1.47 ns
  before the flops that launch the enable, and two hold delay cells of the
  global-route repair lie on the path. The fix stage met every end at
  +0.050 ns on the ECO's extraction, and its second detailed route took
  0.19 ns back.
- **Core clock skew and insertion at slow** (0.635 and 3.902 ns against
  0.6 and 3.5 ns; met at typical and fast): the tree's routed trunk wires
  are about 0.1 ns a hop slower than on the placement parasitics it was
  built on, and the fix stage's second route moved the ECO's balance
  (record section 3).
- **Macro pin slew**: one pin, tag macro 1 `A_DIN[15]`, at 0.598 ns against
  0.595 ns at slow after the fix stage's second route.
- **Utilization** 54.8 % against the 52 % band's 54 %: the tree step's and the ECO's balancing
  cells and the ECO's long-net buffers.
- **Pad load**: 10.39 pF on the 40 bidirectional pads and 10.25 pF on
  `spi_miso` against their tables' 10 pF (runs/pad_load.rst).
- **Driver of the bidirectional bus pins** (reason `tool:`): the sdc check
  asks for `set_driving_cell` where the SDC gives the pad's edge; tried
  again with signoff 1.6d in run 23.
- **Top layer** (reason `tool:`): the check counts the 58 signal ports on the
  kit's bond pads in TopMetal2 as routing above Metal5. No signal wire lies
  above Metal5, which `make check-layout` shows.

Not in the pending list, because sign-off does not judge them:

- The kit's extra DRC rules were last run outside `make signoff` on run
  17's GDS, where they flagged 8,716 off-grid Metal1 pin shapes; they were
  not run on run 23's GDS.
- The chip's Liberty timing models have no arcs on the 40 bidirectional bus
  pins (`make views`).
- No release has been declared, since the layout is not closed.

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
