..
   ---------------------------------------------------------------------------
   signoff_41.rst
   Releases 1.0, 1.1, 1.2 and 1.3 rebuilt and judged from one clean checkout
   ---------------------------------------------------------------------------

======================================================================
Run 41, releases 1.0, 1.1, 1.2 and 1.3 from one clean checkout
======================================================================

Run 41 is ``make signoff THREADS=8`` (every release, the default) of
commit 7068ed3 in a fresh clone of the repository, with ``build/`` pointing
at an empty folder and an empty ``HOME``. It ran from 20:39 on 2026-12-27
to 00:33 on 2026-12-28 (3 hours 54 minutes). Commit 7068ed3 differs from
the 1.3 release commit fbf4411 only in documents, run records and the views
check with its cases, none of which ``make signoff`` reads, so it builds and
judges the same inputs. The 1.0 layout to GDS took 63 minutes (the 1.0 GDS
was written at 21:42), the 1.1 GDS was written at 22:08, the 1.2 GDS at
22:30 and the 1.3 GDS at 23:22, each ECO beside the sign-off of the release
before it. The command then judged 1.0, 1.1, 1.2 and 1.3 in that order,
each followed by its own checks. No step was run by hand and no step was
restarted. The kit's ``sg13g2_maximal`` table ran beside it on four threads
(section 4).

1. GDS against the releases
===========================

All four GDS files are byte for byte those of their releases.
``make released-gds RELEASED_BUILD=`` on run 41's build folder, which
compares each with ``signoff/released_gds.md5``, printed "RELEASED GDS PASS:
4 of 4 equal to their release" (its cases, ``make test-released-gds``,
catch 7 of 7: a changed sum, a missing file, a malformed line, an empty
list, a list of comments only and a missing build folder fail, and the good
list passes). The 1.3 DEF is also that of trial I3 (MD5
``cae0b5079bf510ba4801abc8c4f1d59f``).

=========  ==========================================  ==========================================
Release    Run 41                                      Earlier runs
=========  ==========================================  ==========================================
1.0        ``caf7b9b460ef1f4bafa99529915d6b9d``        runs 29 to 32, 36 and 38, the same
1.1        ``2fae8da95d215a436311547a0714a7eb``        runs 35, 36 and 38, the same
1.2        ``365782b322c131c96fd31ce450f01022``        runs 37 and 38, the same
1.3        ``d70b0ad400546d03c5bbc3dadccbb3ec``        trial I3 (three times) and run 40, the same
=========  ==========================================  ==========================================

2. Verdicts
===========

The command's verdicts in run 41, as printed, in the order of the run:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-workload (not signed off): 26 passed; open: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF OPEN zlin_l2vc-count-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

   SIGNOFF OPEN zlin_l2vc-spare-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

   SIGNOFF OPEN zlin_l2vc-irq-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

The BIST runs of the four releases passed power and ir ("SIGNOFF PARTIAL
... 2 passed" each). Each open check is open only on its pending row: pad
load (electrical, every release), top layer (routing, ``tool:``, every
release) and the driver of the bidirectional pins (sdc, ``tool:``, 1.0
only). Both ``tool:`` rows gave the readings of runs 38 to 40 with signoff
1.6d: 58 nets above Metal5 (the bond pad ports on TopMetal2, for example
``bus_ad[0]`` at 964.000, 105.000 um) and no pin edge on the 40
bidirectional pins in the constraints that the 1.0 session writes back.
Record and goals passed on all four; frozen passed on 1.1, 1.2 and 1.3 (7,
8 and 8 items).

``signoff run signoff/zlin_l2vc-irq.toml --release -j 8`` on run 41's build,
after the run, printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-irq-workload (not signed off): 28 passed; failed: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

It fails only on the nine pad load rows (electrical) and the top layer row
(routing), which the release bars do not accept as open, as in run 39.
Frozen, goals and record pass. Run 39's ``--release`` run counted 29
passed because it ran where the locked limits could be compared (lock
passed there); in a clone the lock check is not applicable, as in every
``make signoff`` run.

3. Figures and own checks
=========================

The 21 figures of the 1.3 workload row in ``runs/signoff.csv`` (run 39)
equal run 41's to the six significant digits that the file keeps, among
them setup +0.082199 ns and hold +0.147772 ns at slow, bus output hold
+0.044425 ns at fast, 0 cells added, removed, moved or resized, 30 nets
rerouted and 144.482 mW. The BIST workload gave 144.21 mW and 0.275 % drop,
and the workload 0.182 %, as in run 39. The figures of 1.0, 1.1 and 1.2 are
those of run 38, since their GDS and inputs are the same.

The own checks passed 44 of 44, and the make target ended with "make
signoff: done, the command's verdict and the own checks as above"
(``runs/signoff_41_summary.txt``). They are the 31 of run 38 on 1.0 to 1.2
and the 13 of run 40 on 1.3: layout check, spare distance and its five
cases, clock tree, clock-cell drop, IR maps, bus pin edge, scan shift with
the 1.3 chain table, the stale 1.2 table, reset-x, the mask list and its 13
cases, and the fix's pin timing.

4. The kit's maximal table on the 1.3 GDS
=========================================

The kit's ``sg13g2_maximal`` table (``klayout -b -r`` on the kit's
``sg13g2_maximal.drc``, deep mode, four threads) ran whole on the 1.3 GDS
(MD5 ``d70b0ad4...``, the GDS of run 41) from 20:40 to 00:33, beside run
41, in 13,966 s and at most 8.8 GB. Its 292 rule lines are line for line
those of the 1.2 GDS (run 38's deck): 580 markers, 576 ``Pad.kR`` in the
cell ``bondpad_CDNS_701964819630`` and 4 ``Pad.d1R`` in ``bondpad_70x70``,
inside the bond pad cells, as on 1.0 to 1.2 (``scripts/drc_markers.py`` on
each report; ``runs/maximal_1_3_excerpt.txt``).

5. Not run
==========

``make views`` was not run again on run 41's build; the committed pad list,
IR report and views are those of run 39, on the same GDS. The kit's strict
antenna deck was not run again; its 1.3 result is that of the release 1.3
record on the same GDS. The kit's 37 other tables (``run_drc.py --mp=2
--no_density``) were started on the 1.3 GDS at 00:50, after run 41, and had
not ended at 02:16 (on 1.2 they took 3,812 s alone), so they give no result
for 1.3 here.
