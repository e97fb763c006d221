..
   ---------------------------------------------------------------------------
   clock_insertion_2_1.rst
   Release 2.1, the core clock's insertion delay brought back within 3.5 ns
   ---------------------------------------------------------------------------

=====================================================================
Release 2.1, the core clock's insertion delay and the final sign-off
=====================================================================

The first 2.1 layout (runs 47 and 48, commit 9b096f8, GDS ``6fab8026...``)
put the core clock's latest sink 3.567 ns after the pad at slow, against
the 3.5 ns of the requirements, where 2.0 gave 3.135 ns. This record covers
the cause, the change to the tree step, runs 49 and 50, and the sign-off
items of the final 2.1 GDS.

1. Cause
========

The own clock-tree check of run 48 named ``u_core.u_csr.rd_data[2]`` at
3.567 ns. Its clock passes three cells of balancing delay (0.61 ns) in front
of the lower region's register tree, which the tree step had added to bring
those registers within 0.5 ns of the latest gated sink. The insertion is
therefore set by the latest branch before balancing, plus what balancing,
routing and the ECO steps add on top of it.

The tree step of run 48 was run again on its own database (same stitch
database, MD5 ``d66c18a3...``) with the sinks' arrivals dumped before
balancing. The latest sinks were the gated fill data and BIST comparator
flops east of the trunk in the lower region, 3.232 ns at slow on placement
parasitics, with a tail of 87 sinks at or over 3.0 ns. Their branch:

.. code-block:: text

   cell                                      master          x, y (um)        out (ns)
   clock_region_lower                        sg13g2_buf_16   2378,  593       1.039
   clkbuf_0_clock_region_lower_net           sg13g2_buf_8    2249,  571       1.212
   clkbuf_1_1_0_clock_region_lower_net       sg13g2_buf_8    1801,  533       1.471
   clkbuf_3_5_0_clock_region_lower_net       sg13g2_buf_8    2061,  363       1.684
   clkbuf_4_11__f_clock_region_lower_net     sg13g2_buf_8    2162,  363       1.866
   wire22962 (repair buffer)                 sg13g2_buf_16   2701,  499       2.109
   clock_wire_buffer_2                       sg13g2_buf_8    3229,  556       2.361
   clkbuf_leaf_45_clock_region_lower_net     sg13g2_buf_4    3658,  575       2.788
   u_fill_data_gate copy 75                  sg13g2_slgcp_1  3317,  556       3.029
   clock_gate_buffer_150                     sg13g2_buf_4    3315,  563       3.228

The lower region spans the core's width (sinks from x 471 to 4,368 um) and
only 500 um of its height. The tree builder's gate tree for it put its
level 1 to 4 branch buffers near x 1,800 to 2,160 um, at the region's
south edge, for sinks from 2,818 to 4,090 um, so the eastern sinks were
reached through a detour of about 1.6 mm and two buffers that the repair
steps added on the way. The register tree of the same region and the
channel's tree had no such detour. In 2.0 the same tree step gave 2.883 ns;
the 2.1 placement differs only by the partner reset change, and the tree
builder's partition of this band changed with it.

2. Change
=========

The tree step halves each of the two core clock regions at the trunk
(commit e9b7c16). Each region buffer drives two ``sg13g2_buf_16`` roots,
one for the sinks west of the trunk and one for those east of it, each at
the middle of its sinks' span on the region's side of the macro row, and
the tree builder builds one tree from each of the four roots. No sink is
treated apart; the rule applies to both regions. On run 48's stitch
database:

=========================================  ================  ================
Tree step, core clock at slow              Run 48            Run 49
=========================================  ================  ================
Halves (sinks at the roots)                --                channel 167 / 150,
                                                             lower 1,195 / 268
Latest sink before balancing (ns)          3.232             2.828
Sinks at or over 3.0 ns before balancing   87                0
Sinks after balancing (ns)                 2.700 to 3.212    2.391 to 2.897
Latest sink after the ECO step's
balancing, extracted (ns)                  3.458             3.049
=========================================  ================  ================

The latest sink before balancing is now a PLRU set's gated flops in the
west half of the lower region (2.828 ns), behind a normal four-level tree.

clock_tree_2_1.png shows the three clock trees of run 49's final layout:
the core clock's trunk from the north pad through the gap under it, the
four half-region trees on either side of it, and the bus clock's tree from
the south pad.

.. image:: clock_tree_2_1.png

3. Runs
=======

Run 49 is ``make gds`` of commit e9b7c16 in the project's own build folder,
seeded with run 48's synthesis and stage outputs. The stamps of the first
stages did not match, so every stage ran again from the floorplan; the
placement and stitch databases came out byte for byte those of run 48
(``4_place.odb`` ``03117051...``, ``5_1_stitch.odb`` ``d66c18a3...``). A
comment in the tree step's script was edited after its start, so the tree
step and every later stage ran a second time from that stamp once the GDS
was written. GDS of the first pass: MD5
``b7c941b141eea7b576276232a603b5ba``. The sign-off command ran on it with
``--record`` on both workloads, which wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-workload (not signed off): 27 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   SIGNOFF PARTIAL zlin_l2vc-bist (not signed off): 5 passed; not applicable: record; not run: ...

On the global route one endpoint read -1.226 ns at slow:
``u_core.u_data_banks.fill_data[52]``, whose last net the global router
took around the east end of the lower data row (through x 4,270 um) rather
than through the gap at x 3,419 to 3,479 um, which already carried about 100
nets; the wire grew from 0.08 to 0.47 pF. In run 48 the late gated clock
at its capture flop had hidden the same path's length. Detailed route left
it at -0.945 ns, the ECO step's repair on the extracted parasitics at
+0.09 ns or better (worst of the step -0.025 ns elsewhere), and the fix
step closed setup at +0.133 ns and hold at +0.025 ns.

Run 50 is ``make signoff THREADS=8`` of commit 46c9afb (run 49's record
committed) in a fresh clone with an empty build folder; section 5 gives its
result.

4. Figures
==========

Sign-off figures of run 49 (``--record``) and the own checks on its build,
against run 48 and release 2.0.

=========================================  ==============  ==============  ==============
Figure                                     2.0 (run 43)    2.1, run 48     2.1, run 49
=========================================  ==============  ==============  ==============
Core clock insertion, slow (ns)            3.135           3.567           3.124
Core clock skew, slow (ns)                 0.463           0.491           0.500
Clock pin slew, typical (ps)               119.6           --              144.99
Setup, func and bist, slow (ns)            +0.067          +0.101          +0.133
Hold, fast (ns)                            +0.053          +0.060          +0.025
Clock power, workload / BIST (mW)          10.59 / 11.69   10.76 / 11.84   10.007 / 11.107
Core power, workload / BIST (mW)           23.81 / 51.57   24.01 / 51.73   23.26 / 50.99
Static drop, workload / BIST (%)           0.147 / 0.241   --              0.117 / 0.213
Worst clock cell drop, BIST (mV)           5.61            --              5.04
Bus port skew, func, slow (ns)             0.292           --              0.343
=========================================  ==============  ==============  ==============

Insertion and skew are the own clock-tree check's (late arrivals with the
SDC's derates, every mode); the others are the sign-off command's, the
clock power is ``make clock-power`` on each run's activity, and the drops
are ``make ir-report``. The clock pin slew is closer to its 150 ps limit
than in 2.0 (worst pin ``u_core.u_data_banks.issue_way[1]``).

5. Sign-off of the final GDS
============================

Run 50 and the kit's decks on the final GDS are given below.

Run 50 is ``make signoff THREADS=8`` of commit 46c9afb in a fresh clone
with an empty build folder, from 05:42 to 08:00 on 2026-12-29 (8,269 s),
with no step by hand. It built the layout from synthesis to the same GDS
as run 49 (MD5 ``b7c941b141eea7b576276232a603b5ba``) and printed:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-workload (not signed off): 27 passed; open: routing, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF PARTIAL zlin_l2vc-bist (not signed off): 5 passed; not run: lock, design, ...

   own checks: 22 passed, 0 open, 0 failed

The record step passed 24 of 24 against run 49's figures in
``runs/signoff.csv`` (setup +0.133 ns slow, hold +0.025 ns fast, chip
136.65 mW, core 23.26 mW). The two open rows are those of every release:
electrical fails only on the nine pad load rows (10.39 pF on the
bidirectional pads, 10.25 pF on ``spi_miso``, against 10 pF), and routing
only on ``top_layer``, which reads the 58 signal ports on the bond pads in
TopMetal2 as routing above Metal5 (``tool:``; read again with signoff
1.6d in runs 49 and 50, same reading). Both stand in ``tb/pending``.

Own checks of run 50 (``build/signoff/logs``):

=================================  ============================================
Check                              Result
=================================  ============================================
Utilization (``check-layout``)     52.8 % routed (37,464 cells, 784,801 um2)
                                   against 52.0 %, pads, macros, keep-outs,
                                   scan, layers and TM2.bR pass
Clock tree and its cases           pass (insertion 3.124 ns, skew 0.500 ns)
Spare distance and its cases       farthest register 194.8 um from its
                                   nearest cluster, against 200 um
Scan shift and its cases           8 chains, 0 failed
Reset-x and its cases              516 checks, 0 failed
Partner reset and its cases        pass (653 core and 664 bus domain
                                   register pins reached by their own reset)
Clock cell drop, clock power,      pass
bus transition, IR maps, counter
proof and saturation
=================================  ============================================

Items outside ``make signoff`` on the same GDS (run 49's build unless
named):

* ``make partner-reset-paths`` on the builds of runs 49 and 50, both with
  the same figures: the ``bus_up`` register's paths have 0.976 ns of setup
  slack at slow (worst endpoint the gate enable of a fill data clock gate
  copy), ``core_up``'s 14.198 ns (worst endpoint a request FIFO word); the
  reset pads reach the synchronizers' data pins at 3.392 ns
  (``rst_bus_n`` to ``bus_up``) and 4.087 ns (``rst_core_n`` to
  ``core_up``) at slow. Chip specification section 6.1 gives them.
* ``make views``: VIEWS PASS on the builds of runs 49 and 50, each timing
  model written in a session with only its own corner loaded.
* The strict antenna deck (``make strict-antenna``): 0 markers, STRICT
  ANTENNA PASS, in 26 minutes. 2.0 had one net at 200.43.
* The kit's 37 other DRC tables (``run_drc.py --mp=2 --no_density
  --disable_extra_rules``, the last of which only leaves out
  ``sg13g2_maximal``): all 37 finished in 3,396 s with 9,842 markers,
  equal by rule and cell to 2.0's. The 8,192 ``metal1_pin_Offgrid``
  markers of the top cell lie inside SRAM macro outlines, the other 524
  inside the SRAM and clamp cells, and the 1,126 ``Pad.fR`` markers within
  143 um of the die edge in the pad ring (runs/extra_drc_2_1_excerpt.txt,
  with scripts/drc_where.py).
* ``sg13g2_maximal`` (deep mode, four threads): finished in 13,206 s with
  exit 0 and a peak of 8.0 GB; 292 rule lines, 580 markers, 576
  ``Pad.kR`` and 4 ``Pad.d1R``, all inside the bond pad cells, as on 1.0 to
  1.3 (runs/maximal_2_1_excerpt.txt).
