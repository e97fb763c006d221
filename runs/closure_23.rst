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
give. Run 23 is the full run of commit 9139a52. Figures are at the slow
corner of func unless marked.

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
no overflow.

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
The fix stage of section 5 sizes up their drivers on the extracted layout.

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
