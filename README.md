# Zlin-L2VC

Zlin-L2VC is a 32 KB, 4-way shared L2 victim cache chip for IHP SG13G2 at
120 MHz. It sits on the multiplexed 32-bit snooping bus of up to four MCUs,
captures (snarfs) every line that a processor casts out or writes back, and
answers a later read of a held line by intervention before memory responds.
The chip is one flat level, `zlin_l2vc`: about 30,200 standard cells at
synthesis, twelve SRAM macros (four 256x32 for tags and state, eight 512x64
for data), a 78-pad ring with the previous part's bus row, full scan and
memory BIST.

<img src="runs/routed.png" alt="Routed chip" width="640">

*The routed chip of release 1.0: bus row of 55 pads along the south edge,
tag row and lower data row above the bus region, bank channel, upper data row
under the north pads. Release 1.1 adds 500 cells to it
(runs/eco_count_region.png), and release 1.2 adds 63 clusters of spare
cells (runs/eco_spare_core.png).*

The table gives each target against the measured result of release 1.2
(commit cfe4db6, the spare clusters on the 1.1 layout, first built by run 37
and rebuilt byte for byte by run 38, a clean checkout of 4222049 that built
and judged 1.0, 1.1 and 1.2) and of release 1.1 (run 36, commit 7508d61,
repeated by run 38).

| Target | Limit | Release 1.2 (run 37) | Release 1.1 (run 36) |
|---|---|---|---|
| Castout rate without retry | 9 bus cycles, 0 retries | 9.000, 0 retries | 9.000, 0 retries |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12 on each (1.1 bench) | 12 of 12 on each (patched bench) |
| BIST on the final netlist, planted faults | pass, each in its own macro | pass, 5 of 5 | pass, 5 of 5 |
| Coverage, mutants caught | 90 %; 26 of 30, 14 of 20 | 97.8 % / 97.5 %; 29 of 30, 18 of 20 | 97.8 % / 97.5 %; 29 of 30, 18 of 20 |
| Equivalence, final against synthesized | proved | proved against the 1.1 synthesis (7,187 registers) | proved against the patched synthesis |
| Setup, func and bist | >= 0 | +0.082 ns slow, +2.682 typ, +3.265 fast | +0.098, +2.683, +3.266 ns |
| Hold, every mode | >= 0 at every corner | +0.148 ns slow, +0.120 typ, +0.074 fast (registers); bus output +0.044 ns | the same |
| Core clock skew and insertion | 0.6 ns, 3.5 ns | 0.490 ns, 3.152 ns slow (own `clock-tree`) | 0.490 ns, 3.152 ns |
| Static IR drop at 1.25 x power-virus power | 2 % per rail (1.6 % measured) | 0.275 % (BIST, 144.2 mW), 0.182 % (workload, 144.5 mW) | the same |
| Drop at clock buffers and gates | 1.2 % measured | 0.519 % (BIST), 0.338 % (workload) | 0.519 %, 0.338 % |
| Utilization | 52 % (2-point band) | 53.75 % (cells 0.826 mm2) | 53.46 % |
| Spare clusters | every register within 200 um (specification 15.2) | 63 clusters, farthest register 188.9 um | none |
| Cells and nets changed by the ECO | release's own goals | 945 added (goal 1,008), 0 removed, moved or resized, 523 nets rerouted (756) | 484 added, 91 removed, 1,073 rerouted |
| DRC without waiver, LVS | 0, clean | 0 markers, clean | 0 markers, clean |
| Scan shift through all 8 chains, reset-x | pass | pass, pass (1.0 chains, 63 spare flops outside) | pass, pass |
| SIGNOFF PASS on the final GDS | PASS | SIGNOFF OPEN, open only on the two 1.0 rows (pad load, top layer), in run 38; `--release`: FAIL on those two rows (runs 37, 38) | SIGNOFF OPEN, open only on the two 1.0 rows; `--release`: FAIL on those two rows (run 36) |

## Status

Release 1.2 is commit cfe4db6: 63 clusters of spare cells added by
`eco/spare/` to the 1.1 layout, for later fixes in the metal and via masks
alone (`doc/specification.rst` section 15). Its layout was first made by
run 37. Run 38, `make signoff` of commit 4222049 (documents only since
cfe4db6) in a clean checkout with an empty build folder, rebuilt 1.0, 1.1
and 1.2 in that order and judged each, with no step by hand, and gave all
three GDS files byte for byte as released (1.0 `caf7b9b4...`, 1.1
`2fae8da9...`, 1.2 `365782b3...`). Release 1.1 is commit 7508d61 (run 36).
No release is signed off by the command: only SIGNOFF PASS is, and each
gives SIGNOFF OPEN on its listed rows and FAIL under `--release`. The
verdicts as printed are in `runs/signoff_38.rst`, `doc/release_1.2.rst`,
`doc/release_1.1.rst` and `runs/signoff_36.rst`; the history of each
release is in `runs/`.

## Open items

Each item stands in `signoff/pending` with its figure and cause.

- **Pad load** (every release): 10.39 pF on the 40 bidirectional pads and
  10.25 pF on `spi_miso` against their tables' 10 pF (runs/pad_load.rst).
- **Top layer** (`tool:`, every release): the check counts the 58 signal
  ports on the bond pads in TopMetal2 as routing above Metal5; the layer
  rule of `make check-layout` stands in.
- **Driver of the bidirectional bus pins** (`tool:`, release 1.0 only):
  `write_sdc` drops an input transition whose four values all differ
  (runs/sdc_driver_probe.rst), so the check reads no pin edge. The own check
  `make bus-transition` stands in. Releases 1.1 and 1.2 bound each limit by
  one value and pass the item.

Not in the pending list: the kit's extra DRC rules (off-grid Metal1 pin
shapes inside the kit's macro and clamp cells and Pad.fR at the bond pads,
the same on every release; the table `sg13g2_maximal` gives 576 Pad.kR
and 4 Pad.d1R, recommended rules inside the bond pad cells, on the 1.0, 1.1
and 1.2 GDS alike, runs/signoff_38.rst section 4), one net (`net23478`,
ratio 200.29 against 200, inside the 220 that the command's help lets
stand) marked on every release by the kit's antenna deck with only real diodes as
protection (`make strict-antenna`, runs/signoff_38.rst section 5), the 271
1.1 nets that the spare ECO's router moved, the metal-only procedure that
uses the spares (not yet run), dynamic drop, electromigration and the I/O
supply's own drop (not analysed), no parity inside the data macros, and
mutant survivors 1 of 30 and 2 of 20 (doc/verification.rst).

## Use

The tools are those of the machine: `signoff` (the sign-off command, which
this project needs and does not contain), Yosys with `read_slang`,
SymbiYosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `rumur` (Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: 1.0 bench, coverage and mutants, 1.1 bench (also that of 1.2, which has no RTL change), saturation run and proof, flow through global placement, floorplan check and early sign-off checks |
| `make signoff` | From a clean checkout: the 1.0 layout to GDS, the 1.1 ECO on it and the 1.2 spare ECO on that, the sign-off command on each release and both power-virus workloads, and the own checks of each layout (about 4 hours); `RELEASES=1.2` builds all and judges 1.2 alone |
| `make bench` | `signoff run signoff/zlin_l2vc.toml --only lock,design,bench` (release 1.0) |
| `make eco-count-bench` | The same for release 1.1, on the patched copy in `build/eco_count/src` |
| `make eco-count-saturate eco-count-proof` | Both counters driven to 0xFFFF by bus traffic on the 1.1 RTL, and the proof of the counter rules |
| `make eco-count` | The 1.1 ECO: patched copy, synthesis, changed cones, ECO on the 1.0 database, GDS and pictures |
| `make eco-spare` | The 1.2 spare clusters on the 1.1 database, GDS and picture (after `make eco-count`) |
| `make eco-spare-distance test-eco-spare-distance eco-spare-reach` | Register to cluster distance on the 1.2 layout and its bad cases, and the detour probe of specification section 15.2 |
| `make model` | Both Murphi models and their broken variants |
| `make place`, `make gds` | The 1.0 layout through placement, and on to the GDS |
| `make views pad-list ir-report` | Hand-off views read back by their tools, the pad list and the IR report (after `make signoff`; for 1.2 with `PNR=build/eco_spare/pnr`, see `doc/release_1.2.rst`) |
| `make check-layout scan-shift reset-x clock-tree clock-cell-drop bus-transition ir-maps` | The own checks of a final layout and netlist, each with a `test-` target for its bad cases |
| `make strict-antenna test-strict-antenna` | The kit's antenna deck with only real diodes as protection on the 1.2 GDS (`STRICT_GDS=` for another), and its bad and good cases; outside `make signoff` |
| `signoff run signoff/zlin_l2vc-spare.toml --release --out build/signoff/release_1_2` | The release bars on the 1.2 build of `make signoff` (`zlin_l2vc-count.toml` for 1.1) |

`build/` is a working folder; every result is rebuilt from the committed
files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/`, `tb/`, `model/` | Release 1.0 RTL (one module per file), self-checking bench, reference and Murphi models |
| `eco/count/` | Release 1.1: RTL and bench patches, cone comparison, ECO script, proof, bounded constraints, make targets |
| `eco/spare/` | Release 1.2: spare cluster ECO script, distance check, detour probe, make targets |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pad list |
| `scripts/` | Own checks of the layout and netlist, views, reports, CI and sign-off steps |
| `signoff/` | Locked limits, the configurations of both releases and the pending list |
| `doc/` | Specification, interface, microarchitecture, models, verification, design review, integration, release notes |
| `runs/` | Run table, records, pictures |
| `tests/cases/` | Bad inputs that the project's own checks must catch |
