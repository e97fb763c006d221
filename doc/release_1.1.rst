..
   ---------------------------------------------------------------------------
   release_1.1.rst
   Release note of Zlin-L2VC 1.1
   ---------------------------------------------------------------------------

=======================
Zlin-L2VC release 1.1
=======================

1. What is released
===================

Release 1.1 of Zlin-L2VC is release 1.0 with two register changes, made as
an ECO on the 1.0 layout. Both counters of ``COUNT`` hold at 0xFFFF and an
accepted write clears them, and ``REVISION`` at 0x07 reads 0x00000101
(Zlin-L2VC interface specification, section 4). Pins, pad list, clocks,
modes, scan chains, BIST and the castout rate are those of 1.0. No register
was added.

The release is commit 7508d61, built and judged end to end by run 36,
``make signoff THREADS=8`` of that commit in a clean checkout with an empty
build folder (record "Run 36, releases 1.0 and 1.1 from one clean
checkout"). Its 1.0 GDS is byte for byte that of run 31 (MD5
``caf7b9b460ef1f4bafa99529915d6b9d``) and its 1.1 GDS that of run 35 (MD5
``2fae8da95d215a436311547a0714a7eb``). Commit 07ee495 and run 35, which
first built this layout on the build folder of run 32 and needed a step by
hand, are its history. The ECO and its record are described in the run
record "Release 1.1, the counter ECO on the 1.0 routed database".

The RTL and testbench changes are the patches ``eco/count/rtl.patch`` and
``eco/count/tb.patch``, applied to a copy. ``rtl/`` and ``tb/`` are those of
release 1.0, so ``make signoff`` still builds and signs off 1.0 first.

2. Sign-off
===========

In run 36 the sign-off command printed, on the 1.0 and the 1.1 GDS:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-workload (not signed off): 26 passed; open: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF OPEN zlin_l2vc-count-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

Routing and electrical are open only on the rows that 1.0 also has (top
layer, pad load), and the sdc check passes on 1.1's bounded constraints.
The own checks of both layouts passed 22 of 22. The release bars, run on run
36's build with ``signoff run ... --release``, printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-workload (not signed off): 26 passed; failed: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF FAIL zlin_l2vc-count-workload (not signed off): 28 passed; failed: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

Each check fails only on its pending row, which the release bars do not
accept as open. Goals, record and every other check passed. Release 1.1 is
therefore not signed off by the command.

Run 35, on run 32's build, first gave these layouts. Its own verdict on 1.1
was FAIL on goals (a stale pending row) and record (no 1.1 row in
``runs/signoff.csv``, which its ``--record`` run then wrote), and its
release run was made before both were mended. Run 36 repeats the release
from one clean checkout with neither fault.

3. Results
==========

Every figure below is from run 36, and equals that of run 35.

====================================  ==========================  ==========================================
Item                                  Limit                       Release 1.1
====================================  ==========================  ==========================================
Castout rate                          9 bus cycles, 0 retries     9.000, 0 retries
Bench, gate simulations               all pass                    12 of 12 on RTL, 24 of 24 on the netlists
Saturation run, proof                 pass                        pass, pass (own checks)
Coverage, mutants                     90 %, 26/30 and 14/20       97.8 % / 97.5 %, 29/30 and 18/20
Equivalence                           proved                      proved, 7,187 registers
Setup (func, bist)                    >= 0                        +0.098 ns slow, +2.683 typ, +3.266 fast
Hold                                  >= 0                        +0.148 slow, +0.120 typ, +0.074 fast;
                                                                  bus output +0.044 ns
Clock pin slew at typical             150 ps                      143.0 ps
Utilization                           52 % (2-point band)         53.5 %
Static drop, workload                 1.6 % at measured power     0.182 % VDD, 0.160 % VSS (144.5 mW)
DRC, LVS                              0, clean                    0, clean
Frozen check                          pass                        7 of 7 items
ECO goals                             section 4 of the record     484 added, 91 removed, 0 moved or
                                                                  resized, 1,073 nets rerouted
====================================  ==========================  ==========================================

The own checks of the ECO's layout in run 36 are listed below. The 1.0 own
checks of run 36 passed 13 of 13.

=====================  ==========================================================  ======
Check                  Result on the 1.1 layout                                    Status
=====================  ==========================================================  ======
``check-layout``       53.5 % utilization, pads, macros, keep-outs, scan, layers,  pass
                       TM2.bR
``clock-tree``         Skew 0.490 / 0.344 / 0.262 ns, insertion 3.152 / 2.013 /    pass
                       1.376 ns at slow / typical / fast, every mode
``clock-cell-drop``    0.519 % (BIST), 0.338 % (workload) against 1.2 %            pass
``ir-maps``            runs/ir_count_*.png                                         pass
``bus-transition``     160 of 160 edges at 2.508 / 1.183 ns in every mode and      pass
                       corner
``scan-shift``         7,187 flops through the 8 chains of 1.0                     pass
``reset-x``            516 checks, no control output unknown after reset           pass
``eco-count-proof``    Counter rules proved on 1.1, failed on 1.0                  pass
Saturation run         Both halves held at 0xFFFF by traffic (65,800 castouts,     pass
                       65,798 offers), 118 s
=====================  ==========================================================  ======

4. Changes against 1.0 besides the registers
============================================

* The 1.1 constraints (``eco/count/constraints``) bound both edges of each
  bus pin limit by one value, 2.508 ns for setup and 1.183 ns for hold
  (interface specification section 8.2). With the four 1.0 edges, the
  constraints that the sign-off session writes back hold no pin edge
  (``runs/sdc_driver_probe.rst``), and the sdc check's driver item fails.
* The Liberty models of the hand-off views have arcs on the 40
  bidirectional bus pins (``runs/liberty_bidirectional.rst``).
* The own check ``make bus-transition`` reads the edge that the timer
  applies at each bidirectional pin, in every mode and corner.

5. Open items
=============

* Pad load: 10.39 pF on the 40 bidirectional pads and 10.25 pF on
  ``spi_miso`` against their tables' 10 pF (pending row, as in 1.0).
* Top layer (``tool:``): the 58 signal ports on the bond pads in TopMetal2
  are counted as routing above Metal5, as in 1.0.
* The kit's extra DRC tables give on the 1.1 GDS the markers of 1.0, rule
  by rule and cell by cell (record of run 36). The table ``sg13g2_maximal``,
  stopped after 47 of its 292 rules in run 36, ran whole on run 38's 1.1
  GDS (18,591 s): 576 Pad.kR and 4 Pad.d1R in the bond pad cells, 1.0's
  markers exactly (record of run 38, section 4).
* Dynamic drop, electromigration and the I/O supply's own drop are not
  analysed. The data macros hold no parity.
* The synthesized and final netlists are not driven to 0xFFFF in
  simulation. Equivalence with the patched synthesis carries the RTL's
  proof and saturation run to them.
* Mutant survivors 1 of 30 and 2 of 20, those of 1.0.
