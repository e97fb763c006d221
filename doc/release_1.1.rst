..
   ---------------------------------------------------------------------------
   release_1.1.rst
   Release note of Zlin-L2VC 1.1
   ---------------------------------------------------------------------------

=======================
Zlin-L2VC release 1.1
=======================

1. What is released
===================

Release 1.1 of Zlin-L2VC is release 1.0 with two register changes, made as
an ECO on the 1.0 layout. Both counters of ``COUNT`` hold at 0xFFFF and an
accepted write clears them, and ``REVISION`` at 0x07 reads 0x00000101
(Zlin-L2VC interface specification, section 4). Pins, pad list, clocks,
modes, scan chains, BIST and the castout rate are those of 1.0. No register
was added.

The release is commit COMMIT33. Its layout is that of run 33, ``make
signoff THREADS=8`` of that commit on the build folder of run 32, a clean
checkout of commit 6cb580b whose 1.0 layout is byte for byte that of run
31 (GDS MD5 ``caf7b9b460ef1f4bafa99529915d6b9d``). Every 1.0 stage of
run 33 was up to date by its content stamp except the GDS step, whose
script changed and wrote the same GDS again. The ECO and its record are
described in the run record "Release 1.1, the counter ECO on the 1.0 routed
database".

The RTL and testbench changes are the patches ``eco/count/rtl.patch`` and
``eco/count/tb.patch``, applied to a copy. ``rtl/`` and ``tb/`` are those of
release 1.0, so ``make signoff`` still builds and signs off 1.0 first.

2. Sign-off
===========

SIGNOFF33

3. Results
==========

RESULTS33

4. Changes against 1.0 besides the registers
============================================

* The 1.1 constraints (``eco/count/constraints``) bound both edges of each
  bus pin limit by one value, 2.508 ns for setup and 1.183 ns for hold
  (interface specification section 8.2). With the four 1.0 edges, the
  constraints that the sign-off session writes back hold no pin edge
  (``runs/sdc_driver_probe.rst``), and the sdc check's driver item fails.
* The Liberty models of the hand-off views have arcs on the 40
  bidirectional bus pins (``runs/liberty_bidirectional.rst``).
* The own check ``make bus-transition`` reads the edge that the timer
  applies at each bidirectional pin, in every mode and corner.

5. Open items
=============

OPEN33
