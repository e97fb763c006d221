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
the 1.0 database. Run 35 is ``make signoff THREADS=8`` of commit 07ee495
on run 32's build folder, in which every 1.0 stage was up to date by its
content stamp. Runs 33 and 34 were the same command on earlier commits and
were stopped once their ECO sign-off showed a fault (section 3). Trials E1
to E6 ran the ECO script of their day on run 31's database in the project's
own build folder. E6 ran the script of run 35 and gave its database, DEF
and GDS byte for byte (GDS MD5 ``2fae8da95d215a436311547a0714a7eb``), so
the script repeats exactly at 8 threads.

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
each detailed route. Each routed round is extracted from its saved
database in a session of its own, because ``extract_parasitics`` takes the
router's patches off every wire of its session. A 1.0 net that already
drives 8 loads hands its scan data input to the new buffer at its driver
(one net, ``u_core.fill_entry[2]``). The thread count is 8, fixed in
``flow/common.tcl``.

The ECO's own lines of run 35:

.. code-block:: text

   ECO: 352 cells copied, 34 inputs moved
   ECO: 91 dead gates removed
   ECO: placed, before repair, worst setup slack at slow over the changed inputs -8.837 ns
   ECO: placed, after repair, worst setup slack at slow over the changed inputs -0.131 ns
   ECO: 0 delay cells for hold
   ECO: 559 nets changed, 151 wires removed
   ECO: routed, round 1, worst setup slack at slow over the changed inputs -2.676 ns
   ECO: routed round 1, 191 new cells sized up
   ECO: 637 nets changed, 504 wires removed
   ECO: routed, round 2, worst setup slack at slow over the changed inputs 0.333 ns
   ECO: routed, round 2, worst hold slack at fast over the changed inputs 0.459 ns

The 352 new cells are the 244 copied gates, 74 buffers at the cones'
sources and 34 at the changed inputs. The stage took 1,068 s.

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
E4     As E3, then routed rounds that size up the     +0.198 ns after the second round
       new cells on a failing path, or buffer a       (E4 and run 33 byte-identical). The
       cell that has no larger size                   release run of run 33 read a fanout
                                                      of 9 on ``u_core.fill_entry[2]``
E5     As E4, the ninth load handed over as a scan    +0.289 ns (E5 and run 34 identical).
       data input                                     Sign-off of run 34: 15,489 Min_Area
                                                      markers on Metal2, 2,734 on Metal3,
                                                      1,450 on Metal4 and no patch on any
                                                      wire, because the routed rounds had
                                                      extracted in the ECO's own session
E6     As E5, each round extracted in a session of    +0.333 ns, hold +0.459 ns; run 35
       its own
=====  =============================================  =====================================

A try of E3 with a repair margin of 2.5 ns worked on 2,434 endpoints, most
of them 1.0 paths that it could not change, and was stopped after 10
minutes. The first reading of E3 took the slack of the first path group at
each input only (the SPI-to-core bound), and read -1.107 ns where the core
clock's group gave -2.717 ns; the script now takes the worst of every group.

The counter flops of 1.0 lie up to 800 um apart (``install_count[0]`` at
x = 1,700 um, ``offer_count[2]`` at 878 um), so the carry chains of both
counters cross the register file's region, and their routed delay exceeded
the placement estimate by about 2.5 ns. In run 34 the lost patches also made
the router's writing of every net differ from 1.0 (27,575 nets rerouted by
the frozen check's count).

4. Frozen check and goals
=========================

The ``[frozen]`` table of ``signoff/zlin_l2vc-count.toml`` starts from the
1.0 final database and keeps ports, pins, pin order, outline, clock tree and
placement, with the 91 dead gates under ``except``. It passed 7 of 7 items
in run 35. The ECO's own goals, derived from the cone comparison, and the
figures of run 35 are given below.

====================  ==========================================  =======  ========
Figure                Goal and its derivation                     Goal     Run 35
====================  ==========================================  =======  ========
``cells_added``       Twice the 244 gates of the patched cones    488      484
``cells_removed``     Twice the 161 gates of the 1.0 cones        322      91
``cells_moved``       No 1.0 cell moved                           0        0
``cells_resized``     No 1.0 cell resized                         0        0
``nets_rerouted``     Twice the 553 nets whose pins change        1,106    1,073
                      before the first route
====================  ==========================================  =======  ========

The 484 added cells are the 352 of the ECO's edit, the cells of its repair,
the drive buffers of the routed round and the antenna diodes; the filler
cells are not counted. The rerouted nets are the 637 whose pins or cells
the ECO changed and those of their neighbours that the router took up.

5. Timing before and after
==========================

The table below gives the worst slack of the sign-off runs of 1.0 and 1.1
in run 35 (func mode; bist gives the same figures). The worst path of
each path group, mode and corner of both is listed in
``worst_paths_1_0.rst`` and ``worst_paths_1_1.rst`` (generated by
``scripts/worst_paths.py``).

==============================  ==========  ==========  ==========================================
Figure (ns)                     1.0         1.1         Worst path in 1.1
==============================  ==========  ==========  ==========================================
Setup, slow                     +0.146      +0.098      ``u_req_fifo.rd_popped`` to ``rd_bin[2]``
Setup, typical                  +2.683      +2.683      SPI-to-core bound, ``u_req_fifo``
Setup, fast                     +3.266      +3.266      SPI-to-core bound, ``u_req_fifo``
Hold, slow                      +0.148      +0.148      ``fill_data[3]`` into data macro 6
Hold, typical                   +0.118      +0.120      ``fill_data[40]`` into data macro 6
Register hold, fast             +0.074      +0.074      ``fill_data[60]`` into data macro 2
Bus output hold, fast           +0.044      +0.044      ``pad_ad_oe[22]`` to ``bus_ad[22]``
Shift hold, fast                +0.044      +0.044      ``pad_ad_oe[22]`` to ``bus_ad[22]``
Changed inputs, setup at slow   --          +0.333      ``install_count``, ECO's extraction
Changed inputs, hold at fast    --          +0.459      ECO's extraction
==============================  ==========  ==========  ==========================================

The slow setup of 1.1 lost 0.048 ns on a 1.0 path of the request FIFO,
whose nets the router took up beside the new routes; every path still meets
timing. Both hold margins that the 1.0 review named (bus output hold at
``bus_ad[22]`` and register hold at a data macro input) are unchanged.

6. Layout checks
================

Sign-off of run 35 passed DRC (0 markers), LVS, antennas, the grid,
crossings (17 of 17), equivalence against the patched synthesis, the gate
simulations (24 of 24, twelve runs on each netlist), coverage (97.8 % of
lines, 97.5 % of branches), mutants (29 of 30, 18 of 20, the survivors of
1.0), power (144.5 mW in the workload) and static drop (0.182 % VDD, 0.160 %
VSS, workload). Routing and electrical are open only on the 1.0 rows (top
layer and pad load), and the sdc check passes on the bounded constraints.
The ECO's own checks (utilization 53.5 %, clock skew 0.490 ns and insertion
3.152 ns at slow, clock-cell drop 0.519 %, IR maps, bus pin edges, scan
shift with the 1.0 chains, reset-x, the proof and the saturation run) are
listed in ``doc/release_1.1.rst``. The BIST power-virus run gave 144.2 mW
and 0.275 % VDD, 0.250 % VSS.

7. Picture
==========

``eco_count_region.png`` shows the region of the copied gates, the buffers
at the changed inputs and the repair's cells of run 35, marked in
highlight. The buffers at the cones' sources sit beside their 1.0 drivers
and lie partly outside it.

.. image:: eco_count_region.png

8. Not run or open
==================

* Run 35's own verdict was ``SIGNOFF FAIL`` on two items: goals, because
  the pending row for the rerouted nets had nothing under it any more (the
  count had fallen from 27,575 to 1,073 once the patches were kept), and
  record, because ``runs/signoff.csv`` had no row for the 1.1 configuration.
  The row was removed, and a full ``--record`` run on run 35's build wrote
  the 1.1 row and printed ``SIGNOFF OPEN zlin_l2vc-count-workload (not
  signed off): 27 passed; open: routing, electrical``, open only on the
  top-layer and pad-load rows of 1.0.
* The ECO's own checks of run 35 were run by their make targets after the
  layout check's target had started the 1.0 stages in the ECO's folder
  (``doc/release_1.1.rst``, section 3).
* The kit's extra DRC rules were not run on the 1.1 GDS.
* The 1.0 sign-off parasitics were not used for the repair (section 2).
* The synthesized and final netlists are not driven to 0xFFFF in simulation;
  equivalence carries the RTL's proof and saturation run to them.
