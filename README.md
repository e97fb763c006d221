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
(run 37, commit 5e3d2f9, the spare clusters on the 1.1 layout) and of
release 1.1 (run 36, commit 7508d61, a clean checkout that rebuilt 1.0 and
1.1).

README_TABLE

## Status

README_STATUS

## Open items

README_OPEN

## Use

The tools are those of the machine: `signoff` (the sign-off command, which
this project needs and does not contain), Yosys with `read_slang`,
SymbiYosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `rumur` (Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: 1.0 bench, coverage and mutants, 1.1 bench, saturation run and proof, flow through global placement, floorplan check and early sign-off checks |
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
