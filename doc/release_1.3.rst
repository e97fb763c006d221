..
   ---------------------------------------------------------------------------
   release_1.3.rst
   Release note of Zlin-L2VC 1.3
   ---------------------------------------------------------------------------

=======================
Zlin-L2VC release 1.3
=======================

1. What is released
===================

Release 1.3 of Zlin-L2VC adds a polarity select for ``irq``, for boards
that take it into an active-low interrupt input. ``CTRL[8]`` (R/W, reset 0
by ``rst_core_n``) drives ``irq`` high while an enabled event is pending at
0, as in 1.2, and low in that case and high otherwise at 1. ``REVISION``
reads 0x00000103. Pins, pad list, clocks, modes, BIST, the castout rate and
the other bits of ``CTRL`` are those of 1.2 (Zlin-L2VC interface
specification, section 4.2). The pin is low during a core reset and after
it until ``CTRL`` is written, so an active-low board must ignore it over
that time, and software must write 0 to the unused bits of ``CTRL``
(Zlin-L2VC integration notes, section 6.3).

The change is made in the metal and via masks alone, on the 1.2 routed
database: eleven spare gates and one spare flop of clusters 15, 17 and 57
take the new logic (Zlin-L2VC chip specification, section 15.6), and no
cell is added, removed, moved or resized. Only the 30 changed nets were
routed again, with every other net held in place, and the used flop is
stitched into scan chain 2, which grows to 1,113 flops. The fix is
``eco/irq/``, and its record is "Release 1.3, the interrupt polarity fix on
the 1.2 spares".

The release is commit fbf4411. Its layout was made by trial I3 of
the fix (``make eco-irq`` on a copy of run 38's build folder), three times
to the same DEF and GDS (MD5 ``d70b0ad400546d03c5bbc3dadccbb3ec``), and run
39 is its sign-off run (``--record``, on that build). Run 40, ``make
signoff RELEASES=1.3 THREADS=8`` of commit fbf4411 in a fresh clone with a
copy of run 38's build folder, built the patched copy, its synthesis and
the fix again from the 1.2 database, gave the same GDS, and judged 1.3 with
its own checks, with no step by hand. Run 41, ``make signoff THREADS=8``
of commit 7068ed3 in a fresh clone with an empty build folder, built and
judged 1.0, 1.1, 1.2 and 1.3 in that order with no step by hand, and gave
the GDS of each release byte for byte: 1.0 ``caf7b9b4...``, 1.1
``2fae8da9...``, 1.2 ``365782b3...`` and 1.3 ``d70b0ad4...``
(``make released-gds``; record "Run 41, releases 1.0, 1.1, 1.2 and 1.3 from
one clean checkout"). Commits after fbf4411 change only documents, run
records, the views check (section 4) and the released GDS check, none of
which ``make signoff`` reads.

2. Masks
========

The layer by layer XOR of the 1.2 and 1.3 GDS (``make eco-irq-mask-list``)
gives the masks that change, listed below. Every layer below Metal1, fill
included, and TopVia1 to TopMetal2 are those of 1.2.

========  ==========================  ==========================
Layer     Drawn shapes                Fill
========  ==========================  ==========================
Metal1    changed                     changed
Via1      changed                     none
Metal2    changed                     changed
Via2      changed                     none
Metal3    changed                     changed
Via3      changed                     none
Metal4    changed                     changed
Via4      changed                     none
Metal5    changed                     changed
========  ==========================  ==========================

3. Sign-off
===========

The sign-off command on the 1.3 GDS in run 39 (``--record``, which wrote
the 1.3 rows of ``runs/signoff.csv``) printed:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-irq-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: rebuilt, levels, faults, record

In runs 40 and 41 it printed:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-irq-workload (not signed off): 28 passed; open: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

Before it, run 41 printed for 1.0, 1.1 and 1.2 the verdicts that run 38
had printed (SIGNOFF OPEN, open only on their pending rows). ``signoff run
signoff/zlin_l2vc-irq.toml --release`` on run 39's build (``-j 4``)
printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-irq-workload (not signed off): 29 passed; failed: routing, electrical;
   not applicable: rebuilt, levels, faults

On run 41's build, ``--release`` (``-j 8``) printed:

.. code-block:: text

   SIGNOFF FAIL zlin_l2vc-irq-workload (not signed off): 28 passed; failed: routing, electrical;
   not applicable: lock, rebuilt, levels, faults

which differs from run 39's only in the lock check, not applicable in a
clone of the repository.

The BIST workload's power and drop passed in runs 39 and 41 ("SIGNOFF PARTIAL
zlin_l2vc-irq-bist (not signed off): 2 passed"). Routing and electrical
fail only on the top-layer and pad-load rows, which the release bars do not
accept as open, as for 1.0 to 1.2. Frozen, goals, record, equivalence
against the 1.3 synthesis, crossings and every other check passed. Release
1.3 is therefore not signed off by the command.

4. Results
==========

Every figure below is from run 39, and run 41 gave the same on the same
GDS. The own checks are from the targets run on run 39's build and in runs
40 and 41 (44 of 44 in run 41, over the four releases).

====================================  ==========================  ==========================================
Item                                  Limit                       Release 1.3
====================================  ==========================  ==========================================
Castout rate                          9 bus cycles, 0 retries     9.000, 0 retries
Bench, gate simulations               all pass                    12 of 12 on RTL (1.3 bench), 24 of 24 on
                                                                  the netlists
Coverage, mutants                     90 %, 26/30 and 14/20       97.8 % / 97.5 %, 29/30 and 18/20
Equivalence                           proved                      proved against the 1.3 synthesis
                                                                  (7,188 registers)
Setup (func, bist)                    >= 0                        +0.082 ns slow, +2.682 typ, +3.265 fast
Hold                                  >= 0                        +0.148 slow, +0.120 typ, +0.074 fast;
                                                                  bus output +0.044 ns
Clock pin slew at typical             150 ps                      143.0 ps
Core clock skew and insertion         0.6 ns, 3.5 ns              0.490 ns, 3.152 ns slow (4,473 sinks)
Utilization                           52 % (2-point band)         53.75 %, no cell added
Static drop, workload                 1.6 % at measured power     0.182 % (144.5 mW)
Static drop, BIST                     1.6 % at measured power     0.275 % (144.2 mW)
Drop at clock cells                   1.2 %                       0.518 % (BIST), 0.338 % (workload)
DRC, LVS                              0, clean                    0, clean
Frozen check                          pass                        8 of 8 items (clock tree with the used
                                                                  flop excepted)
ECO goals                             record, section 4           0 added, removed, moved or resized,
                                                                  30 nets rerouted (goal 30)
Masks changed                         metal and vias only         Metal1 to Metal5, Via1 to Via4
Spare reach                           200 um                      188.9 um (farthest register), used
                                                                  spares counted out
====================================  ==========================  ==========================================

The own checks on the 1.3 layout are listed below.

===========================  ======================================================  ===========
Check                        Result on the 1.3 layout                                Status
===========================  ======================================================  ===========
``eco-irq-check-layout``     53.8 % utilization, 7,187 scan flops and one used       pass
                             spare flop in the chains, 62 spare flops, layers
``eco-irq-distance``         Farthest register 188.9 um, 11 used spares counted      pass
                             out (5 cases pass)
``clock-tree``               Skew 0.490 / 0.344 / 0.262 ns, insertion 3.152 /        pass
                             2.013 / 1.376 ns, every mode
``clock-cell-drop``          0.518 % (BIST), 0.338 % (workload) against 1.2 %        pass
``bus-transition``           Every bus pin edge in every mode and corner             pass
``scan-shift``               8 chains with the 1.3 table (chain 2 at 1,113), 62      pass
                             spare flops outside
``eco-irq-stale-chains``     The 1.2 table fails in chain 2 alone                    pass
``reset-x``                  No control output unknown after reset                   pass
``eco-irq-mask-list``        0 of 20 front-end layers changed (13 cases pass)        pass
``strict-antenna``           One net, ``net23478`` (200.29), as on 1.0 to 1.2        open, as
                                                                                     before
``views``                    Every view read back, SPEF from run 39, once the check  pass after
                             accepted the two tie nets left with no load             the fix
===========================  ======================================================  ===========

5. Open items
=============

* Pad load: 10.39 pF on the 40 bidirectional pads and 10.25 pF on
  ``spi_miso`` against their tables' 10 pF (pending row, as in 1.0 to 1.2).
* Top layer (``tool:``): the 58 signal ports on the bond pads in TopMetal2
  are counted as routing above Metal5, as in 1.0 to 1.2. Tried again in
  runs 39 and 41 with signoff 1.6d, same reading.
* The kit's antenna deck with only real diodes as protection marks
  ``net23478`` (ratio 200.29 against 200), as on 1.0 to 1.2, inside the 220
  that the sign-off command's help on closing lets stand.
* The kit's table ``sg13g2_maximal`` ran whole on the 1.3 GDS beside run
  41 (13,966 s) and gives the 580 bond pad markers of 1.0 to 1.2, rule by
  rule and cell by cell (``runs/maximal_1_3_excerpt.txt``). The kit's 37
  other tables (``run_drc.py``) have no finished run on the 1.3 GDS.
* At the fall of ``rst_core_n`` with ``CTRL[8]`` at 1 and an enabled event,
  the pin may pulse high for less than 0.25 ns (review DR-82). The bench has
  no delays and does not show it.
* Dynamic drop, electromigration and the I/O supply's own drop are not
  analysed. The data macros hold no parity. Mutant survivors 1 of 30 and 2
  of 20, those of 1.0.
