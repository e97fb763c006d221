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
(runs/eco_count_region.png), release 1.2 adds 63 clusters of spare cells
(runs/eco_spare_core.png), and release 1.3 uses twelve of the spares in the
metal masks alone (runs/eco_irq_region.png).*

The table gives each target against the measured result of release 1.3
(the `irq` polarity fix on the 1.2 spares, commit fbf4411, layout of trial
I3 signed off by run 39) and of release 1.2 (commit cfe4db6, run 38). Run
41, `make signoff` of a clean checkout of 7068ed3, built and judged 1.0,
1.1, 1.2 and 1.3 in that order and gave every release's GDS byte for byte,
with the same figures.

| Target | Limit | Release 1.3 (run 39) | Release 1.2 (run 38) |
|---|---|---|---|
| Castout rate without retry | 9 bus cycles, 0 retries | 9.000, 0 retries | 9.000, 0 retries |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12 on RTL (1.3 bench, polarity cases in the spi run), 24 of 24 on the netlists | 12 of 12 on each (1.1 bench) |
| Coverage, mutants caught | 90 %; 26 of 30, 14 of 20 | 97.8 % / 97.5 %; 29 of 30, 18 of 20 | 97.8 % / 97.5 %; 29 of 30, 18 of 20 |
| Equivalence, final against synthesized | proved | proved against the 1.3 synthesis (7,188 registers) | proved against the 1.1 synthesis |
| Setup, func and bist | >= 0 | +0.082 ns slow, +2.682 typ, +3.265 fast | the same |
| Hold, every mode | >= 0 at every corner | +0.148 ns slow, +0.120 typ, +0.074 fast (registers); bus output +0.044 ns | the same |
| Core clock skew and insertion | 0.6 ns, 3.5 ns | 0.490 ns, 3.152 ns slow (own `clock-tree`, 4,473 core sinks with the used flop) | 0.490 ns, 3.152 ns slow |
| Static IR drop at 1.25 x power-virus power | 2 % per rail (1.6 % measured) | 0.275 % (BIST, 144.2 mW), 0.182 % (workload, 144.5 mW) | 0.275 % (BIST), 0.182 % (workload) |
| Utilization | 52 % (2-point band) | 53.75 %, no cell added | 53.75 % |
| Cells and nets changed by the ECO | release's own goals | 0 added, removed, moved or resized; 30 nets rerouted (goal 30) | 945 added, 523 nets rerouted |
| Masks changed | metal and vias only | Metal1 to Metal5, Via1 to Via4; 0 of 20 front-end layers | all (spare cells added) |
| DRC without waiver, LVS | 0, clean | 0 markers, clean | 0 markers, clean |
| Scan shift through all 8 chains, reset-x | pass | pass (chain 2 at 1,113 with the used flop), pass | pass, pass |
| SIGNOFF PASS on the final GDS | PASS | SIGNOFF OPEN, open only on the two 1.0 rows (pad load, top layer), in runs 39, 40 and 41; `--release`: FAIL on those two rows (runs 39 and 41) | SIGNOFF OPEN, open only on the two 1.0 rows; `--release`: FAIL on those two rows |

## Status

Release 1.3 (commit fbf4411) is the `irq`
polarity fix made in the metal and via masks of the 1.2 layout, with
eleven spare gates and one spare flop (`eco/irq/`, `doc/specification.rst`
section 15.6, `runs/eco_irq.rst`). Its layout is trial I3 of the fix, made
three times to the same GDS (`d70b0ad4...`), and run 39 is its sign-off run.
Run 41, `make signoff THREADS=8` of commit 7068ed3 (which differs from
fbf4411 only in files that `make signoff` does not read) in a fresh clone
with an empty build folder, built and judged 1.0, 1.1, 1.2 and 1.3 in that
order in 3 hours 54 minutes with no step by hand: every GDS is byte for
byte that of its release (`make released-gds`: 1.0 `caf7b9b4...`, 1.1
`2fae8da9...`, 1.2 `365782b3...`, 1.3 `d70b0ad4...`), the verdicts are
those of runs 38 and 40, and the own checks passed 44 of 44
(`runs/signoff_41.rst`). Release 1.2 is commit cfe4db6. No release is signed off by the command:
only SIGNOFF PASS is, and each gives SIGNOFF OPEN on its listed rows and
FAIL under `--release`. The verdicts as printed are in `doc/release_1.3.rst`
and `doc/release_1.2.rst`; the history of each release is in `runs/`.

## Open items

Each of the first three stands in `signoff/pending` with its figure and
cause.

- **Pad load** (every release): 10.39 pF on the 40 bidirectional pads and
  10.25 pF on `spi_miso` against their tables' 10 pF (runs/pad_load.rst).
- **Top layer** (`tool:`, every release): the check counts the 58 signal
  ports on the bond pads in TopMetal2 as routing above Metal5; the layer
  rule of `make check-layout` stands in. Tried again with signoff 1.6d in
  runs 39 and 41, same reading.
- **Driver of the bidirectional bus pins** (`tool:`, release 1.0 only):
  `write_sdc` drops an input transition whose four values all differ
  (runs/sdc_driver_probe.rst); the own check `make bus-transition` stands
  in. Later releases bound each limit by one value and pass the item.
- Not in the pending list: the kit's extra DRC tables (the same bond pad
  and macro pin markers on 1.0 to 1.2; on 1.3, `sg13g2_maximal` gives the
  same 580 bond pad markers, runs/maximal_1_3_excerpt.txt, and the 37
  other tables have no finished run), one net (`net23478`, ratio
  200.29, inside the 220 that the command's help lets stand) under the
  kit's antenna deck with only real diodes as protection, on 1.0 to 1.3
  alike, dynamic drop, electromigration and the I/O supply's own drop (not
  analysed), no parity inside the data macros, and mutant survivors
  (doc/verification.rst).

## Use

The tools are those of the machine: `signoff` (the sign-off command, which
this project needs and does not contain), Yosys with `read_slang`,
SymbiYosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `rumur` (Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: 1.0 bench, coverage and mutants, 1.1 bench (also that of 1.2, which has no RTL change), saturation run and proof, 1.3 bench, flow through global placement, floorplan check and early sign-off checks |
| `make signoff` | From a clean checkout: the 1.0 layout to GDS, the 1.1 ECO on it, the 1.2 spare ECO on that and the 1.3 metal-only fix on that, the sign-off command on each release and both power-virus workloads, and the own checks of each layout (about 5 hours); `RELEASES=1.3` builds all and judges 1.3 alone |
| `make bench` | `signoff run signoff/zlin_l2vc.toml --only lock,design,bench` (release 1.0) |
| `make eco-count-bench` | The same for release 1.1, on the patched copy in `build/eco_count/src` |
| `make eco-count-saturate eco-count-proof` | Both counters driven to 0xFFFF by bus traffic on the 1.1 RTL, and the proof of the counter rules |
| `make eco-count` | The 1.1 ECO: patched copy, synthesis, changed cones, ECO on the 1.0 database, GDS and pictures |
| `make eco-spare` | The 1.2 spare clusters on the 1.1 database, GDS and picture (after `make eco-count`) |
| `make eco-spare-distance test-eco-spare-distance eco-spare-reach` | Register to cluster distance on the 1.2 layout and its bad cases, and the detour probe of specification section 15.2 |
| `make eco-irq eco-irq-bench` | The 1.3 fix: patched copy, synthesis, cone comparison, the metal-only ECO on the 1.2 database with every other net held, GDS; and its bench |
| `make eco-irq-mask-list test-mask-list eco-irq-stale-chains eco-irq-distance eco-irq-paths eco-irq-picture` | The 1.3 own checks: masks that differ from 1.2, chain table, spare distance with used spares counted out, timing of the fix's pins, region picture |
| `make model` | Both Murphi models and their broken variants |
| `make place`, `make gds` | The 1.0 layout through placement, and on to the GDS |
| `make views pad-list ir-report` | Hand-off views read back by their tools, the pad list and the IR report (after `make signoff`; for 1.3 with `PNR=build/eco_irq/pnr`, `SIGNOFF_OUT`, `BIST_OUT` and `VIEW_SDC_DIR=eco/count/constraints`, see `doc/release_1.3.rst`) |
| `make check-layout scan-shift reset-x clock-tree clock-cell-drop bus-transition ir-maps` | The own checks of a final layout and netlist, each with a `test-` target for its bad cases |
| `make released-gds test-released-gds` | The GDS of 1.0, 1.1, 1.2 and 1.3 in a build of `make signoff` (`RELEASED_BUILD=`, default `build`) against the MD5 of each release in `signoff/released_gds.md5`, and the check's bad and good cases (7); outside `make signoff` |
| `make strict-antenna test-strict-antenna` | The kit's antenna deck with only real diodes as protection on the 1.2 GDS (`STRICT_GDS=` for another, as for the 1.3 GDS in runs/eco_irq.rst), and its bad and good cases; outside `make signoff` |
| `signoff run signoff/zlin_l2vc-irq.toml --release --out build/signoff/release_1_3` | The release bars on the 1.3 build of `make signoff` (`zlin_l2vc-spare.toml` for 1.2, `zlin_l2vc-count.toml` for 1.1) |

`build/` is a working folder; every result is rebuilt from the committed
files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/`, `tb/`, `model/` | Release 1.0 RTL (one module per file), self-checking bench, reference and Murphi models |
| `eco/count/` | Release 1.1: RTL and bench patches, cone comparison, ECO script, proof, bounded constraints, make targets |
| `eco/spare/` | Release 1.2: spare cluster ECO script, distance check, detour probe, make targets |
| `eco/irq/` | Release 1.3: RTL and bench patches, cone comparison, gate map, metal-only ECO with held nets, splice, timing probe, make targets |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pad list |
| `scripts/` | Own checks of the layout and netlist, views, reports, CI and sign-off steps |
| `signoff/` | Locked limits, the configuration of each release and the pending list |
| `doc/` | Specification, interface, microarchitecture, models, verification, design review, integration, release notes |
| `runs/` | Run table, records, pictures |
| `tests/cases/` | Bad inputs that the project's own checks must catch |
