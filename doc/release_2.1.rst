..
   ---------------------------------------------------------------------------
   release_2.1.rst
   Release note of Zlin-L2VC 2.1
   ---------------------------------------------------------------------------

=======================
Zlin-L2VC release 2.1
=======================

1. What is released
===================

Release 2.1 of Zlin-L2VC is a new layout of every mask from the 2.0 RTL
with two changes at the resets. Each domain registers its partner's reset
status once before any logic uses it, and in functional use chip select
alone clears the SPI frame registers (Zlin-L2VC chip specification,
sections 6.1 and 6.3). Pins, pad list, outline, clocks, modes, BIST,
castout rate and register map are those of 2.0, so ``REVISION`` stays
0x00000103 and ``ID`` is unchanged (Zlin-L2VC interface specification,
section 4). A board made for 2.0 takes 2.1 unchanged.

The release is built by commit 46c9afb (``make signoff`` from a clean
checkout with an empty build folder). Run 49 built the layout with the
same flow files (commit e9b7c16) and is its sign-off run with
``--record``; run 50, ``make signoff THREADS=8`` of 46c9afb in a fresh
clone, built it again and judged it with every own check, with no step by
hand (record "Release 2.1, the core clock's insertion delay and the final
sign-off", section 5). GDS MD5 ``b7c941b141eea7b576276232a603b5ba``.
Commits after 46c9afb change documents and run records alone, none of
which ``make signoff`` reads.

2. What changed
===============

==========================================  ==============================================
Item                                        Change
==========================================  ==============================================
Partner reset status                        ``bus_up`` in the core and ``core_up`` in the
                                            bus domain register the partner synchronizer's
                                            output once; the core control, flush, register
                                            file, bus interface and both FIFO sides take
                                            the register (chip specification 6.1)
SPI frame registers                         Chip select alone clears count, command, shift,
                                            refused and answered in functional use; the
                                            request fields load at every request edge and
                                            only the request toggle takes the accept term
                                            (chip specification 6.3)
Partner reset check                         ``make partner-reset`` and its 7 cases, in CI
                                            and ``make signoff`` (verification plan,
                                            section 13)
Core clock tree                             Each core clock region is halved at the trunk,
                                            with one tree from a root at the middle of each
                                            half's sinks (chip specification 11.1)
Fix step                                    Far slow clock sinks move behind a
                                            ``sg13g2_buf_8`` per group; signal input pins
                                            over 2.0 ns at slow behind a mid-way
                                            ``sg13g2_buf_8``
Masks                                       Every mask is new: the layout is built again
                                            from synthesis
==========================================  ==============================================

The layout of commit 9b096f8 (GDS ``6fab8026...``) is not a release
(record "Release 2.1, the core clock's insertion delay and the final
sign-off", section 1).

3. Figures
==========

The figures of run 49's layout against 2.0 are given below (the same GDS
as run 50; record "Release 2.1, the core clock's insertion delay and the
final sign-off", section 4).

=========================================  ================  ================
Figure                                     2.0 (run 43)      2.1 (run 49)
=========================================  ================  ================
Clock power, workload (mW)                 10.59             10.007
Clock power, BIST (mW)                     11.69             11.107
Core power, workload (mW)                  23.81             23.26
Core power, BIST (mW)                      51.57             50.99
Core clock skew, slow (ns)                 0.463             0.500
Core clock insertion, slow (ns)            3.135             3.124
Clock pin slew, typical (ps)               119.6             144.99
Setup, func and bist, slow (ns)            +0.067            +0.133
Hold, fast (ns)                            +0.053            +0.025
Static drop, workload (%)                  0.147             0.117
Static drop, BIST (%)                      0.241             0.213
Worst clock cell drop, BIST (mV)           5.61              5.04
=========================================  ================  ================

Each partner status register's paths have 0.976 ns (``bus_up``) and
14.198 ns (``core_up``) of setup slack at slow, the time in which a
metastable capture must resolve (chip specification 6.1).

4. Sign-off
===========

Run 50 (``make signoff THREADS=8`` of commit 46c9afb, fresh clone, empty
build folder, 2 hours 18 minutes, no step by hand) printed:

.. code-block:: text

   SIGNOFF OPEN zlin_l2vc-workload (not signed off): 27 passed; open: routing, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL zlin_l2vc-bist (not signed off): 5 passed; not run: lock, design, ...
   own checks: 22 passed, 0 open, 0 failed

Release 2.1 is not signed off by the sign-off command: only SIGNOFF PASS
is. Electrical fails only on the pad load rows and routing only on the
top layer row, the two items of section 5. Every other group passes,
among them slack, clocks, power, IR drop, DRC (0 markers), LVS, antenna,
equivalence, gate simulation (24 of 24) and the record (24 of 24 against
run 49's figures).

On the same GDS, outside ``make signoff``:

=====================================  =========================================
Item                                   Result
=====================================  =========================================
``make partner-reset-paths``           ``bus_up`` 0.976 ns, ``core_up``
                                       14.198 ns of setup slack at slow
``make views``                         VIEWS PASS
Strict antenna deck                    0 markers
Kit's 37 other DRC tables              9,842 markers inside the SRAM and
                                       clamp cells and the pad ring, by rule
                                       and cell those of 2.0
``sg13g2_maximal``                     580 markers inside the bond pad cells
                                       (576 ``Pad.kR``, 4 ``Pad.d1R``), as on
                                       1.0 to 1.3
=====================================  =========================================

The record "Release 2.1, the core clock's insertion delay and the final
sign-off" (section 5) gives the own checks and these items in full.

5. Open items
=============

* Pad load (every release, in the pending list): 10.39 pF on the 40
  bidirectional pads and 10.25 pF on ``spi_miso`` against the 10 pF end
  of their delay tables.
* Top layer (``tool:``, every release, in the pending list): the sign-off
  command counts the 58 signal ports on the bond pads in TopMetal2 as
  routing above Metal5; the layer rule of ``make check-layout`` stands
  in. Read again with signoff 1.6d in runs 49 and 50, same reading.
* Met with less margin than in 2.0: clock pin slew 144.99 ps at typical
  against 150 ps, hold +0.025 ns at fast.
* Mutant survivors 2 of 30 and 3 of 20, among them the ``bus_up`` reset
  survivor.
* Not analysed: dynamic drop, electromigration, the I/O supply's own
  drop. No parity inside the data macros. The bench items that the locked
  bench leaves open (verification plan, section 12).

6. Earlier releases
===================

Release 2.0 is rebuilt by ``make signoff`` at commit 2b75d76 (GDS MD5
``f977d5b9da08972ac9638b4204999e8c``, doc/release_2.0.rst). Releases 1.0
to 1.3 are rebuilt from commit 7068ed3 in a clean checkout with an empty
build folder by ``make signoff`` (run 41), and ``make released-gds
RELEASED_BUILD=build`` there compares each GDS with its released MD5 in
``signoff/released_gds.md5``.
