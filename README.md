# Zlin-L2VC

Zlin-L2VC is a 32 KB, 4-way shared L2 victim cache chip for IHP SG13G2 at
120 MHz. It sits on the multiplexed 32-bit snooping bus of up to four MCUs,
captures (snarfs) every line that a processor casts out or writes back, and
answers a later read of a held line by intervention before memory responds.
The chip is one flat level, `zlin_l2vc`: about 30,200 standard cells at synthesis, twelve
SRAM macros (four 256x32 for tags and state, eight 512x64 for data), a 78-pad
ring with the previous part's bus row, full scan and memory BIST.

<img src="runs/routed.png" alt="Routed chip" width="640">

*The routed chip (runs 29 to 31, one GDS): bus row of 55 pads along the south
edge, tag row and lower data row above the bus region, bank channel, upper
data row under the north pads.*

## Release 1.0

Release 1.0 is commit 733906a: its design, constraints, flow and scripts
(the commits after it change only this README, `doc/` and `runs/`). Its
build is run 31 of `runs/README.rst`, `make signoff THREADS=8` from a clean
checkout of that commit, which printed `SIGNOFF OPEN` on listed rows only
and passed 11 of 11 own checks. `signoff run signoff/zlin_l2vc.toml
--release` on that build printed:

    SIGNOFF FAIL zlin_l2vc-workload (not signed off): 26 passed; failed: routing, electrical, sdc; not applicable: lock, frozen, rebuilt, levels, faults

Routing, electrical and sdc fail only on their rows in `signoff/pending`
(the pad load and the two `tool:` rows below), which the release bars do
not accept as open; every other check passed or was not applicable. Release
1.0 is declared with that verdict: it is not signed off by the command. The
release note `doc/release_1.0.rst` names the commit, the runs and the open
items.

## Status

Closed: every target of the table below except the pad load, on the layout
of run 31. The sign-off command's verdict on it is `SIGNOFF OPEN
zlin_l2vc-workload (not signed off): 26 passed; open: routing, electrical,
sdc`, each open only on its row in `signoff/pending`: the pad load and two
rows with reason `tool:` (list below). Only SIGNOFF PASS is signed off, so
the chip is not signed off by the command; record `runs/signoff_30.rst`.

Runs 30 and 31 are `make signoff` from clean checkouts of commits 6e5f602
and 733906a: every stage ran again from the committed files and gave the
final DEF and GDS of run 29 byte for byte, and all 130 figures of the
sign-off report equal run 29's (bar the simulation's run time), so
`runs/signoff.csv`, recorded on run 29's build, passed the record check in
both. Run 30's make target exited 1 on a wrong match of the verdict line,
fixed in 733906a.

Runs 24 to 29 closed, against run 23: core setup (+0.146 ns at slow), the
core clock's skew and insertion at slow (0.490 and 3.152 ns), utilization
(53.3 %) and the macro input slew. The core clock runs as two region
trees fed through the gap under its pad, its inner nets route on Metal4 and
Metal5, and its balancing delays whole subtrees (specification section 11,
review DR-32 to DR-41; record `runs/closure_24.rst`). Hold, DRC (0
markers), LVS, antennas, equivalence, crossings, the gate simulations,
power and IR drop pass on the final GDS.

The RTL is that of commit 3094f93 with one change that a report line called
for: the read word registers of `zl_async_fifo` (commits 6161ed4 and
277c190, and the assertion's comparison in f857fa9; reviewed as DR-25 to
DR-31). The die is 5,208 x 1,646 um.

The table below gives each target against the measured result. Layout,
sign-off, bench, coverage and mutant figures come from run 31 (commit
733906a); runs 29 and 30 gave the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Castout rate without retry | 9 bus cycles, 0 retries | 9.000 bus cycles, 0 retries | bench `test=workload`, run 31 |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12 on each | `bench`, `gatesim`, run 31 |
| BIST on the final netlist, and a planted fault caught in its own macro | pass | passes on all 12 macros; 5 planted faults each flagged in exactly their macro | `gatesim` `final/test=bist`, `test=bist_fault`, run 31 |
| Coverage | 90 % of lines and branches | 97.8 % and 97.5 % | `coverage`, run 31 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `mutants`, run 31 |
| Tag lookup, request to registered hit | 5 core cycles | 3 cycles in every bench lookup; assertion at 5 in every run | bench |
| Equivalence, final against synthesized | proved | proved with `scan_en = 0`, `test_mode = 0` (7,187 registers) | `equiv`, run 31 |
| Setup, func and bist | >= 0 | +0.146 ns slow, +2.683 typ, +3.266 fast | `slack`, run 31 |
| Setup, shift at 20 MHz | >= 0 | +16.534 ns slow (output), +22.508 ns (registers) | `slack`, run 31 |
| Hold, every mode | >= 0 at slow, typical and fast | +0.148 ns slow, +0.118 typ, +0.074 fast; shift +0.315 slow, +0.090 fast | `slack`, run 31 |
| Recovery and removal | >= 0 | +2.498 ns slow, +0.414 ns fast | `slack`, run 31 |
| Bus output hold, 2 ns at fast | >= 0 | +0.044 ns | `slack`, run 31 |
| Bus input setup (39 bidirectional pins) | >= 0 | met (pad edge in place of a driver; driver item open as `tool:`) | `slack`, `sdc`, run 31 |
| Core clock skew | 0.6 ns | 0.490 ns slow, 0.344 typ, 0.262 fast | own `clock-tree`, run 31 |
| Core clock insertion from the pad | 3.5 ns | 3.152 ns slow, 2.013 typ, 1.376 fast | own `clock-tree`, run 31 |
| Clock pin slew at typical | 150 ps | 143.0 ps, 0 of 7,187 pins over | `clocks`, run 31 |
| Macro input slew | 0.595 ns at slow | 0 pins over | `electrical`, run 31 |
| Static IR drop at 1.25 x power-virus power | 2 % per rail (1.6 % at measured power) | 0.275 % VDD and 0.250 % VSS (BIST, 147.0 mW), 0.181 % and 0.160 % (workload, 148.2 mW), at measured power | `ir`, run 31 |
| Drop at clock buffers and gates | 1.2 % at measured power | 0.518 % (6.22 mV, BIST), 0.337 % (workload), at clkbuf_4_11__f_clock_region_lower_net | own `clock-cell-drop`, run 31 |
| Utilization | 52 % (2-point band) | 53.3 % routed (cells 0.809 mm2, macros 1.399 mm2) | own `check-layout`, run 31 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | met | own `check-layout`, run 31 |
| Cell count | about 30,000 | 30,192 at synthesis, 36,873 placed (sign-off's count of the final netlist) | `size`, run 31 |
| Pads | 78 | 78, bus row of 55 on the south edge (doc/pad_list.rst) | `flow/padring.tsv`, run 31 |
| Die | bus row sets the length | 5,208 x 1,646 um (8.572 mm2, the frozen outline), core 4,488 x 922.32 um | `goals`, run 31 |
| DRC without waiver | 0 | 0 markers; the kit's extra rules, run outside `make signoff` on the same GDS (run 29's): 37 of 38 tables finished, with 8,716 off-grid Metal1 pin markers on the kit's macro and clamp cells and 1,126 Pad.fR markers inside the kit's pad cells; the last table, `sg13g2_maximal`, 580 markers on two recommended pad rules (Pad.kR, Pad.d1R) in the bond pad cells | `drc`, run 31 |
| LVS | clean | clean, 199,919 instances | `lvs`, run 31 |
| Scan shift through all 8 chains | pass | pass, 7,187 flops | own `scan-shift`, run 31 |
| No control output unknown after reset | pass | pass, 516 checks with `spi_sck` running and held low | own `reset-x`, run 31 |
| SIGNOFF PASS on the final GDS | PASS | SIGNOFF OPEN, open only on the three listed rows; `--release`: SIGNOFF FAIL on the same three rows | `make signoff`, `--release`, run 31 |

## Open items

Each item below stands in `signoff/pending` with its figure.

- **Pad load**: 10.39 pF on the 40 bidirectional pads and 10.25 pF on
  `spi_miso` against their tables' 10 pF (runs/pad_load.rst).
- **Driver of the bidirectional bus pins** (reason `tool:`): the sdc check
  asks for `set_driving_cell` where the SDC gives the pad's edge; tried
  again with signoff 1.6d in runs 29 to 31. The bus inputs meet setup and
  hold with the pad's edge.
- **Top layer** (reason `tool:`): the check counts the 58 signal ports on the
  kit's bond pads in TopMetal2 as routing above Metal5. No signal wire lies
  above Metal5, which the layer rule of `make check-layout` shows in its
  place.

Not in the pending list, because sign-off does not judge them:

- The kit's extra DRC rules flag 8,716 `metal1_pin_Offgrid` markers, all on
  pin shapes inside the kit's SRAM macros and clamp cells, and 1,126
  `Pad.fR` markers where a bond pad meets its I/O cell, inside the kit's
  pad cells; the last table, `sg13g2_maximal`, flags 576 `Pad.kR` and 4
  `Pad.d1R` markers, recommended rules, in the bond pad cells of the
  installed flow's platform (record `runs/signoff_30.rst`).
- The chip's Liberty timing models have no arcs on the 40 bidirectional bus
  pins (`make views`).
- The release bars of the sign-off command accept nothing open, so release
  1.0 fails them on the three listed rows above.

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
| `signoff run signoff/zlin_l2vc.toml -D pnr=build/pnr --release --out build/signoff/release` | The release bars on the build of `make signoff` (release 1.0: run 31) |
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
