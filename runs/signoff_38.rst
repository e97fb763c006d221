..
   ---------------------------------------------------------------------------
   signoff_38.rst
   Releases 1.0, 1.1 and 1.2 rebuilt and judged from one clean checkout
   ---------------------------------------------------------------------------

================================================================
Run 38, releases 1.0, 1.1 and 1.2 from one clean checkout
================================================================

Run 38 is ``make signoff THREADS=8`` (every release, the default) of commit
4222049 in a fresh clone of the repository, with ``build/`` pointing at an
empty folder. It ran from 01:46 to 05:54 on 2026-12-27 (4 hours 8
minutes). Commit 4222049 differs from the 1.2 release commit cfe4db6 only in documents and run
records, so it builds and judges the same inputs. Synthesis and the 1.0
layout to GDS took 88 minutes (the 1.0 GDS was written at 03:14), the 1.1
ECO and its GDS were done at 03:43 beside the 1.0 sign-off, and the 1.2
spare ECO and its GDS at 04:08 beside the 1.0 own checks. The command then
judged 1.0, 1.1 and 1.2 in that order, each followed by its own checks. No
step was run by hand, and no step was restarted. The kit's extra rules ran
beside it (sections 4 and 5), so the layout stages took up to 18 % longer
than in run 36.

1. GDS against the earlier runs
===============================

All three GDS files are byte for byte those of the runs that first made
them, so there is no difference to explain.

=========  ==========================================  ==========================================
Release    Run 38                                      Earlier run
=========  ==========================================  ==========================================
1.0        ``caf7b9b460ef1f4bafa99529915d6b9d``        runs 29 to 32 and 36, the same
1.1        ``2fae8da95d215a436311547a0714a7eb``        runs 35 and 36, the same
1.2        ``365782b322c131c96fd31ce450f01022``        run 37 and trial S6, the same
=========  ==========================================  ==========================================

2. Verdicts
===========

The command's verdicts in run 38, as printed, in the order of the run:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-workload (not signed off): 26 passed; open: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF OPEN zlin_l2vc-count-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-spare-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

The BIST runs of the three releases passed power and ir. Each open check is
open only on its pending row: pad load (electrical, every release), top
layer (routing, ``tool:``, every release) and the driver of the
bidirectional pins (sdc, ``tool:``, 1.0 only). Both ``tool:`` rows were
read again with signoff 1.6d and gave the same reading: 58 nets above
Metal5 (the bond pad ports on TopMetal2, for example ``bus_ad[0]`` at
964.000, 105.000 um) and no pin edge on the 40 bidirectional pins in the
constraints that the 1.0 session writes back. Record passed on all three
against the rows of ``runs/signoff.csv``, and goals passed on all three
(3, 8 and 8 items for 1.0, 1.1 and 1.2).

Every figure of the sign-off runs equals that of the run that first made
its GDS: 1.0 setup +0.146 ns at slow and 148.15 mW (runs 31, 36); 1.1 setup
+0.098 ns and 144.49 mW (runs 35, 36); 1.2 setup +0.082 ns, cell area
826,250 um2 and 144.49 mW (run 37); bus output hold +0.044 ns on each.

The own checks passed 31 of 31, and the make target ended with "make
signoff: done, the command's verdict and the own checks as above". On 1.0:
the layout check, clock tree, clock-cell drop, IR maps, bus pin edge, scan
shift and reset-x checks, each with its bad cases. On 1.1: the layout, clock
tree, clock-cell drop, IR map, bus pin edge, scan shift and reset-x checks,
the counter proof and the saturation run. On 1.2: the layout check with
utilization, the register to cluster distance (farthest register 188.9 um
against 200) and its bad cases, clock tree, clock-cell drop, IR maps, bus
pin edge, scan shift (the 63 spare flops counted apart) and reset-x. The
scan shift and distance checks, which failed in run 37 before their fixes,
pass here from the clean checkout. The summary that the run wrote is kept
as ``runs/signoff_38_summary.txt``.

3. Release bars of 1.2
======================

``signoff run signoff/zlin_l2vc-spare.toml --release`` was run on run 38's
build (``-j 4``, folder ``build/signoff/release_1_2``) while ``make
signoff`` judged 1.2. It printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-spare-workload (not signed off): 28 passed; failed: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

as on run 37's build. Routing fails only on the top layer and electrical
only on the pad load, the two rows that the release bars do not take as
open. The release bars of 1.0 and 1.1 were not read again in run 38: their
GDS and every sign-off input of theirs are those that run 36's release runs
read (``runs/signoff_36.rst``, section 3).

4. The kit's table ``sg13g2_maximal`` on the 1.1 and 1.2 GDS
============================================================

The kit's ``sg13g2_maximal.drc`` (``klayout -b``, deep mode, four threads
each) was first started at 01:48 on copies of the 1.1 and 1.2 GDS, beside
``make signoff``. At 04:57 the decks had grown to 17.0 GB (1.2) and
15.9 GB (1.1), the machine's free memory fell to 1 GB, and the memory guard
stopped both, so that ``make signoff`` would not be; a killed deck writes no
report. A probe of the deck's layer derivations alone (the part ahead of
its first rule) ran 54 minutes on about one core without ending, so the
table was not split.

After run 38 the table was run again, whole, on copies of run 38's 1.1 and
1.2 GDS (MD5 checked before each run: ``2fae8da9...`` and ``365782b3...``),
the two decks side by side from 07:57 with no other layout or sign-off run
on the machine (one CI run of 25 minutes ran beside them). A guard beside
them would have paused the 1.1 deck first had free memory fallen under
5 GB; it never did (lowest 13 GB). Both decks ran all 292 rules and ended
with exit status 0:

=========  ==========================  =========  ===========  ==========  =======
GDS        Run                         Time (s)   Peak memory  Rules       Markers
=========  ==========================  =========  ===========  ==========  =======
1.0        run 29's GDS, 2026-12-26    15,815     not logged   292         580
1.1        07:57 to 13:07              18,591     17.5 GB      292         580
1.2        07:57 to 13:14              18,984     19.2 GB      292         580
=========  ==========================  =========  ===========  ==========  =======

The peaks are the guard's samples of each deck's resident memory (every 5
to 10 s, logged once a minute to five minutes), both in the latch-up rules
``LU.*``; each deck reported about 8.2 GB at its end. ``scripts/drc_markers.py``
gives the same markers for all three GDS, rule by rule and cell by cell:

=========  ===============================  =====  =====  =====
Rule       Cell                             1.0    1.1    1.2
=========  ===============================  =====  =====  =====
Pad.kR     ``bondpad_CDNS_701964819630``    576    576    576
Pad.d1R    ``bondpad_70x70``                4      4      4
=========  ===============================  =====  =====  =====

Both are recommended rules (the ``R`` suffix) inside the bond pad cells of
the installed flow's platform. The decks' 292 lines of ``Rule ...: N
error(s)`` are the same as 1.0's line for line, and a short KLayout script
run by hand (not committed) found each marker's rule, cell and shapes equal
to 1.0's. The spare cells and their tie nets add no marker. Excerpts of the
two logs are in ``runs/maximal_38_excerpt.txt``.

5. Strict antenna rules
=======================

The kit's antenna deck counts an antenna as protected by any diffusion on
its net, a driver's drain included, even where only a higher metal joins
the drain to the gate. ``scripts/strict_antenna.sh`` (``make
strict-antenna``) writes a copy of the deck into its output folder in which
only a diode larger than 0.16 um2 protects (the edit given in the sign-off
command's help on closing, section ihp-sg13g2; the kit's file is only
read), runs it on one GDS and counts the markers by rule and cell with
``scripts/drc_markers.py``. Its cases (``make test-strict-antenna``) pass:
a missing and an unreadable GDS stop it with status 2, and one unconnected
kit inverter passes with no marker. The same copy of the deck was first run
by hand on the 1.0, 1.1 and 1.2 GDS (``klayout -b``, two threads, 33 to 38
minutes each, beside run 38), and the script then on run 38's 1.2 GDS (four
threads, 41 minutes beside a CI run; the deck ran mostly on one core),
which it failed with the markers below ("STRICT ANTENNA FAIL: 10 markers"). Each GDS gives the same
10 markers, on one net:

Each marker is on one of the two gate polygons of input A of the buffer
``place19152`` (``sg13g2_buf_1`` at 2860.80, 952.56 um):

==================  =====  =====  =====
Rule                1.0    1.1    1.2
==================  =====  =====  =====
Ant.b_Metal3        2      2      2
Ant.b_Metal4        2      2      2
Ant.b_Metal5        2      2      2
Ant.b_TopMetal1     2      2      2
Ant.b_TopMetal2     2      2      2
==================  =====  =====  =====

The net ``net23478`` runs from the hold delay cell ``hold23479``
(``sg13g2_dlygate4sd3_1`` at 3151.68 um) about 290 um west, mostly on
Metal3, to the inputs of ``place19152`` and ``place19153``. In the DEF the
driver's Metal3 (3155.52 to 3044.64 um) meets the gates' Metal3 (3041.76 to
2888.64 um and 2886.72 to 2861.28 um) only through a Metal4 jog at 3041.76
to 3044.64 um, and ``place19153`` joins them only on Metal4. While Metal3
is etched, the input of ``place19152`` therefore carries about 180 um of
Metal3 without the driver's drain: ratio 198.31 on Metal3 and
200.29 cumulative against the rule's 200. The kit's own deck reads the
finished net, in which the drain is joined, and passes it; the sign-off
runs' antenna check passed as well. The net's routing is the same in the 1.0, 1.1 and
1.2 DEF (neither ECO touched it). The sign-off command's help on closing
(section ihp-sg13g2) lets a ratio up to 220 stand under this stricter
deck, so the net may stand at 200.29; it stays listed all the same. A diode
at the buffer's input, or the Metal4 hop moved next to it, would clear it,
and the second is a metal-only change.
