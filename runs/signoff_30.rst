..
   ---------------------------------------------------------------------------
   signoff_30.rst
   Runs 30 and 31: make signoff from clean checkouts, and the release run
   ---------------------------------------------------------------------------

==============================================================
Runs 30 and 31, clean-checkout sign-off runs and release 1.0
==============================================================

Runs 30 and 31 are ``make signoff THREADS=8``, each in a clean clone with an
empty build folder, so that every stage from synthesis to the GDS ran from
the committed files: run 30 of commit 6e5f602, run 31 of commit 733906a.
Run 29 (closure_24.rst) had taken its stages up to the ECO from the clones
of runs 26 and 27 and the synthesized netlist of run 23. Figures are at the
slow corner unless marked.

1. Layout
=========

Every stage ran again, and each stage's timing summary was read against run
29's: global route, the ECO and the fix stage printed the same table line
for line in runs 29, 30 and 31 (core setup +0.186 ns after global route,
+0.158 ns after the ECO, +0.146 ns after the fix stage; hold +0.148 ns at
slow after the fix stage). The final DEF and the GDS of runs 30 and 31 are
byte for byte those of run 29 (MD5 ``ebcd629b26f50b9dc10aa8492400850f`` and
``caf7b9b460ef1f4bafa99529915d6b9d``), so every result on run 29's GDS, the
kit's extra DRC rules among them, holds for theirs.

=============  ===============  ===============  ===========================================
Stage          Run 30 time (s)  Run 31 time (s)  Figures (both runs)
=============  ===============  ===============  ===========================================
6_1_groute     439              323              core setup +0.186 ns, 0 overflow
6_2_route      1,315            932              0 router markers
6_3_eco        1,528            1,147            core setup +0.158 ns; hold -0.107 ns
                                                 (5 ends) left to the fix stage
6_4_fix        1,452            1,226            core setup +0.146 ns, hold +0.148 ns
6_gds          276              199              seal ring and fill
=============  ===============  ===============  ===========================================

2. Sign-off
===========

The sign-off command on the GDS of each run printed:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-workload (not signed off): 26 passed; open: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

Routing, electrical and sdc are open only on their rows in the pending list:
the top layer (``tool:``), the pad load, and the driver of the bidirectional
bus pins (``tool:``). Both ``tool:`` rows were tried again in both runs with
signoff 1.6d and read as before. Record passed 23 of 23 items against
``runs/signoff.csv`` of run 29, and each of the 130 figures of the report
of runs 30 and 31 equals run 29's except the RTL simulation's run time. The
lock check is not applicable in a clone outside the project's folder;
``signoff lock`` in the project's folder printed ``LOCK PASS`` (0 of 1
locked files missing or changed).

.. code-block:: text

   setup/func/slow_1p08V_125C        0.14639 ns, u_core.u_req_fifo.rd_popped$_DFF_P_/Q to
                                     u_core.u_req_fifo.rd_bin[2]$_SDFFE_PP0P_/D
   hold/func/fast_1p32V_m40C         0.044418 ns, bus output hold at bus_ad[22]

The BIST workload run (``-D workload=bist --only power,ir``) printed, in
both runs:

.. code-block:: text

   SIGNOFF PARTIAL zlin_l2vc-bist (not signed off): 2 passed; not run: lock, design, ...

In run 30 the make target exited 1 after printing SIGNOFF OPEN and 11 of 11
own checks passed: ``scripts/signoff.sh`` compared the whole last line of
the command with ``SIGNOFF OPEN``, while the command prints the verdict
followed by the run's name and counts. Commit 733906a matches the verdict by
its leading words, judges the BIST run as well (PARTIAL with nothing failed
or open), and tries both judgements on known good and bad lines before the
layout is built; with each of three broken patterns the script stopped.
Run 31 printed the same verdicts, passed the eleven own checks and ended
with ``make signoff: done``, and its make target exited 0.

3. Own checks
=============

The project's own checks ran on the final layout after the sign-off command.
All eleven passed in both runs, with the figures of run 29.

========================  ======================================================
Check                     Result (runs 30 and 31)
========================  ======================================================
``check-layout``          pass: utilization 53.3 % (cells 808,602 um2, macros
                          1,398,773 um2, core 4,139,372 um2); pads, macros,
                          keep-outs, scan (7,187 flops), layers and TM2.bR met
``test-check-layout``     pass, every bad case fails
``clock-tree``            pass: core skew 0.490 / 0.344 / 0.262 ns and insertion
                          3.152 / 2.013 / 1.376 ns at slow / typ / fast, in
                          every mode
``test-clock-tree``       pass, 11 of 11 cases
``clock-cell-drop``       pass: 6.22 mV (0.518 %) in the BIST run and 4.04 mV
                          (0.337 %) in the workload run against 14.4 mV (1.2 %),
                          at clkbuf_4_11__f_clock_region_lower_net
``test-clock-cell-drop``  pass, 8 of 8
``ir-maps``               pass: worst 3.30 mV (0.275 %) on VDD and 2.99 mV
                          (0.250 %) on VSS in the BIST run (runs/ir_*.png)
``scan-shift``            pass: 8 chains, 7,187 flops
``test-scan-shift``       pass, 12 of 12 cases fail as they must
``reset-x``               pass: 516 checks with ``spi_sck`` running and held low
``test-reset-x``          pass, 6 of 6 cases fail as they must
========================  ======================================================

4. Hand-off and release
=======================

``make views`` built every view from the final database and sign-off
parasitics of run 30 and of run 31 and read each back (VIEWS PASS in both; the
timing models lack arcs on the 40 bidirectional pins, as before). The pad
list (``make pad-list RUN=31``) and the IR report (``make ir-report
IR_RUN=31``) were generated from run 31; their figures are those of run 29.

The release bars were read once, on run 31's build, with ``signoff run
signoff/zlin_l2vc.toml -D pnr=build/pnr --release -j 6 --out
build/signoff/release``. The verdict as printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-workload (not signed off): 26 passed; failed: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

Routing, electrical and sdc fail only on their listed rows (the top layer,
the pad load and the driver of the bidirectional pins), which a release run
does not accept as open. Every other check passed or was not applicable:
slack with 60 of 60 items, record with 23 of 23, and lock not applicable in
the clone (``signoff lock`` in the project's folder: LOCK PASS). Release 1.0
is declared on this build with the verdict as printed; it is not signed off
by the command.

5. The kit's extra DRC rules
============================

The GDS of runs 30 and 31 is that of run 29, on which the kit's extra DRC
rules were run outside ``make signoff`` (``run_drc.py`` in four parts,
density left to the sign-off run). 37 of 38 tables finished and found two
classes:

- 8,716 ``metal1_pin_Offgrid`` markers. Their positions were read from the
  report: 1,024 lie on the pin row of each of the eight data macros
  (8,192), 512 in the tag macro's own cell, and 12 in the kit's clamp cells.
  Each is on a pin shape of a kit cell whose x coordinate ends in 9 nm
  inside the cell (for example 314.009 um in the tag macro), while the
  macros sit on the grid (origins such as 944.64 um). None is on a shape of
  the project's own.
- 1,126 ``Pad.fR`` markers where a bond pad meets its I/O cell, inside the
  kit's pad cells.

The table ``sg13g2_maximal``, the kit's rules beyond the tables, had not
finished after 70 minutes with 15 threads when run 29's record was written.
It was run again alone on the same GDS with four threads (``klayout -b -r``
on the kit's ``sg13g2_maximal.drc``, deep mode) and finished in 15,815 s
with 580 markers on two recommended rules, all reported in the bond pad
cells that the flow takes from the installed flow's platform
(``bondpad_70x70`` and its inner cell):

- ``Pad.kR`` (TopVia2 under a pad is recommended against), 576: 144 in the
  inner bond pad cell for each of its four orientations, in the bond pad's
  own drawing.
- ``Pad.d1R`` (bond pad to Activ at least 11.2 um, recommended), 4: one in
  each orientation of ``bondpad_70x70``, which the flow places against its
  I/O cell.

Every table of the kit's extra rules has now been run on the final GDS.
Apart from the off-grid pin shapes inside the kit's cells, each marker is
on a recommended rule (name ending in R) at the bond pads. All three
classes stay open.
