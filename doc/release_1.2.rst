..
   ---------------------------------------------------------------------------
   release_1.2.rst
   Release note of Zlin-L2VC 1.2
   ---------------------------------------------------------------------------

=======================
Zlin-L2VC release 1.2
=======================

1. What is released
===================

Release 1.2 of Zlin-L2VC is release 1.1 with 63 clusters of spare cells in
its layout, so that a later fix can be made in the metal and via masks
alone (Zlin-L2VC chip specification, section 15). Each cluster holds two
inverters, two NAND2, two NOR2, one AOI21, one OAI21, one MUX2, one XOR2, one
scan flop with reset, four tie-low cells and one tie-high cell, and every
register of the core lies within 200 um of every cell of a cluster. The
spares have every input tied and every output open, are dont-touch, and are
in no scan chain. Function, pins, pad list, clocks, modes, scan chains,
BIST, ``REVISION`` (0x00000101) and the castout rate are those of 1.1. No
RTL changed.

The release is commit cfe4db6. Its layout was first made by run 37, ``make
signoff RELEASES=1.2 THREADS=8`` of the release's script (commit 5e3d2f9) on
a copy of run 36's build folder. Run 38, ``make signoff THREADS=8`` of
commit 4222049 in a clean checkout with an empty build folder, then rebuilt
1.0, 1.1 and 1.2 in that order and judged each, with no step by hand: the
three GDS files are byte for byte those of runs 31, 35 and 37 (1.2 MD5
``365782b322c131c96fd31ce450f01022``). Commit 4222049 differs from
cfe4db6 only in documents and run records. The ECO is ``eco/spare/eco.tcl``
on the 1.1 final database, and a second run of it (trial S6) gave the same
DEF and GDS. Commits 48b6644 and cfe4db6 after 5e3d2f9 change only the bad
cases of the distance check and the scan shift check's handling of the
spare flops, which run 37 showed (section 3), so the layout and every
sign-off input are the same. The clusters, their places and the run are
described in the run record "Release 1.2, spare clusters on the 1.1 routed
database", and run 38 in "Run 38, releases 1.0, 1.1 and 1.2 from one clean
checkout".

2. Sign-off
===========

The sign-off command on the 1.2 GDS in run 38 (the clean checkout) printed:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-spare-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

and ``signoff run signoff/zlin_l2vc-spare.toml --release`` on run 38's
build (``-j 4``) printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-spare-workload (not signed off): 28 passed; failed: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

In run 37 the command had printed "SIGNOFF FAIL zlin_l2vc-spare-workload
(not signed off): 27 passed; failed: record; open: routing, electrical;
not applicable: lock, rebuilt, levels, faults", since ``runs/signoff.csv``
had no row for the 1.2 configuration yet. A full ``signoff run
signoff/zlin_l2vc-spare.toml --record`` on run 37's build then wrote the 1.2
rows (its first attempt was ended by the machine's out-of-memory killer
while other runs shared the machine, and was started again) and printed
"SIGNOFF OPEN ... 27 passed; open: routing, electrical; not applicable:
lock, rebuilt, levels, faults, record". The ``--release`` run on run 37's
build printed the same line as on run 38's.

Routing and electrical fail only on the top-layer and pad-load rows, which
the release bars do not accept as open, as for 1.0 and 1.1. Frozen, goals,
record and every other check passed. Release 1.2 is therefore not signed
off by the command.

3. Results
==========

Every figure below is from run 37, and run 38 gave each again.

====================================  ==========================  ==========================================
Item                                  Limit                       Release 1.2
====================================  ==========================  ==========================================
Castout rate                          9 bus cycles, 0 retries     9.000, 0 retries
Bench, gate simulations               all pass                    12 of 12 on RTL, 24 of 24 on the netlists
Coverage, mutants                     90 %, 26/30 and 14/20       97.8 % / 97.5 %, 29/30 and 18/20
Equivalence                           proved                      proved against the 1.1 synthesis
Setup (func, bist)                    >= 0                        +0.082 ns slow, +2.682 typ, +3.265 fast
Hold                                  >= 0                        +0.148 slow, +0.120 typ, +0.074 fast;
                                                                  bus output +0.044 ns
Clock pin slew at typical             150 ps                      143.0 ps
Utilization                           52 % (2-point band)         53.75 %
Static drop, workload                 1.6 % at measured power     0.182 % (144.5 mW)
Static drop, BIST                     1.6 % at measured power     0.275 % (144.2 mW)
DRC, LVS                              0, clean                    0, clean
Frozen check                          pass                        8 of 8 items
ECO goals                             record, section 3           945 added, 0 removed, moved or resized,
                                                                  523 nets rerouted
Spare reach                           200 um                      188.9 um (farthest register)
====================================  ==========================  ==========================================

The own checks of run 37 on the 1.2 layout are listed below. Two failed in
run 37 and were mended after it, and their targets were run again on run
37's build with the mended commit.

=========================  ======================================================  ===========================
Check                      Result on the 1.2 layout                                Status
=========================  ======================================================  ===========================
``check-layout``           53.8 % utilization, pads, macros, keep-outs, 7,187      pass
                           scan flops in the chains, 63 spare flops, layers,
                           TM2.bR
``eco-spare-distance``     63 clusters, farthest register 188.9 um (limit 200)     pass
Distance check's cases     Two cases stopped on odb's dont-touch guard before      fail in run 37; 4 of 4
                           the check's verdict                                     after 48b6644
``clock-tree``             Skew 0.490 / 0.344 / 0.262 ns, insertion 3.152 /        pass
                           2.013 / 1.376 ns at slow / typical / fast, every mode
``clock-cell-drop``        0.519 % (BIST), 0.338 % (workload) against 1.2 %        pass
``ir-maps``                runs/ir_spare_*.png                                     pass
``bus-transition``         Every bus pin edge in every mode and corner             pass
``scan-shift``             Failed on the 63 spare flops, which are in no chain     fail in run 37; pass after
                                                                                   cfe4db6 (8 chains, 63
                                                                                   spare flops outside)
``reset-x``                No control output unknown after reset                   pass
=========================  ======================================================  ===========================

4. Changes against 1.1
======================

* 63 clusters of 16 spare cells, 252 tie nets, and 271 1.1 nets rerouted
  beside them by the router (27 of them clock nets). No 1.1 cell moved,
  was resized or was removed.
* The worst setup path (``u_req_fifo``) lost 0.016 ns to the coupling of a
  rerouted neighbour. Hold, skew, insertion, pin slew and drop are those of
  1.1.
* The layout check counts spare flops apart and holds their scan enable to a
  tie-low cell. The scan shift check counts them apart.

5. Open items
=============

* Pad load: 10.39 pF on the 40 bidirectional pads and 10.25 pF on
  ``spi_miso`` against their tables' 10 pF (pending row, as in 1.0 and 1.1).
* Top layer (``tool:``): the 58 signal ports on the bond pads in TopMetal2
  are counted as routing above Metal5, as in 1.0 and 1.1.
* The kit's extra DRC tables give on the 1.2 GDS the markers of 1.0 and
  1.1 (8,716 off-grid pin shapes inside the kit's SRAM and clamp cells,
  1,126 Pad.fR at the bond pads). The table ``sg13g2_maximal``, stopped
  beside run 38, ran whole after it on run 38's 1.1 and 1.2 GDS (18,591 s
  and 18,984 s, peaks of 17.5 and 19.2 GB): on each, 576 Pad.kR and 4
  Pad.d1R, recommended rules inside the bond pad cells, as on 1.0 (record of
  run 38, section 4).
* The kit's antenna deck with only real diodes as protection (``make
  strict-antenna``) marks one net of every release, ``net23478``, at a
  cumulative ratio of 200.29 against 200: a buffer input that carries about
  180 um of Metal3 before Metal4 joins it to its driver (record of run 38,
  section 5). The kit's own deck and the sign-off run pass it, and the
  sign-off command's help on closing lets a ratio up to 220 stand under the
  stricter deck.
* The spare count was planned against 7,600 um2 of room, which is 0.18 of a
  point of the core. The band's limit of 54.0 % leaves 22,270 um2, and the 63
  clusters take 12,002 um2 (review DR-66).
* No metal-only fix has yet used the spares, so the procedure of the chip
  specification, section 15.5, has not been run.
* The router of the spare ECO moved 271 1.1 nets (27 of them clock nets)
  beside the 252 tie nets. Holding every other net as fixed special wiring
  in a scratch session, and routing the tie nets alone, was not tried.
* Dynamic drop, electromigration and the I/O supply's own drop are not
  analysed. The data macros hold no parity.
* Mutant survivors 1 of 30 and 2 of 20, those of 1.0.

