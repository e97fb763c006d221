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
(runs/eco_count_region.png).*

The table gives each target against the measured result of release 1.1
(run 35, commit 07ee495, the ECO on the 1.0 layout) and of release 1.0
(run 31, commit 733906a).

| Target | Limit | Release 1.1 (run 35) | Release 1.0 (run 31) |
|---|---|---|---|
| Castout rate without retry | 9 bus cycles, 0 retries | 9.000, 0 retries | 9.000, 0 retries |
| Bench runs on RTL, synthesized and final netlists | all pass | 12 of 12 on each (patched bench) | 12 of 12 on each |
| `COUNT` holds at 0xFFFF, clears on a write; `REVISION` | interface section 4 | both halves to 0xFFFF by traffic on RTL (`make eco-count-saturate`), proof of the counter rules (`make eco-count-proof`) | not in 1.0 |
| BIST on the final netlist, planted faults | pass, each in its own macro | pass, 5 of 5 | pass, 5 of 5 |
| Coverage | 90 % of lines and branches | 97.8 % and 97.5 % | 97.8 % and 97.5 % |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (the 1.0 survivors) | 29 of 30, 18 of 20 |
| Equivalence, final against synthesized | proved | proved against the patched synthesis (7,187 registers) | proved (7,187 registers) |
| Setup, func and bist | >= 0 | +0.098 ns slow, +2.683 typ, +3.266 fast | +0.146, +2.683, +3.266 ns |
| Hold, every mode | >= 0 at every corner | +0.148 ns slow, +0.120 typ, +0.074 fast (registers); shift +0.315 slow | +0.148, +0.118, +0.074 ns |
| Bus output hold, 2 ns at fast | >= 0 | +0.044 ns (`bus_ad[22]`) | +0.044 ns |
| Core clock skew and insertion | 0.6 ns, 3.5 ns | 0.490 ns, 3.152 ns slow (own `clock-tree`, unchanged) | 0.490 ns, 3.152 ns slow |
| Static IR drop at 1.25 x power-virus power | 2 % per rail (1.6 % measured) | 0.275 % / 0.250 % (BIST, 144.2 mW), 0.182 % / 0.160 % (workload, 144.5 mW) | 0.275 % / 0.250 % (BIST), 0.181 % / 0.160 % (workload) |
| Drop at clock buffers and gates | 1.2 % measured | 0.519 % (BIST), 0.338 % (workload) | 0.518 % (BIST) |
| Utilization | 52 % (2-point band) | 53.5 % (cells 0.814 mm2) | 53.3 % |
| Cells and nets changed by the ECO | within twice the changed cones and nets | 484 added (goal 488), 91 removed (322), 0 moved or resized, 1,073 nets rerouted (1,106) | -- |
| DRC without waiver, LVS | 0, clean | 0 markers, clean | 0 markers, clean |
| Scan shift through all 8 chains, reset-x | pass | pass, pass (1.0 chains) | pass, pass |
| SIGNOFF PASS on the final GDS | PASS | SIGNOFF OPEN, open only on the two 1.0 rows (pad load, top layer), after the `--record` run; `--release`: FAIL on those rows and on two since mended | SIGNOFF OPEN on three listed rows |


## Status

Release 1.1 is commit 07ee495 (the commits after it change the documents,
the run record and the pending list): the ECO of `eco/count/` on the 1.0
layout, built and judged by run 35, `make signoff THREADS=8` on the build
folder of run 32, a clean checkout of 6cb580b whose 1.0 GDS is byte for byte
run 31's. Release 1.0 is commit 733906a (run 31) and is still rebuilt and
judged by the same `make signoff`; in run 35 it gave `SIGNOFF OPEN` on its
three listed rows again. Neither release is signed off by the command: only
SIGNOFF PASS is. The verdicts, the release runs and the history are in
`doc/release_1.1.rst`, `doc/release_1.0.rst`, `runs/eco_count.rst` and
`runs/README.rst`.

## Open items

Each item stands in `signoff/pending` with its figure and cause.

- **Pad load** (both releases): 10.39 pF on the 40 bidirectional pads and
  10.25 pF on `spi_miso` against their tables' 10 pF (runs/pad_load.rst).
- **Top layer** (`tool:`, both releases): the check counts the 58 signal
  ports on the bond pads in TopMetal2 as routing above Metal5; the layer
  rule of `make check-layout` stands in.
- **Driver of the bidirectional bus pins** (`tool:`, release 1.0 only):
  `write_sdc` drops an input transition whose four values all differ
  (runs/sdc_driver_probe.rst), so the check reads no pin edge. The own check
  `make bus-transition` reads the edge that the timer applies at every pin
  in every mode and corner and stands in. Release 1.1's constraints bound
  each limit by one value, and its sdc check passes.

Not in the pending list: the kit's extra DRC rules (8,716 off-grid Metal1 pin
markers inside the kit's macro and clamp cells, 1,126 Pad.fR and 580
recommended-rule markers in the pad cells, on the 1.0 GDS; not run on the
1.1 GDS), dynamic drop, electromigration and the I/O supply's own drop (not
analysed), no parity inside the data macros, and mutant survivors 1 of 30
and 2 of 20 (doc/verification.rst).

## Use

The tools are those of the machine: `signoff` (the sign-off command, which
this project needs and does not contain), Yosys with `read_slang`,
SymbiYosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `rumur` (Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: 1.0 bench, coverage and mutants, 1.1 bench, saturation run and proof, flow through global placement, floorplan check and early sign-off checks |
| `make signoff` | From a clean checkout: the 1.0 layout to GDS, the 1.1 ECO on it, the sign-off command on both releases and both power-virus workloads, and the own checks of both layouts (about 3 hours) |
| `make bench` | `signoff run signoff/zlin_l2vc.toml --only lock,design,bench` (release 1.0) |
| `make eco-count-bench` | The same for release 1.1, on the patched copy in `build/eco_count/src` |
| `make eco-count-saturate eco-count-proof` | Both counters driven to 0xFFFF by bus traffic on the 1.1 RTL, and the proof of the counter rules |
| `make eco-count` | The 1.1 ECO: patched copy, synthesis, changed cones, ECO on the 1.0 database, GDS and pictures |
| `make model` | Both Murphi models and their broken variants |
| `make place`, `make gds` | The 1.0 layout through placement, and on to the GDS |
| `make views pad-list ir-report` | Hand-off views read back by their tools, the pad list and the IR report (after `make signoff`; for 1.1 with `PNR=build/eco_count/pnr`, see `doc/release_1.1.rst`) |
| `make check-layout scan-shift reset-x clock-tree clock-cell-drop bus-transition ir-maps` | The own checks of a final layout and netlist, each with a `test-` target for its bad cases |
| `signoff run signoff/zlin_l2vc-count.toml --release --out build/signoff/release_1_1` | The release bars on the 1.1 build of `make signoff` |

`build/` is a working folder; every result is rebuilt from the committed
files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/`, `tb/`, `model/` | Release 1.0 RTL (one module per file), self-checking bench, reference and Murphi models |
| `eco/count/` | Release 1.1: RTL and bench patches, cone comparison, ECO script, proof, bounded constraints, make targets |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pad list |
| `scripts/` | Own checks of the layout and netlist, views, reports, CI and sign-off steps |
| `signoff/` | Locked limits, the configurations of both releases and the pending list |
| `doc/` | Specification, interface, microarchitecture, models, verification, design review, integration, release notes |
| `runs/` | Run table, records, pictures |
| `tests/cases/` | Bad inputs that the project's own checks must catch |
