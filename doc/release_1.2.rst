..
   ---------------------------------------------------------------------------
   release_1.2.rst
   Release note of Zlin-L2VC 1.2
   ---------------------------------------------------------------------------

=======================
Zlin-L2VC release 1.2
=======================

1. What is released
===================

Release 1.2 of Zlin-L2VC is release 1.1 with 63 clusters of spare cells in
its layout, so that a later fix can be made in the metal and via masks
alone (Zlin-L2VC chip specification, section 15). Each cluster holds two
inverters, two NAND2, two NOR2, one AOI21, one OAI21, one MUX2, one XOR2, one
scan flop with reset, four tie-low cells and one tie-high cell, and every
register of the core lies within 200 um of every cell of a cluster. The
spares have every input tied and every output open, are dont-touch, and are
in no scan chain. Function, pins, pad list, clocks, modes, scan chains,
BIST, ``REVISION`` (0x00000101) and the castout rate are those of 1.1. No
RTL changed.

RELEASE_BODY
