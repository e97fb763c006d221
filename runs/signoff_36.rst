..
   ---------------------------------------------------------------------------
   signoff_36.rst
   Releases 1.0 and 1.1 rebuilt and judged from one clean checkout
   ---------------------------------------------------------------------------

===========================================================
Run 36, releases 1.0 and 1.1 from one clean checkout
===========================================================

Run 36 is ``make signoff THREADS=8`` of commit 7508d61 in a fresh clone of
the repository, with ``build/`` pointing at an empty folder. It ran from
20:12 to 23:15 on 2026-12-26. Synthesis and the 1.0 layout to GDS took
79 minutes (detailed route 17 minutes, the ECO and fix stages 23 minutes
each), and the 1.1 ECO was built beside the 1.0 sign-off in 22 minutes plus
its GDS. No step was run by hand, and no step was restarted.

1. GDS against the earlier runs
===============================

Both GDS files are byte for byte those of the runs that first made them, so
there is no difference to explain.

=========  ==========================================  ==========================================
Release    Run 36                                      Earlier run
=========  ==========================================  ==========================================
1.0        ``caf7b9b460ef1f4bafa99529915d6b9d``        run 31 (and runs 29, 30, 32), the same
1.1        ``2fae8da95d215a436311547a0714a7eb``        run 35 and trial E6, the same
=========  ==========================================  ==========================================

2. Verdicts
===========

The command's verdicts in run 36, as printed:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-workload (not signed off): 26 passed; open: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF OPEN zlin_l2vc-count-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

Each open check is open only on its pending row: pad load (electrical, both
releases), top layer (routing, ``tool:``, both) and the driver of the
bidirectional pins (sdc, ``tool:``, 1.0 only). Both ``tool:`` rows were
read again with signoff 1.6d and gave the same reading: 58 nets above
Metal5 (the bond pad ports on TopMetal2) and no ``set_driving_cell`` on the
40 bidirectional pins in the constraints that the session writes back. The
BIST runs of both releases passed power and ir. Record passed on 1.1 against
the row that run 35's ``--record`` run wrote.

The own checks passed 22 of 22: the layout check and its cases, the clock
tree, clock-cell drop, IR maps, bus pin edge, scan shift and reset-x checks
with their bad cases on 1.0, and the layout, clock tree, clock-cell drop, IR
map, bus pin edge, scan shift and reset-x checks, the counter proof and the
saturation run (65,800 castouts, 65,798 offers, 118 s) on 1.1. The make
target ended with "make signoff: done". Every figure of the 1.0 and 1.1
sign-off runs equals that of runs 31 and 35 (setup +0.146 and +0.098 ns at
slow, register hold +0.148 ns slow and +0.074 ns fast on both, +0.118 and
+0.120 ns typical, bus output hold +0.044 ns, IR 0.275 % BIST and 0.182 %
workload on 1.1).

3. Release bars
===============

``signoff run ... --release`` was run on run 36's build for both
configurations, each in a folder of its own (``-j 4``), after ``make
signoff`` had ended. The verdicts as printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-workload (not signed off): 26 passed; failed: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF FAIL zlin_l2vc-count-workload (not signed off): 28 passed; failed: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

The release bars take no pending row as open, so the checks that are open
in the runs above fail here, each only on its listed item. On 1.1 goals and
record now pass, where run 35's release run had failed them (the stale
row and the missing csv row, both mended before run 36). Neither release is
signed off by the command.

4. The kit's extra DRC rules on the 1.1 GDS
===========================================

The kit's tables were run on the 1.1 GDS outside ``make signoff``
(``run_drc.py --mp=2 --no_density``, density being part of the sign-off
run), from 20:13 to 21:30. The table ``sg13g2_maximal``, which that script
also starts, was stopped there, because it was run on its own beside it
(``klayout -b -r`` on the kit's ``sg13g2_maximal.drc``, deep mode, four
threads), as for 1.0. ``scripts/drc_markers.py`` counts the markers of each
report by rule and cell. The 37 tables give the same markers as on the 1.0
GDS (run 29), rule by rule and cell by cell:

=====================  ===================================  ======  ======
Rule                   Cell                                 1.0     1.1
=====================  ===================================  ======  ======
metal1_pin_Offgrid     data macros' pin rows (top cell      8,192   8,192
                       positions)
metal1_pin_Offgrid     ``RM_IHPSG13_1P_256x32_c2_bm_bist``  512     512
metal1_pin_Offgrid     ``sg13g2_Clamp_P15N15D``             8       8
metal1_pin_Offgrid     ``sg13g2_Clamp_N15N15D``             4       4
Pad.fR_M2              bond pads                            706     706
Pad.fR_M3 to TM1       bond pads                            312     312
Pad.fR_TM2             bond pads                            108     108
=====================  ===================================  ======  ======

The table ``sg13g2_maximal`` did not finish on the 1.1 GDS. It ran from
20:13 with four threads and was stopped at 22:18 by the memory guard kept
beside it (the machine's free memory fell to 7 GB while sign-off runs of
1.1 and of the first 1.2 attempt ran beside it, with the deck at 9.4 GB),
after 47 of its 292 rules. Those 47 gave no marker, as on 1.0. The two
rules that marked the 1.0 GDS (Pad.kR, 576, and Pad.d1R, 4, in the bond pad
cells of the installed flow's platform) come later in the deck and were not
reached. A full run takes about 4.4 hours (15,815 s on 1.0) and was not
repeated; the table stays open for 1.1.

Every marker is on a shape of the kit's own cells (SRAM and clamp pin
shapes off the 5 nm grid) or on a recommended rule (name ending in R) at
the bond pads, as on 1.0. The ECO's cells and wires add none.
