..
   ---------------------------------------------------------------------------
   closure_23.rst
   Closure runs 20 to 23, class by class
   ---------------------------------------------------------------------------

==================================
Closure runs 20 to 23, by class
==================================

Run 19 (closure.rst) left core setup at -1.184 ns on tag macro 2's enables,
with their pin slew, a few hold ends, 8 clock pins over the typical slew
limit and utilization open. Runs 20 to 23 are ``make signoff`` in clean
clones of the repository, each stopped or finished as the sections below
give. Run 23 is ``make signoff`` of commit 9139a52, restarted from global
route at commit 0113675, whose only change is Metal3's global-route
adjustment. Figures are at the slow corner of func unless marked.

1. Setup through the request FIFO
=================================

Run 19's worst path started at the request FIFO's read pointer and ran
through its 8-entry read multiplexer, the order unit's outcome lookup and
``s0_read`` to the tag macros' enables.

.. code-block:: text

   func   slow  setup      -1.184  u_core.u_tag_pipe.g_macro[2].u_sram.u_macro/A_WEN

On run 19's placement, 2.7 ns of the 6.9 ns path lay before the
multiplexer's output. The specification fixes the lookup latency, so the
FIFO keeps its cycle behaviour and its read word is registered instead
(microarchitecture section 3). Run 20 took a single register that loads the
next entry on a pop. Its tree step moved the worst path onto the pop's way
back into that register.

.. code-block:: text

   u_core.u_req_fifo.rd_data[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.81   11.57   -0.76 (VIOLATED)

Two registers now hold the entry at the read pointer and the one after it,
and the registered pop selects between them, so the pop ends at one flop.
The bench gives run 19's figures with every form (17 of 17 runs), and the
FIFO's assertion fails 8 of the 17 runs when the pop is ignored. Two
readings of the change are entered as DR-25 to DR-31 in the design review.

=================================  ==============  ==============  ==============
Figure                             Run 19          Run 20          Run 21
=================================  ==============  ==============  ==============
Read word                          combinational   one register    two registers
Tag macro 2 ``A_WEN``, placed      +1.012 ns       +2.215 ns       not read
Core setup at the tree step        not read        -0.764 (46)     +0.019
Core setup at global route         not read        stopped         +0.269
=================================  ==============  ==============  ==============

2. Global route
===============

Run 20 stopped at global route with 14 gcells one track over at the mouths
of the data macro gaps (GRT-0116), where the tree step's gate buffers and
delay cells sit. Run 21 first took buffers every 200 um in the tree, which
moved the latest core sink from 3.63 to 3.52 ns at the tree step, and its
global route then kept 215 gcells over. The tree keeps its 600 um buffer
distance, and global route and the ECO keep back 0.40 on Metal3 and 0.05 on
Metal5 (0.45 and 0.10 before). Run 21 restarted from there and routed with
no overflow. Run 23's first global route kept one gcell one track over on
Metal3 (26 of 25 tracks) at the top right corner of data macro 6, and
Metal3 now keeps back 0.35; the restart routed with no overflow.

3. Clock tree
=============

Run 21's routed tree put six core sinks over the 3.5 ns insertion limit
(3.644 ns after the ECO, own ``clock-tree`` check). One leaf buffer's input
wire had a 0.34 ns edge on placement parasitics and 1.36 ns once routed,
0.95 ns on that wire. The tree step now moves every clock load over 0.3 ns
at slow behind a ``sg13g2_buf_16`` halfway to its driver.

Gate outputs are buffered from 0.17 ns at slow (0.20 ns in run 19), which
left 8 pins at 174 ps at typical. In run 21 46 flop clock pins were still
over 150 ps at typical, behind balancing buffers (``sg13g2_buf_4`` into
eight routed flops) and at the far end of an SPI tree net (513 ps at slow).
The fix stage of section 5 sizes up their drivers on the extracted layout,
and run 23 met the limit with 124.7 ps on every pin.

The slow-wire buffers did not bring run 23's insertion under the limit. On
its routed tree the latest core sink was at 3.997 ns before the ECO, behind
three trunk hops of 0.4 to 0.5 ns each, three of the new buffers among them
(0.15 ns each), a gate copy and its output buffer. The ECO then delays the
other leaves to within 0.45 ns of the latest, so the whole core clock moves
late, and the fix stage's second route left the skew at 0.635 ns at slow.

=====================================  ==========  ==========  ==========
Core clock at slow (own check)         Run 19      Run 21      Run 23
=====================================  ==========  ==========  ==========
Latest sink before the ECO (ns)        not read    3.696       3.997
Insertion after sign-off (ns)          3.034       3.644       3.902
Skew after sign-off (ns)               0.527       not read    0.635
Clock pins over 150 ps at typical      8           46          0
=====================================  ==========  ==========  ==========

Insertion and skew at slow stay open. A trunk balanced on routed
parasitics, or routed with wider wires on the upper layers, is the next
step.

4. Hold and the scan-in paths
=============================

The flow repairs hold in func, where the scan-in paths carry no hold check,
and run 19 missed shift hold there by 0.222 ns. The stitch step now puts
delay cells before each chain's first SCD pin. One cell of 0.68 ns still
missed by 0.138 ns in run 21, whose ECO had delayed that leaf to 3.23 ns, so
each chain now has two. The ECO repairs hold with a 0.10 ns margin (0.06 in
run 19).

5. ECO and the fix stage
========================

Run 21's ECO left the misses below, each from a cell that the ECO added
while its net had no wire in view on the SPEF. A ``sg13g2_buf_1`` that
repair_design had put on a twelve-load net drove 0.41 pF with a 2.6 ns edge
(2.0 ns) on a BIST comparator's input.

.. code-block:: text

   setup/func/slow_1p08V_125C        -0.24679 ns, u_core.u_mbist.cmd_code[1]$_DFF_PN0_/Q to
                                      u_core.u_mbist.g_data[6].u_cmp.din_bit$_DFF_PN0_/D; 8 ends
   hold/func/fast_1p32V_m40C         -0.079341 ns, fill_data[115] to data macro 7 A_DIN[51]; 14 ends
   output_hold/func/fast_1p32V_m40C  -0.018333 ns, pad_ad_oe[26] to bus_ad[26]; 6 ends

The ECO now makes its new buffers below ``sg13g2_buf_4`` that size, and a
fix stage (``flow/fix.tcl``, ``make fix``) follows it. It extracts the ECO's
layout, sizes up slow clock-sink drivers and slow buffers, repairs setup by
sizing alone, so that every wire keeps its extracted load, and hold by
delay cells, adds delay cells before bus pads within 0.05 ns of their output
hold, and routes again on the kept guides. Tried on run 21's ECO database,
it resized 2 cells and added 16 hold buffers and 26 pad delay cells.

===============================  ==============  ==============
Flow report, run 21              After the ECO   After the fix
===============================  ==============  ==============
Core setup, slow                 -0.247 (8)      +0.142
Core hold, fast                  -0.079 (14)     +0.008
Bus output hold, fast            -0.018 (6)      +0.055
Antenna violations               0               0
===============================  ==============  ==============

6. Die outline
==============

Run 21's sign-off failed the die goal at 8.6088 mm2 against 8.5724 mm2.
The floorplan had taken the core height from the new netlist's cell area
and grown the die to 5,208 x 1,653 um. The core height is now the frozen
922.32 um (specification section 9.1), and run 23's die is 5,208 x 1,646 um
again, with 52.3 % planned utilization.

7. Sign-off of run 23
=====================

The sign-off command on run 23's GDS gave SIGNOFF FAIL: 23 checks passed,
slack, clocks and record failed, and routing, electrical and sdc were open.
Slack and clocks failed only because nothing failed any more under the
pending rows for hold and clock pin slew, and record on run 19's figures.
Once those rows were removed, a second run of the figure checks with
``--record`` read slack, electrical, sdc and routing as open and clocks as
passing, and wrote ``runs/signoff.csv``.

=======================================  =============================================
Item                                     Run 23
=======================================  =============================================
Setup, func and bist                     -0.141 ns slow (28 gating checks), +2.626
                                         typ, +3.235 fast
Hold, every mode                         +0.072 ns slow, +0.057 ns fast (func);
                                         +0.083 slow, +0.063 fast (shift)
Recovery, removal                        +2.712 ns slow, +0.386 ns fast
Bus output hold, fast                    +0.066 ns
Output setup, func                       +1.735 ns slow
Clock pin slew, typical                  124.7 ps, no pin over 150 ps
Macro pin slew                           tag macro 1 ``A_DIN[15]`` 0.598 ns against
                                         0.595 ns
Pad load                                 41 pads over 10 pF (10.39 pF)
DRC, LVS, antennas                       0 markers, clean (201,388 instances), 0
Equivalence                              7,187 registers and 43 outputs proved
Crossings                                17 of 17 items
Gate simulation                          24 of 24 (12 runs on each netlist)
Coverage, mutants                        97.8 / 97.5 %, 29 of 30 and 18 of 20
Power, IR (workload)                     152.4 mW, 0.212 % VDD, 0.186 % VSS
Power, IR (BIST)                         152.3 mW, 0.306 % VDD, 0.275 % VSS
Die                                      8.572 mm2 (5,208 x 1,646 um)
Cells                                    30,192 at synthesis, 40,762 routed
=======================================  =============================================

The worst setup path runs from ``u_order.entry_cancelled[4]`` to the
``GATE`` pin of a slot gate copy. The gate copy's clock pin sees the edge
at 2.106 ns and the launching flop at 3.575 ns, and the path carries two
hold delay cells of 0.70 and 0.62 ns from the global-route repair.

.. code-block:: text

   setup/func/slow_1p08V_125C  -0.14054 ns (at least 0), u_core.u_order.entry_cancelled[4]$_DFFE_PN0N_/Q
                               to u_core.u_order.g_slot[14].u_gate.u_cell_clone513/GATE; 28 of 17683
                               endpoints miss, by 1.9 ns in all

8. Own checks of run 23
=======================

The project's own checks ran on the final layout of run 23 after the
sign-off command. The bad case of the clock-cell check that raises the drop
at a bus clock balancing cell could not be made on run 23's layout, whose
bus clock balancing used buffers alone, and its generator now takes either
kind; it was run again on the same layout and failed as it must.

========================  ======================================================
Check                     Result
========================  ======================================================
``check-layout``          open: utilization 54.8 % against 52 % and its 2-point
                          band; pads, macros, keep-outs, scan, layers and TM2.bR
                          met
``test-check-layout``     pass, every bad case fails
``clock-tree``            open: core skew 0.635 / 0.519 / 0.474 ns and insertion
                          3.902 / 2.750 / 2.040 ns at slow / typ / fast, over
                          0.6 and 3.5 ns at slow in every mode
``test-clock-tree``       open: the good layout fails the check (above); each of
                          the 10 bad cases failed as it must
``clock-cell-drop``       pass: 6.97 mV (0.581 %) in the BIST run and 4.77 mV
                          (0.397 %) in the workload run against 14.4 mV (1.2 %)
``test-clock-cell-drop``  pass after the generator change, 8 of 8
``ir-maps``               pass: maps of both runs and both rails (runs/ir_*.png)
``scan-shift``            pass: 8 chains, 7,187 flops
``test-scan-shift``       pass, every bad case fails
``reset-x``               pass: 516 checks with ``spi_sck`` running and held low
``test-reset-x``          pass, every bad case fails
========================  ======================================================

``make views`` built every hand-off view from run 23's final database and
sign-off parasitics and read each back (VIEWS PASS; the timing models lack
arcs on the 40 bidirectional pins, as before). The pad list and the IR
report were generated again from run 23.

9. What failed or went unchecked
================================

Open after run 23, each in the pending list with its figure: core setup at
slow (-0.141 ns), the core clock's skew and insertion at slow (own check),
one macro pin's slew, utilization (54.8 %), the pad load, and the two
``tool:`` rows (top layer and the driver of the bidirectional pins, both
read again with signoff 1.6d). The fix stage's second detailed route moves
setup by about 0.19 ns, which its margin of 0.03 ns does not cover.

Not run: the kit's extra DRC rules on run 23's GDS, and a ``--release`` run,
since the layout is not closed. The sign-off command's lock check read as
not applicable in the clean clone, which holds no copy of the locked
limits beside it.
