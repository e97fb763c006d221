..
   ---------------------------------------------------------------------------
   eco_irq.rst
   Record of the release 1.3 metal-only polarity fix
   ---------------------------------------------------------------------------

===========================================================
Release 1.3, the interrupt polarity fix on the 1.2 spares
===========================================================

Release 1.3 adds ``CTRL[8]``, which selects the polarity of ``irq``, and
sets ``REVISION`` to 0x00000103 (Zlin-L2VC interface specification, section
4.2). The change is made in the metal and via masks of the 1.2 routed
database alone, with eleven spare gates and one spare flop (Zlin-L2VC chip
specification, section 15.6). The fix is ``eco/irq/``: the RTL and bench
patches, the cone comparison, the gate map ``patch.tcl``, the ECO script
``eco.tcl`` with its route in a session of its own (``hold.py`` and
``splice.py``), and the make targets. Trials I1 to I3 were made on a copy
of run 38's build folder, run 39 is the sign-off run of trial I3's layout,
and run 40 built the fix again within ``make signoff RELEASES=1.3``
(section 9).

1. Cone comparison
==================

``make eco-irq-cone`` synthesizes the 1.3 copy with the 1.0 script and
compares every register, macro and pad input with the 1.1 synthesis, as for
release 1.1. Its report is excerpted below.

.. code-block:: text

   inputs compared         25631
   inputs restructured     2210
   inputs changed          3
   registers added         1
   gates in new cones      66
   changed u_core.u_csr.irq D
   changed u_core.u_csr.rd_data[1] D
   changed u_core.u_csr.rd_data[8] D
   added   u_core.u_csr.irq_active_low CLK, D, RESET_B

Synthesis restructures the three cones (66 gates in the new ones, 56 in the
old), so the fix does not copy them. Each changed input is the 1.2 input
with one term added, formed from nets that the 1.2 netlist has (chip
specification section 15.6), and the sign-off equivalence check proves the
result against the 1.3 synthesis.

2. Gate map
===========

The map of ``ECO_STEP=patch`` gives each used spare and its distance to a
register that its cone feeds or is fed from. The step stops on any spare
beyond 200 um, on a spare input that is not on a tie net, and on any net
over 8 loads.

.. code-block:: text

   spare              master                reach  register
   spare_15_flop_0    sg13g2_sdfrbpq_1        8.0  rd_data[1]
   spare_15_mux2_0    sg13g2_mux2_1          20.2  spare_15_flop_0
   spare_15_xor2_0    sg13g2_xor2_1          76.3  irq_enable[0]
   spare_15_inv_0     sg13g2_inv_1            7.6  rd_data[1]
   spare_15_nand2_0   sg13g2_nand2_1         15.5  rd_data[1]
   spare_15_nand2_1   sg13g2_nand2_1         17.5  rd_data[1]
   spare_57_nand2_0   sg13g2_nand2_1        180.5  spare_15_flop_0
   spare_57_inv_0     sg13g2_inv_1          181.7  spare_15_flop_0
   spare_57_nand2_1   sg13g2_nand2_1        178.6  spare_15_flop_0
   spare_17_inv_0     sg13g2_inv_1          120.1  rd_data[8]
   spare_17_nand2_0   sg13g2_nand2_1        111.8  rd_data[8]

The change needs no cell that the clusters lack: a MUX2, an XOR2, three
inverters, six NAND2 and a flop, from clusters 15 (6 cells), 57 (3) and 17
(2).

3. Clock leaf, reset net and scan stitch
========================================

The flop's joins are checked by the patch step before they are made, as
its report shows.

.. code-block:: text

   clock leaf clknet_leaf_55_clock_region_lower_net_regs: 5 sinks, driver sg13g2_buf_16, branch 167.4 um
   clock leaf path from the pad: sg13g2_IOPadIn, sg13g2_buf_16, sg13g2_buf_16, sg13g2_buf_4, sg13g2_buf_16,
     sg13g2_buf_16, sg13g2_dlygate4sd1_1, sg13g2_buf_4, sg13g2_buf_16, sg13g2_buf_16, sg13g2_buf_16,
     sg13g2_buf_16, sg13g2_buf_16, sg13g2_buf_16
   reset net reset_tree_net_114: 5 loads, driver at 85.9 um

The leaf goes from 5 to 6 sinks and the reset net from 5 to 6 loads. The
flop is stitched into chain 2 after ``wb_tag[0][6]`` (its ``SCD`` takes
that flop's output, ``u_core.u_tag_pipe.g_macro[0].u_sram.din[6]``) and
ahead of ``rd_data[1]``, whose ``SCD`` takes the flop's output, with
``SCE`` from ``net21794`` (5 to 6 loads). The patch step writes the chain
table ``chains.rpt``: chain 2 has 1,113 flops, every other chain is that of
1.0. The scan shift simulation passes on the 1.3 netlist with that table
(8 chains, 62 spare flops outside them), and with the 1.2 table it fails in
chain 2 alone (``make eco-irq-stale-chains``).

The clock arrival at the leaf's sinks from ``make eco-irq-paths`` on the
sign-off parasitics of 1.2 (run 38) and 1.3 (run 39) is given below, in ns.

======================  ============  ============  ============  ============
Sink                    Slow, 1.2     Slow, 1.3     Fast, 1.2     Fast, 1.3
======================  ============  ============  ============  ============
``spare_15_flop_0``     none          2.956         none          1.269
``capture_way[0]``      3.336         3.325         1.364         1.374
``pass_q[11]``          2.750         2.752         1.176         1.197
``pass_q[7]``           2.897         2.901         1.226         1.249
``pass_q[9]``           2.745         2.747         1.174         1.196
``issue_way[1]``        3.232         3.225         1.320         1.334
======================  ============  ============  ============  ============

The fix's own pins read the slacks below at the slow corner in ``func`` and
at the fast corner in ``shift``, in ns (every mode and corner is in the
reports of ``make eco-irq-paths``).

========================  ===========  ==========  ===========  ==========
Pin                       Setup slow   Hold slow   Setup fast   Hold fast
                          (func)       (func)      (shift)      (shift)
========================  ===========  ==========  ===========  ==========
flop ``D``                4.499        0.990       48.611       0.354
flop ``SCD``              7.159        0.604       48.117       0.220
``irq`` ``D``             5.642        0.998       47.578       0.316
``rd_data[1]`` ``D``      4.354        0.899       48.534       0.331
``rd_data[1]`` ``SCD``    7.089        0.616       48.132       0.183
``rd_data[8]`` ``D``      3.810        1.871       48.359       0.627
========================  ===========  ==========  ===========  ==========

At the slow corner the core reset reaches ``RESET_B`` of the flop at 5.844
ns, of the ``irq`` register at 6.052 ns and of the ``EVENT`` and enable
registers between 5.804 and 5.842 ns. That spread of 0.248 ns bounds the
pulse that interface section 4.2 allows at the fall of ``rst_core_n``
(review DR-82).

4. Route of the changed nets
============================

Every other net is held as special wiring with exactly its 1.2 shapes
(segments and vias from the path walk, patches from the DEF), in a session
read from the patched DEF. ``hold.py`` reads its output back and stops if
any net's shapes differ. The router then routes the changed nets alone.

.. code-block:: text

   hold: 37684 nets held with 704325 shapes, 30 changed nets left to route
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 30 changed nets routed
   splice: 30 changed nets spliced, 0 vias added

The trials are listed below. A changed net that meets a held wire at one of
its old pins cannot move that wire, so the fix took its signal from
another net of the same function.

=====  ================================================  ============  ==========================
Trial  Connection of the ``rd_data[8]`` term             Markers       Result
=====  ================================================  ============  ==========================
I1     OAI21 in cluster 17 with the inverted strobe      1 (Metal2     stopped, ``net17422``
       ``net17422``                                      spacing)      against ``_10389_``
I2     NAND-NAND term in cluster 57, strobe              1 (Metal2     stopped,
       ``eco_count_net_224``                             spacing)      ``eco_count_net_224``
                                                                       against
                                                                       ``eco_count_net_238``
I3     The same, strobe ``net17474``, which              0             the release's layout
       ``rd_data[1]`` takes anyway
=====  ================================================  ============  ==========================

Trial I3 ran three times at 4 threads (81 to 90 s for the patch, hold, route
and splice steps), each giving the same DEF and GDS (MD5
``cae0b5079bf510ba4801abc8c4f1d59f`` and
``d70b0ad400546d03c5bbc3dadccbb3ec``). The changed nets are listed below
with their loads and wire, from the map and net reports.

====================================================  ======  ======  ==========  ==========
Net                                                   Loads   Loads   Wire 1.2    Wire 1.3
                                                      1.2     1.3     (um)        (um)
====================================================  ======  ======  ==========  ==========
``clknet_leaf_55_clock_region_lower_net_regs``        5       6       908.1       1048.4
``reset_tree_net_114``                                5       6       63.4        137.6
``net21794`` (scan enable)                            5       6       109.3       131.0
``u_core.u_tag_pipe.g_macro[0].u_sram.din[6]``        2       2       44.5        34.4
``u_core.req_wdata[8]``                               3       4       54.7        747.4
``_10446_`` (``CTRL`` write, inverted)                4       5       131.9       166.3
``net23925`` (``irq`` level)                          1       1       2.9         104.3
``_00582_`` (``rd_data[1]`` input)                    1       1       16.7        12.2
``net17474`` (read strobe)                            4       6       35.1        255.2
``eco_count_net_229`` (address 0x07)                  2       3       210.5       274.9
``_10400_`` (address 0x01)                            5       6       104.2       326.5
``eco_count_net_232`` (``rd_data[8]`` input)          1       1       438.4       334.1
``eco_irq_active_low``                                new     4       --          235.0
``eco_irq_ctrl_read_n``                               new     1       --          475.7
``eco_irq_rd8``                                       new     1       --          115.5
``eco_irq_level``                                     new     1       --          98.2
Seven other new nets                                  new     1       --          1.8 to 26.7
Seven tie nets of clusters 15, 17 and 57              7       0 to 6  4.2 to 24   0 to 9.5
====================================================  ======  ======  ==========  ==========

The ``[frozen]`` goal allows 30 rerouted nets, the eleven new nets, the
twelve 1.2 nets whose pins change and the seven tie nets that lose a load.
Sign-off counts 30.

5. Frozen check and mask list
=============================

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement,
base layers and the clock tree against the 1.2 final database, with the
used flop excepted from the clock tree (its one new sink). Logic is not
kept, because the function changes, and the equivalence check against the
1.3 synthesis takes its place. The check read, in run 39:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 1 changes

and the goals 0 cells added, removed, moved and resized, and 30 nets
rerouted. Without the exception the clock tree item failed with "1 changes:
spare_15_flop_0 (was on spare_15_tielo_0.L_LO, is on
clkbuf_leaf_55_clock_region_lower_net_regs.X)". The used spares keep their
names, and the equivalence check paired the flop with ``irq_active_low``.

The mask list is ``make eco-irq-mask-list``, a layer by layer XOR of the 1.2
and 1.3 GDS (``scripts/mask_list.py``, 57 layers in 200 um tiles, 189 s at
4 threads). It fails on any difference below Metal1, and its 13 cases
(``make test-mask-list``) fail on an added Cont, Activ or Activ fill shape,
an unknown layer, a changed top cell or a missing file.

.. code-block:: text

   layers    57 compared, 14 changed
   Changed back-end layers (the masks of the release)
     8/0      Metal1.drawing           100.623650 um2
     8/22     Metal1.filler            341.036600 um2
     10/0     Metal2.drawing           241.175600 um2
     10/22    Metal2.filler           1247.246700 um2
     19/0     Via1.drawing               2.031900 um2
     29/0     Via2.drawing               7.111700 um2
     30/0     Metal3.drawing           437.373500 um2
     30/22    Metal3.filler            843.184800 um2
     49/0     Via3.drawing               2.346500 um2
     50/0     Metal4.drawing           147.928275 um2
     50/22    Metal4.filler           1829.916100 um2
     66/0     Via4.drawing               2.093800 um2
     67/0     Metal5.drawing           240.250000 um2
     67/22    Metal5.filler           2743.105400 um2
   Front-end layers: 0 of 20 changed
   MASK-PASS

The masks that change are Metal1 to Metal5 and Via1 to Via4. TopVia1,
TopMetal1, TopVia2, TopMetal2 and every layer below Metal1, fill included,
are those of 1.2.

6. Timing before and after
==========================

The worst slack of each mode and corner at sign-off is given below for 1.2
(run 38) and 1.3 (run 39), from ``eco/irq/compare.py`` on the two
``report.json`` files. The hold figure of ``func`` and ``bist`` at the fast
corner is the bus output hold (0.044 ns), and the register hold there is
0.074 ns in both.

.. code-block:: text

   Figure                       1.2          1.3          Change
   setup func slow_1p08V_125C   +0.082       +0.082       +0.000
   hold func slow_1p08V_125C    +0.148       +0.148       +0.000
   setup func typ_1p20V_25C     +2.682       +2.682       +0.000
   hold func typ_1p20V_25C      +0.120       +0.120       -0.000
   setup func fast_1p32V_m40C   +3.265       +3.265       +0.000
   hold func fast_1p32V_m40C    +0.044       +0.044       +0.000
   setup shift slow_1p08V_125C  +16.534      +16.534      +0.000
   hold shift slow_1p08V_125C   +0.315       +0.315       +0.000
   setup shift typ_1p20V_25C    +18.997      +18.997      +0.000
   hold shift typ_1p20V_25C     +0.180       +0.180       +0.000
   setup shift fast_1p32V_m40C  +20.265      +20.265      +0.000
   hold shift fast_1p32V_m40C   +0.044       +0.044       +0.000
   setup bist slow_1p08V_125C   +0.082       +0.082       +0.000
   hold bist slow_1p08V_125C    +0.148       +0.148       +0.000
   setup bist typ_1p20V_25C     +2.682       +2.682       +0.000
   hold bist typ_1p20V_25C      +0.120       +0.120       -0.000
   setup bist fast_1p32V_m40C   +3.265       +3.265       +0.000
   hold bist fast_1p32V_m40C    +0.044       +0.044       +0.000
   clock_skew_ns                0.86795      0.867951     +1e-06
   power_mw                     144.487      144.482      -0.00456446
   ir_drop_pct                  0.18175      0.181667     -8.33333e-05
   wire_length_um               3.94745e+06  3.94987e+06  +2417.07
   vias                         321394       321577       +183

No worst path changes, since the fix's paths keep more than 3.8 ns of setup
and 0.18 ns of hold (section 3).

7. DRC, LVS, antennas, IR and power
===================================

Run 39 read DRC 3 of 3 (0 markers), LVS 27 of 27, antennas 1 of 1, IR 2
of 2 (0.182 % workload) and power 5 of 5 (144.48 mW). The kit's antenna
deck with only real diodes as protection (``make strict-antenna`` on the
1.3 GDS, 1,483 s) marks the one net that it marks on 1.0 to 1.2,
``net23478`` at a cumulative ratio of 200.29, and its marker table and
values equal those of 1.2 line by line.

8. Picture
==========

``make eco-irq-picture`` draws the fix region from cluster 17 (west) to
cluster 15 and the register file (east) in runs/eco_irq_region.png, with
the used spares in the first highlight colour, the new nets in the second
and the 1.2 nets that gain or lose a pin in the third.

.. image:: eco_irq_region.png
   :width: 100%

9. Sign-off runs
================

Run 39 is ``signoff run signoff/zlin_l2vc-irq.toml --record -j 8`` on trial
I3's layout (commit f528a33) in a copy of run 38's build folder, 17:28 to
17:52 on 2026-12-27, with the BIST workload's power and drop beside it
(``-D workload=bist --only power,ir -j 4``). It printed "SIGNOFF OPEN
zlin_l2vc-irq-workload (not signed off): 28 passed; open: routing,
electrical; not applicable: rebuilt, levels, faults, record" and wrote the
1.3 rows of ``runs/signoff.csv`` (commit fbf4411). The BIST run printed
"SIGNOFF PARTIAL zlin_l2vc-irq-bist (not signed off): 2 passed". The own
checks were then run by their targets on the same build (clock cell drop,
clock tree, bus transition, IR maps, IR report, pad list, views), all
passing once the views check accepted the two tie nets left with no load
(their drivers have no wire to annotate, and the check had faulted on
them). Its cases (``make test-views`` on the 1.3 views) catch 7 of 7,
among them a new one that removes the loaded read strobe ``net17474`` from
the typical parasitics ("driver place17475/X unannotated"). ``--release`` on the same build printed "SIGNOFF FAIL
zlin_l2vc-irq-workload (not signed off): 29 passed; failed: routing,
electrical; not applicable: rebuilt, levels, faults", failing only on the
pad load and top layer rows.

Run 40 is ``make signoff RELEASES=1.3 THREADS=8`` of commit fbf4411 in a
fresh clone with a copy of run 38's build folder, so that it built the
patched copy, its synthesis and the fix again from the 1.2 database and
judged 1.3 with its own checks, with no step by hand. Its 1.3 GDS and DEF
are those of trial I3 (MD5 ``d70b0ad400546d03c5bbc3dadccbb3ec``), and the
command printed "SIGNOFF OPEN zlin_l2vc-irq-workload (not signed off): 28
passed; open: routing, electrical; not applicable: lock, rebuilt, levels,
faults". Its own checks of the 1.3 layout passed 13 of 13 (layout check,
distance and its five cases, clock tree, clock cell drop, IR maps, bus
transition, scan shift, the stale chain table, reset-x, mask list and its
13 cases, and the fix's pin timing), and the run took 45.5 minutes
(``runs/signoff_40_summary.txt``). The 1.1 and 1.2 layouts were up to date
from run 38's build and were not built again. The worst paths of run 40 are
in runs/worst_paths_1_3.rst, and its IR maps and fix pin reports equal those
of run 39.

Run 41 is ``make signoff THREADS=8`` of commit 7068ed3 in a fresh clone
with an empty build folder (record "Run 41, releases 1.0, 1.1, 1.2 and 1.3
from one clean checkout"). It built and judged 1.0, 1.1, 1.2 and 1.3 in
that order in 3 hours 54 minutes, with no step by hand, and gave the GDS of
every release byte for byte (``make released-gds``: 4 of 4), the 1.3 DEF
of trial I3, the verdict of run 40 on 1.3, the 21 recorded 1.3 figures of
run 39, and 44 of 44 own checks. The kit's ``sg13g2_maximal`` table ran
whole on the 1.3 GDS beside it (13,966 s) and gives the 580 markers of 1.2
inside the bond pad cells, rule by rule and cell by cell
(``runs/maximal_1_3_excerpt.txt``).
