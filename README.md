# Zlin-L2VC

Zlin-L2VC is a 32 KB, 4-way shared L2 victim cache chip for IHP SG13G2 at
120 MHz. It sits on the multiplexed 32-bit snooping bus of up to four MCUs,
captures (snarfs) every line that a processor casts out or writes back, and
answers a later read of a held line by intervention before memory responds.
The chip is one flat level, `zlin_l2vc`: about 30,200 standard cells at
synthesis, twelve SRAM macros (four 256x32 for tags and state, eight 512x64
for data), a 78-pad ring with the previous part's bus row, full scan and
memory BIST.

<img src="runs/routed_2_1.png" alt="Routed chip, release 2.1" width="640">

*The routed chip of release 2.1 (run 49, the GDS of run 50): bus row of 55
pads along the south edge, tag row and lower data row above the bus region,
bank channel, upper data row under the north pads.*

Release 2.1 is a new layout of the 2.0 design with two RTL changes at the
resets, with the same pins, pad list, outline, modes and register map
(`REVISION` stays 0x00000103). Each partner reset status is registered once
in the receiving domain before any logic uses it, and the SPI request
fields load from registers that no reset changes within a frame (chip
specification section 6.1, record runs/reset_crossing_2_1.rst). The tree
step halves each core clock region at the trunk, which brought the core
clock's insertion back within its limit (chip specification section 11.1,
record runs/clock_insertion_2_1.rst). The table gives each target against
release 2.1 (run 50, `make signoff` of commit 46c9afb from a fresh clone;
record written by run 49 on the same layout) and release 2.0 (runs 43 and
44). doc/release_2.1.rst is the release note.

| Target | Limit | Release 2.1 (runs 49 and 50, commit 46c9afb) | Release 2.0 (runs 43 and 44, commit a28f702) |
|---|---|---|---|
| Castout rate without retry | 9 bus cycles, 0 retries | 9.000, 0 retries | 9.000, 0 retries |
| Bench on RTL, synthesized and final netlists | all pass | 12 of 12 runs on the RTL, 24 of 24 on the netlists | 12 of 12, 24 of 24 |
| Coverage, mutants caught | 90 %; 26 of 30, 14 of 20 | 97.8 % / 97.2 %; 28 of 30, 17 of 20 (the `bus_up` reset survivor, runs/reset_crossing_2_1.rst section 7) | 97.8 % / 97.5 %; 29 of 30, 18 of 20 |
| Equivalence and RTL against final netlist | proved | proved | proved, 7,188 registers |
| Setup, func and bist | >= 0 | +0.133 ns slow | +0.067 ns slow |
| Hold, every mode | >= 0 at every corner | +0.025 ns fast | +0.053 ns fast |
| Core clock skew, insertion | 0.6 ns, 3.5 ns | 0.500 ns, 3.124 ns slow | 0.463 ns, 3.135 ns slow |
| Clock pin slew | 150 ps at typical | 144.99 ps | 119.6 ps |
| Clock network power | 12.0 mW workload, 13.0 mW BIST | 10.007 mW, 11.107 mW | 10.59 mW, 11.69 mW |
| Core power (all but the pad cells) | 25.0 mW workload, 53.0 mW BIST | 23.26 mW, 50.99 mW | 23.81 mW, 51.57 mW |
| Static IR drop at 1.25 x power-virus power | 2 % per rail (1.6 % measured) | 0.213 % (BIST), 0.117 % (workload) | 0.241 % (BIST), 0.147 % (workload) |
| Drop at clock buffers and gates | 1.2 % measured | 5.04 mV, 0.420 % (BIST) | 0.467 % (BIST) |
| Utilization, spare reach | 52 % (2-point band), 200 um | 52.8 %, 194.8 um | 52.7 %, 193.9 um |
| DRC without waiver, LVS | 0, clean | 0 markers, clean | 0 markers, clean |
| Scan shift through all 8 chains, reset-x, partner reset | pass | pass, pass, pass | pass, pass (no partner reset check) |
| SIGNOFF PASS on the final GDS | PASS | SIGNOFF OPEN on the pad load and top layer rows | SIGNOFF OPEN on the same two rows |

## Status

`main` builds release 2.1. Run 50, `make signoff THREADS=8` of commit
46c9afb in a fresh clone with an empty `build/`, built the layout from
synthesis to GDS (MD5 `b7c941b141eea7b576276232a603b5ba`, the same as run
49) and judged it with every own check and no step by hand, in 2 hours 18
minutes. It printed "SIGNOFF OPEN zlin_l2vc-workload (not signed off): 27
passed; open: routing, electrical; not applicable: lock, frozen, rebuilt,
levels, faults" and "SIGNOFF PARTIAL zlin_l2vc-bist (not signed off): 5
passed", and the own checks passed 22 of 22. The open rows are the pad
load and the top layer below; no release is signed off by the command,
since only SIGNOFF PASS is. On the same GDS, outside `make signoff`:
`make partner-reset-paths` (0.976 ns of setup slack at slow for `bus_up`,
14.198 ns for `core_up`; chip specification 6.1), `make views` (VIEWS
PASS), the strict antenna deck (0 markers), the kit's 37 other DRC tables
(9,842 markers inside the SRAM and clamp cells and the pad ring, as on
2.0; runs/extra_drc_2_1_excerpt.txt) and `sg13g2_maximal` (580 markers
inside the bond pad cells, as on 1.0 to 1.3; runs/maximal_2_1_excerpt.txt).
Commits after 46c9afb change documents, run records and
`scripts/drc_where.py`, none of which `make signoff` reads. Record:
runs/clock_insertion_2_1.rst.

Release 2.0 is rebuilt by `make signoff` at commit 2b75d76 (GDS MD5
`f977d5b9da08972ac9638b4204999e8c`, runs 43 and 44, doc/release_2.0.rst).
The layout of commit 9b096f8 (runs 47 and 48, GDS `6fab8026...`) is not a
release.

Releases 1.0 to 1.3 are rebuilt from commit 7068ed3: `git checkout 7068ed3
&& make signoff` in a clean checkout with an empty `build/` gives every
release's GDS byte for byte (run 41, 3 hours 54 minutes; `make
released-gds RELEASED_BUILD=build` there: 1.0 `caf7b9b4...`, 1.1
`2fae8da9...`, 1.2 `365782b3...`, 1.3 `d70b0ad4...`, with the sums in
`signoff/released_gds.md5`). Release 1.3 is commit fbf4411
(`doc/release_1.3.rst`).

## Open items

The first two stand in `tb/pending` with their figure and cause.

- **Pad load** (every release): 10.39 pF on the 40 bidirectional pads and
  10.25 pF on `spi_miso` against their tables' 10 pF (runs/pad_load.rst).
- **Top layer** (`tool:`, every release): the check counts the 58 signal
  ports on the bond pads in TopMetal2 as routing above Metal5; the layer
  rule of `make check-layout` stands in. Tried again in runs 49 and 50
  with signoff 1.6d, same reading.
- Margins of 2.1 that are met but smaller than in 2.0: clock pin slew
  144.99 ps at typical against 150 ps (2.0: 119.6 ps; worst pin
  `u_core.u_data_banks.issue_way[1]`), and hold +0.025 ns at fast (2.0:
  +0.053 ns). A metastable capture of `bus_up` has 0.976 ns to resolve at
  slow (chip specification 6.1).
- Not in the pending list: dynamic drop, electromigration and the I/O
  supply's own drop (not analysed); no parity inside the data macros;
  mutant survivors, including the `bus_up` reset survivor; the spare
  flops' clock reach of finding DR-114; the bench items that the locked
  bench leaves open (doc/verification.rst, section 12).

## Use

The tools are those of the machine: `signoff` (the sign-off command, which
this project needs and does not contain), Yosys with `read_slang`,
SymbiYosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2
kit in `$PDK_ROOT`. `rumur` (Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the counter proof, the flow through global placement, the floorplan check and the early sign-off checks |
| `make signoff` | From a clean checkout: the layout to GDS, the sign-off command on both power-virus workloads and every own check (about 2 hours 20 minutes, run 50) |
| `make bench` | `signoff run signoff/zlin_l2vc.toml --only lock,design,bench` |
| `make partner-reset test-partner-reset partner-reset-paths` | The partner reset check and its 7 cases, and the slack and pad arrival figures of the two status registers on the final layout (chip specification 6.1) |
| `make count-saturate count-proof` | Both counters driven to 0xFFFF by bus traffic, and the proof of the counter rules (which must fail on the 1.0 register file) |
| `make spare-distance test-spare-distance spare-reach` | Register to cluster distance on the final layout and its bad cases, and the detour probe of specification section 15.2 |
| `make clock-power` | Clock network power by part, from a sign-off power run's activity (`CLOCK_POWER_OUT=` names the run's folder) |
| `make model` | Both Murphi models and their broken variants |
| `make place`, `make gds` | The layout through placement, and on to the GDS |
| `make views pad-list ir-report` | Hand-off views read back by their tools, the pad list and the IR report (after `make signoff`) |
| `make check-layout scan-shift reset-x clock-tree clock-cell-drop bus-transition ir-maps` | The own checks of a final layout and netlist, each with a `test-` target for its bad cases |
| `make released-gds test-released-gds` | The GDS of 1.0, 1.1, 1.2 and 1.3 in a build of `make signoff` at commit 7068ed3 (`RELEASED_BUILD=`) against the MD5 of each release in `signoff/released_gds.md5`, and the check's bad and good cases (7) |
| `make strict-antenna test-strict-antenna` | The kit's antenna deck with only real diodes as protection on a GDS (`STRICT_GDS=`), and its bad and good cases |

`build/` is a working folder; every result is rebuilt from the committed
files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/`, `tb/`, `model/` | Release 2.1 RTL (one module per file), self-checking bench with its pending list, reference and Murphi models |
| `constraints/` | SDC per mode (`func`, `shift`, `bist`) by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pad list |
| `scripts/` | Own checks of the layout and netlist, views, reports, CI and sign-off steps |
| `signoff/` | Locked limits, the sign-off configuration and the released GDS sums |
| `doc/` | Specification, interface, microarchitecture, models, verification, design review, integration, release notes |
| `runs/` | Run table, records, pictures |
| `tests/cases/` | Bad inputs that the project's own checks must catch |
