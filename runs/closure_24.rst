..
   ---------------------------------------------------------------------------
   closure_24.rst
   Closure runs 24 to 29, the core clock's trees
   ---------------------------------------------------------------------------

=====================================
Closure runs 24 to 29, the core clock
=====================================

Run 23 (closure_23.rst) left the core clock over its limits at slow (skew
0.635 ns, insertion 3.902 ns), core setup at -0.141 ns on the clock gating
checks of the order unit's slot gates, utilization at 54.8 % and one macro
pin at 0.598 ns. All four came from the core clock tree. Runs 24 to 29 are
the tree step and the stages after it, each in a clone of the repository of
its day with the synthesized netlist of run 23 (same stamp), and runs 26 to
29 went on through ``make signoff``. Figures are at the slow corner unless
marked.

1. Cause
========

Run 23's core tree was one H-tree built from the bank channel over both
sides of the lower data row, whose wires cross the row only in its 60 um
gaps. The latest sink sat behind three crossings (down, up and down again),
and one of them, a 300 um hop through the gap under the clock pad, was
routed 760 um west to the next gap and back on Metal2 and Metal3.

.. code-block:: text

   clock_wire_buffer_13/X (sg13g2_buf_16)   fanout 2   0.469 pF   0.149 ns
   clkbuf_regs_1_/A                         slew 0.680 ns          0.355 ns (wire)
   clkbuf_regs_1_/X (sg13g2_buf_16)                                0.312 ns

The routed latest sink came 0.87 ns after its placement estimate (3.997
against 3.126 ns). The ECO then delayed 2,096 leaves to bring the rest within
0.45 ns of it, which moved every core sink late, put the gate copies' clock
pins 1.47 ns ahead of the flops that launch their enables, and, with its
long-net buffers, added 65,000 um2 of cells.

2. Fix
======

The tree step now splits the core clock's sinks at the middle of the lower
data row (``flow/cts.tcl``, specification section 11.1). A trunk buffer in
the bank channel under the pad drives the channel's tree (the eight data
macros' clock pins and the flops in the channel) and, through a buffer in
the gap under the pad, the root of the tree below the row. The tree's inner
nets route on Metal4 and Metal5 (``flow/common.tcl``). Balancing at the tree
step and the ECO delays the highest net whose sinks all arrive early, with
the chain in front of the net's driver for an inner net
(``flow/clock.tcl``). The fix stage balances the core clock once more on the
ECO's extraction, by leaves only, and puts a delay cell before every scan
data pin within 0.15 ns of its hold (``flow/fix.tcl``).

The steps were judged run by run.

* Run 24 split the tree and moved the inner nets up, with leaf balancing as
  before. The tree step delayed 1,771 leaves. On the routed extraction the
  latest sink was at 3.276 ns, and the hop from the trunk to the lower root
  took 0.721 ns on 0.522 pF: global route had taken it through the next gap
  west, 850 um away.
* Run 24b, from run 24's placement, balanced by subtree: 28 nets at the
  tree step and 27 at the ECO. The review of the change (DR-32 to DR-41)
  found the macro clock pins stuck on leaves shared with clock gates, which
  the balancing now delays apart from the gates. Its ECO route took the
  spread from 0.47 to 0.61 ns, hence the fix stage's balancing. The fix
  stage then read a spread of 0.463 ns and met every setup and hold end.
* Run 25 widened the data gaps to 90 um. The trunk still went through the
  next gap west, so the gaps went back to 60 um.
* Run 26 adds the buffer in the gap, which holds the trunk's two nets to the
  gap under the pad, and both were routed straight down it. Its sign-off
  met setup and slew and missed hold at fast by 0.044 ns on one scan hop.
* Run 27 repaired hold to 0.10 ns in the fix stage and missed the same hop
  by 0.048 ns. Its own clock-tree check read 0.600 ns of skew, against a
  spread of 0.461 ns that the fix stage had read: the fix stage had put
  chains in front of inner nets' drivers, whose inputs sit on routed wires
  with no node in the extraction, and read them up to 0.17 ns early. The
  missed hop's capture leaf was behind two of them.
* Run 28 added a ``sg13g2_dlygate4sd1_1`` before every scan data pin within
  0.15 ns of hold (854 pins); one hop behind such a chain still read
  -0.006 ns in the fix stage's report, and the run was stopped.
* Run 29 balances by leaves only in the fix stage and uses
  ``sg13g2_dlygate4sd2_1`` before the scan data pins.

The table below follows the core clock through the runs.

=================================  ===========  ===========  ===========  ===========  ===========
Core clock, slow                   Run 23       Run 24       Run 24b      Run 27       Run 29
=================================  ===========  ===========  ===========  ===========  ===========
Nets delayed at the tree step      698 leaves   1,771        28           30           30
                                                leaves
Latest sink at the ECO (ns)        3.997        3.276        3.164        3.022        3.022
Nets delayed at the ECO            2,096        not run      27           17           17
                                   leaves
Cell area after the ECO (um2)      867,292      not run      790,737      789,462      789,462
Spread read by the fix stage (ns)  not read     not run      0.463        0.461        0.470
Skew, own check (ns)               0.635        not run      not run      0.600        0.490
Insertion, own check (ns)          3.902        not run      not run      3.298        3.152
=================================  ===========  ===========  ===========  ===========  ===========

3. Sign-off of run 29
=====================

The sign-off command on run 29's GDS gave SIGNOFF FAIL with 24 checks
passed. Slack and electrical failed only because nothing failed any more
under the pending rows for setup and for macro pin slew, and record on run
23's figures. Routing and sdc were open on their ``tool:`` rows, and the pad
load on its row. With the two rows removed, a second run of the figure
checks with ``--record`` on the same build wrote ``runs/signoff.csv``
(SIGNOFF PARTIAL, 11 passed, open only on the listed rows of routing,
electrical and sdc).

.. code-block:: text

   setup/func/slow_1p08V_125C        0.14639 ns, u_core.u_req_fifo.rd_popped$_DFF_P_/Q to
                                     u_core.u_req_fifo.rd_bin[2]$_SDFFE_PP0P_/D
   hold/func/fast_1p32V_m40C         0.073775 ns, u_core.u_data_banks.fill_data[60]$_DFF_P_/Q to
                                     u_core.u_data_banks.g_macro[2].u_sram.u_macro/A_DIN[60]
   output_hold/func/fast_1p32V_m40C  0.044418 ns, u_core.u_bus_if.pad_ad_oe[22]$_DFF_PN0_/Q to bus_ad[22]

The table below sets run 29 against run 23.

=======================================  ===========================  ===========================
Item                                     Run 23                       Run 29
=======================================  ===========================  ===========================
Setup, func and bist (ns)                -0.141 slow, +2.626 typ,     +0.146 slow, +2.683 typ,
                                         +3.235 fast                  +3.266 fast
Hold, func (ns)                          +0.072 slow, +0.057 fast     +0.148 slow, +0.074 fast
Hold, shift (ns)                         +0.083 slow, +0.063 fast     +0.315 slow, +0.090 fast
Recovery, removal (ns)                   +2.712 slow, +0.386 fast     +2.498 slow, +0.414 fast
Bus output hold, fast (ns)               +0.066                       +0.044
Clock pin slew, typical (ps)             124.7                        143.0
Macro input pins over 0.595 ns           1                            0
Core skew, slow / typ / fast (ns)        0.635 / 0.519 / 0.474        0.490 / 0.344 / 0.262
Core insertion, slow (ns)                3.902                        3.152
Cell area (um2), utilization             868,464, 54.8 %              808,602, 53.3 %
Power, workload (mW)                     152.4                        148.2
IR drop, workload, VDD / VSS             0.212 / 0.186 %              0.181 / 0.160 %
DRC, LVS                                 0 markers, clean             0 markers, clean (199,919
                                                                      instances)
Equivalence, crossings, gate simulation  pass                         pass (7,187 registers, 17 of
                                                                      17, 24 of 24)
Coverage, mutants                        97.8 / 97.5 %, 29/30, 18/20  97.8 / 97.5 %, 29/30, 18/20
=======================================  ===========================  ===========================

The release bars were then read once on the same build, with the present
pending list and ``runs/signoff.csv``. The verdict as printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-workload (not signed off): 26 passed; failed: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

Routing, electrical and sdc fail only on their listed rows (the top layer,
the pad load and the driver of the bidirectional pins), which a release run
does not accept as open. Slack passed every item and record 23 of 23.

4. Own checks of run 29
=======================

The project's own checks ran on the final layout of run 29 after the
sign-off command, and all eleven passed.

========================  ======================================================
Check                     Result
========================  ======================================================
``check-layout``          pass: utilization 53.3 % (cells 808,602 um2, macros
                          1,398,773 um2, core 4,139,372 um2); pads, macros,
                          keep-outs, scan, layers and TM2.bR met
``test-check-layout``     pass, every bad case fails
``clock-tree``            pass: core skew 0.490 / 0.344 / 0.262 ns and insertion
                          3.152 / 2.013 / 1.376 ns at slow / typ / fast, in
                          every mode
``test-clock-tree``       pass: the good layout passes, 11 of 11 cases
``clock-cell-drop``       pass: 6.22 mV (0.518 %) in the BIST run and 4.04 mV
                          (0.337 %) in the workload run against 14.4 mV (1.2 %),
                          at clkbuf_4_11__f_clock_region_lower_net
``test-clock-cell-drop``  pass, 8 of 8
``ir-maps``               pass: maps of both runs and both rails (runs/ir_*.png)
``scan-shift``            pass: 8 chains, 7,187 flops
``test-scan-shift``       pass, 12 of 12 cases fail as they must
``reset-x``               pass: 516 checks with ``spi_sck`` running and held low
``test-reset-x``          pass, 6 of 6 cases fail as they must
========================  ======================================================

``make views`` built every hand-off view from run 29's final database and
sign-off parasitics and read each back (VIEWS PASS; the timing models lack
arcs on the 40 bidirectional pins, as before). The pad list and the IR
report were generated again from run 29. The BIST run drew 147.0 mW with a
drop of 0.275 % on VDD and 0.250 % on VSS, and the workload run 148.2 mW
with 0.181 % and 0.160 %.

5. What failed or went unchecked
================================

Open after run 29, each in the pending list with its figure: the pad load,
and the two ``tool:`` rows (top layer and the driver of the bidirectional
pins, both read again with signoff 1.6d). Runs 26 to 28 failed as section 2
gives, and their fixes are in the flow. Run 29's stages up to the ECO were
made in run 26 and copied, with their stamps, into the later clones; a
clean checkout of commit 2c85c93 would run them again from the same files.
The fix stage's second route still moves clock arrivals on the leaves that
it delays: its own view read a spread of 0.470 ns, and the sign-off
parasitics 0.490 ns. Bus output hold at fast keeps 0.044 ns.

The kit's extra DRC rules were run once on run 29's GDS outside ``make
signoff`` (``run_drc.py`` in four parts, density left to the sign-off run).
37 of their 38 tables finished and found two classes, both known from run
17's GDS: 8,716 ``metal1_pin_Offgrid`` markers on pin shapes and 1,126
``Pad.fR`` markers where a bond pad meets its I/O cell, inside the kit's
cells. The table ``sg13g2_maximal`` was still running when this record was
written; it was run again and finished later on the same GDS, with its
result in signoff_30.rst. The off-grid pin shapes are open.
