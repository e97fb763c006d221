..
   ---------------------------------------------------------------------------
   route_eco.rst
   Routed timing, clock gate groups and the ECO stage
   ---------------------------------------------------------------------------

===================================================
Routed timing, clock gate groups and the ECO stage
===================================================

Runs 12 to 16 took the current RTL past detailed route and decided how the
routed chip is timed and repaired. Run 12 is the committed flow of 9b1a71e on
the RTL of 3094f93. Run 13 is the same with clock gate groups limited by
span. Runs 14 to 16 are trials of the ECO stage (flow/eco.tcl) on the routed
databases of runs 11 to 13.

1. Routed timing was read wrong
===============================

Run 11 had reported hold at -1.139 ns (slow) and -0.483 ns (fast) after
detailed route, while global route had met it. The report step extracted
the parasitics and timed them in the same session. Written to a SPEF and
read back in a fresh session, the same database timed quite differently,
because the clock nets had kept only their pin loads:

.. code-block:: text

   in session       2    0.032    0.035    0.097    0.543 ^ clkbuf_0_core_clk_in/X (sg13g2_buf_16)
   SPEF read back   2    0.264    0.126    0.189    0.716 ^ clkbuf_0_core_clk_in/X (sg13g2_buf_16)

With the SPEF, run 11's worst hold was -0.400 ns (19 ends) and its core
setup -0.238 ns. Every routed figure since then comes from a SPEF read back
per corner, with the capacitance scaled by 1.12 at the slow corner and 0.88
at the fast one (flow/timing.tcl), which is how sign-off scales the
platform's single rules file.

2. Clock gate groups
====================

The SPEF showed the real fault. A clock gate (sg13g2_slgcp_1, the kit's only
size) drives its flops directly, and the tree step cloned a gate for every
eight flops, nearest first. The line capture and intervention buffers are
sliced by bit along the bus row, so a group of eight could span a
millimetre. Routed, such nets carried up to 0.45 pF:

.. code-block:: text

   u_core.u_data_banks.g_capture[5].u_capture_gate.u_cell_clone40 drives 8 sinks with a 2.816 ns edge
   u_core.u_snarf_buf.g_entry[6].g_beat[0].u_gate.u_cell drives 8 sinks with a 2.543 ns edge

On sign-off's parasitics the project's clock tree check gave run 11 a core
skew of 2.571 ns and an insertion delay of 4.808 ns at the slow corner
(limits 0.6 and 3.5 ns). Run 13 splits a group further until its eight flops
lie within 120 um of half-perimeter, which took the clones from 516 to
1,382. The table below compares the two runs, timed on the read-back SPEF
of the routed database, slow corner unless marked.

===================================  ============  ============
Figure                               Run 12        Run 13
===================================  ============  ============
Gate clones                          516           1,382
Core arrivals at the tree step (ns)  2.643-3.163   2.349-2.869
Core arrivals routed (ns)            2.087-3.183   1.792-2.679
Core setup WNS routed (ns)           -0.840 (44)   -1.773 (92)
Core hold WNS routed (ns)            -0.062 (8)    +0.019
Bus hold WNS routed, fast (ns)       -0.187 (39)   -0.160 (38)
Gate outputs over a 0.6 ns edge      53            0
===================================  ============  ============

Run 13 keeps the latest arrival 0.8 ns inside the insertion limit. The
spread of both runs, 0.9 to 1.1 ns, is still over the 0.6 ns skew limit,
because the tree was balanced on placement parasitics. The worst setup path
of run 13 runs from ``u_data_banks.select_way`` across the chip to the
intervention buffer, launched behind a 1.0 ns delay cell that the tree
step's balancing had put on its leaf.

3. Repair on the routed database
================================

The ECO stage repairs on the extracted parasitics. Two ways of routing the
repair failed before the one that the flow keeps.

Run 14 rerouted only the changed nets of run 11. The router refused to read
back some of its own wires:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4635.525, 319.83) end=(4635.84, 321.72), layer Metal2 on net bus_par_oe\[3\]

Each retry named more nets (79, 70, 54, 48). All 298 refused nets had paths
with extended points, of 2,849 such nets in the database, mostly at pad and
macro pins. The wires in the database are orthogonal; the reader joins an
extended point with the end of a neighbouring path.

Run 15 also rerouted every net with extended points, and added the
latency balancing on extracted parasitics: 7,397 nets on run 12 and 3,043
on run 13. The router then started from 322,772 and 402,485 violations,
mostly shorts on Metal3 and Metal5 between the new routes and the wires it
kept, and did not converge. It was stopped.

Run 16, on run 13's database, kept the repair with the latency balancing
and routed the repaired placement again from a clean slate, global and
detailed, with the route stage's settings. The balancing had brought the
core arrivals to 2.209-2.679 ns on the old routes, and the setup repair had
left no core path failing. The new routes undid both:

=================================  ==============  ==============
Figure (slow unless marked)        Run 13 routed   Run 16 (ECO)
=================================  ==============  ==============
Core arrivals (ns)                 1.792-2.679     1.970-2.807
Core setup WNS (ns)                -1.773 (92)     -3.014 (81)
Core hold WNS, fast (ns)           -0.024 (2)      -0.334 (41)
Bus hold WNS, fast (ns)            -0.160 (38)     -0.155 (39)
Standard cells                     41,880          43,662
=================================  ==============  ==============

The 1,350 delay cells of the balancing changed the nets around them enough
that the second route took other paths, and repair made against the first
routes does not hold for the second. The flow's ECO stage therefore keeps
only the repairs that sit at fixed pins: the stretched gate outputs, slew
and capacitance, setup and hold on extracted parasitics, and the delay
cells before the bus pads. Latency balancing stays in the tree step, on
placement parasitics, and the 0.6 ns skew limit is open.
