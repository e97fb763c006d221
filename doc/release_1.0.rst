..
   ---------------------------------------------------------------------------
   release_1.0.rst
   Release note of Zlin-L2VC 1.0
   ---------------------------------------------------------------------------

=======================
Zlin-L2VC release 1.0
=======================

1. What is released
===================

Release 1.0 of Zlin-L2VC is the design, constraints, flow and scripts of
commit 733906a. The commits after it change only the README, the documents
and the run records. The layout of the release is that of run 31, ``make
signoff THREADS=8`` from a clean checkout of that commit with an empty build
folder (run record "Runs 30 and 31, clean-checkout sign-off runs and
release 1.0").

The RTL is that of commit 3094f93 with the read word registers of the
crossing FIFOs (commits 6161ed4, 277c190 and f857fa9). Run 30, the same
command on commit 6e5f602, gave a byte-identical final DEF and GDS; commit
733906a changed only how ``make signoff`` reads the command's verdict and
the run named in the pending list.

2. Sign-off
===========

The sign-off command on run 31's GDS printed:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-workload (not signed off): 26 passed; open: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

Routing, electrical and sdc are open only on the rows of the pending list
that section 5 names. The BIST workload's power and ir run passed both of
its items, and the eleven own checks passed. ``signoff lock`` in the
project's folder printed ``LOCK PASS``.

The release bars were read once on run 31's build with ``signoff run
signoff/zlin_l2vc.toml -D pnr=build/pnr --release``. The verdict as printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-workload (not signed off): 26 passed; failed: routing, electrical, sdc;
   not applicable: lock, frozen, rebuilt, levels, faults

The release bars accept nothing open, so the three listed rows fail them.
Release 1.0 is therefore not signed off by the command: it is released with
the open items of section 5, each with its figure and cause.

3. Results
==========

Every figure below is from run 31 (commit 733906a); run 30 gave the same.

====================================  ==========================  ==========================================
Item                                  Limit                       Result
====================================  ==========================  ==========================================
Core setup, func and bist             >= 0                        +0.146 ns slow, +2.683 typ, +3.266 fast
Hold, every mode and corner           >= 0                        +0.148 slow, +0.118 typ, +0.044 fast
                                                                  (bus output)
Recovery and removal                  >= 0                        +2.498 ns slow, +0.414 ns fast
Core clock skew / insertion, slow     0.6 / 3.5 ns                0.490 / 3.152 ns
Clock pin slew, typical               150 ps                      143.0 ps
Static drop, power virus              1.6 % at measured power     0.275 % VDD, 0.250 % VSS (BIST, 147.0 mW)
Drop at clock cells                   1.2 % at measured power     0.518 % (BIST)
Utilization                           52 %, 2-point band          53.3 %
DRC, LVS                              0, clean                    0 markers, clean (199,919 instances)
Bench runs, RTL / synthesized /       pass                        12 of 12 on each, BIST on all 12 macros
final netlist                                                     and 5 planted faults among them
Coverage, mutants                     90 %; 26/30, 14/20          97.8 / 97.5 %; 29/30, 18/20
Cell count                            about 30,000                30,192 at synthesis
Die                                   frozen outline              5,208 x 1,646 um
====================================  ==========================  ==========================================

4. Hand-off
===========

``make views`` built every view from run 31's final database and the
sign-off parasitics into ``build/views/`` and read each back with its tool
(VIEWS PASS): the GDS with seal ring and fill, the LEF abstract with its
bond-pad pins, the Liberty timing model per corner, the netlist with and
without supply pins, the SPEF per corner and the SDC of each mode. The
views are built, not committed. The pad list (Zlin-L2VC pad list), the IR
report (Zlin-L2VC static IR drop report) and the integration notes
(Zlin-L2VC integration notes) are generated from, or name, run 31.

5. Open items
=============

- **Pad load** (pending row): the 40 bidirectional bus pads carry 10.39 pF,
  the board's 10 pF plus the pad pin's own 0.388 pF, against the 10 pF end
  of their delay tables; ``spi_miso`` carries 10.25 pF on a tri-state pad
  for which the kit has no longer tables.
- **Top layer** (pending row, ``tool:``): the check counts the 58 signal
  ports on the kit's TopMetal2 bond pads as routing above Metal5; the own
  layout check's layer rule shows no signal wire above Metal5.
- **Driver of the bidirectional bus pins** (pending row, ``tool:``): the
  check asks for ``set_driving_cell`` where the constraints give the pad's
  edge by ``set_input_transition`` (interface specification, section 8.2).
- **The kit's extra DRC rules**, run outside ``make signoff``: 8,716
  off-grid Metal1 pin markers, all on pin shapes of the kit's SRAM macros
  and clamp cells, and 1,126 ``Pad.fR`` markers inside the kit's pad cells.
  The table of the rules beyond these (``sg13g2_maximal``) finished with
  580 markers on two recommended rules in the bond pad cells of the
  installed flow's platform: 576 ``Pad.kR`` (TopVia2 under the pad) and 4
  ``Pad.d1R`` (bond pad to Activ).
- The Liberty timing models have no arcs on the 40 bidirectional bus pins;
  their board timing is given by the integration notes, section 5.
- Not analysed: dynamic drop, electromigration and the I/O supply's own
  drop (IR report); an error inside a data macro is not detected (no parity
  in the macros); one mutant over all modules and two in control logic
  survive, each with its reason in the verification plan, section 6.

6. Rebuilding
=============

From a clean checkout of commit 733906a, with the tools that the README
lists: ``make signoff THREADS=8`` (about three hours), then ``make views``,
``make pad-list RUN=31`` and ``make ir-report IR_RUN=31``.
