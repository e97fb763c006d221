..
   ---------------------------------------------------------------------------
   eco_count.rst
   Release 1.1 counter ECO on the 1.0 routed database
   ---------------------------------------------------------------------------

=====================================================
Release 1.1, the counter ECO on the 1.0 routed database
=====================================================

Release 1.1 makes both halves of ``COUNT`` hold at 0xFFFF, clears them on an
accepted write and adds ``REVISION`` at 0x07 (interface specification
section 4). The change is an ECO on the final database of release 1.0
(run 31, and the byte-identical run 32): ``eco/count/rtl.patch`` and
``eco/count/tb.patch`` are applied to a copy under ``build/eco_count/src``,
the copy is synthesized with the 1.0 script (``SYNTH_FILES`` naming the
copy's sources), and ``eco/count/eco.tcl`` copies the changed cones into
the 1.0 database. Run 33 is ``make signoff THREADS=8`` of commit COMMIT33
on run 32's build folder, in which every 1.0 stage but the GDS step was up
to date by its content stamp. Trials E1 to E4 ran the ECO script of their
day on run 31's database in the project's own build folder.

1. The patch's cone
===================

Synthesis restructures logic far from the change, so the two netlists are
compared in two steps (``eco/count/cone.py``). The fan-in cone of every
register, macro and pad input is first compared by structure, with
registers matched by their output net. Of 2,003 inputs whose cones differ
in structure, a miter of the old and new cones over shared sources, reduced
by ABC, leaves 34 whose function differs: the D inputs of
``install_count[15:0]``, ``offer_count[15:0]``, ``rd_data[0]`` and
``rd_data[8]``, as review DR-47 foresaw. No register is added or removed,
so the scan chains and the clock tree stay as they are.

==========================================  =========
Cone figure                                 Count
==========================================  =========
Inputs with a cone of another structure     2,003
Inputs whose cone differs in function       34
Gates in their cones, patched netlist       244
Gates in their cones, 1.0 netlist           161
Dead gates removed from the 1.0 database    91
==========================================  =========

2. The ECO
==========

``eco/count/eco.tcl`` opens the 1.0 final database, creates the 244 gates,
and puts one buffer beside the driver of each of the 74 1.0 nets that feed
the cones and one beside each of the 34 changed inputs, so that the copied
logic lies between new cells only. The 1.0 gates that drove only the changed
inputs (91) are removed. The new cells start at the mean of their placed
neighbours and are legalized into the space of the filler cells with every
1.0 cell locked. Every 1.0 cell and net is held (dont-touch) while the new
ones are repaired, first on placement estimates and then in routed rounds on
the extraction of the ECO's own layout. Only the nets whose pins changed, and
the nets of new cells that moved or changed size, lose their wires before
each detailed route. The thread count is 8, fixed in ``flow/common.tcl``.

The ECO's own lines of run 33:

.. code-block:: text

   ECO33

The 1.0 sign-off parasitics were not used for the repair: the new nets are
not in them, and a SPEF read after the placement estimate takes the
estimate off every other net, which left the new paths without wire load in
trial E1. The routed rounds use the same extractor and rules as the flow's
route stage.

3. Trials
=========

The table below lists the trials that decided the script's form.

=====  =============================================  =====================================
Trial  ECO script                                     Result at the changed inputs (slow)
=====  =============================================  =====================================
E1     Copied gates at their neighbours' mean, 1.0    The repair stopped on a 1.0 load pin
       cells held, repair of the whole design         held dont-touch (RSZ-3006)
E2     No general repair, 1.0 SPEF read over the      -11.329 ns once routed. Every copied
       placement estimate                             gate had drive 1, on nets of up to
                                                      0.29 pF
E3     Buffers at the cones' sources and changed      -0.169 ns placed, -2.717 ns routed.
       inputs, repair of the new cells only on        A repair on the routed extraction
       placement estimates                            stopped on a global route that missed
                                                      a pin (RSZ-0074)
E4     As E3, then routed rounds that size up the     +0.198 ns after the second round;
       new cells on a failing path, or buffer a       the script of run 33
       cell that has no larger size
=====  =============================================  =====================================

A try of E3 with a repair margin of 2.5 ns worked on 2,434 endpoints, most
of them 1.0 paths that it could not change, and was stopped after 10
minutes. The first reading of E3 took the slack of the first path group at
each input only (the SPI-to-core bound), and read -1.107 ns where the core
clock's group gave -2.717 ns; the script now takes the worst of every group.

The counter flops of 1.0 lie up to 800 um apart (``install_count[0]`` at
x = 1,700 um, ``offer_count[2]`` at 878 um), so the carry chains of both
counters cross the register file's region, and their routed delay exceeded
the placement estimate by about 2.5 ns.

4. Frozen check and goals
=========================

FROZEN33

5. Timing before and after
==========================

TIMING33

6. Layout checks
================

CHECKS33

7. Picture
==========

``eco_count_region.png`` shows the region of the copied gates, the buffers
at the changed inputs and the repair's cells of run 33, marked in
highlight. The buffers at the cones' sources sit beside their 1.0 drivers
and lie partly outside it.

.. image:: eco_count_region.png

8. Not run or open
==================

OPEN33
