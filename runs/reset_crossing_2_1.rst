..
   ---------------------------------------------------------------------------
   reset_crossing_2_1.rst
   Release 2.1, partner reset status registered in each domain
   ---------------------------------------------------------------------------

====================================================
Release 2.1, the partner reset status and its layout
====================================================

Release 2.1 changes the 2.0 RTL in two places where a reset of one domain
reached synchronous logic as it fell, and lays the chip out again with the
2.0 flow and two rules added to its fix step. This record covers the cause,
the change, the check that stands for it, the review, and runs 45 to 48.

1. Cause
========

The core and bus domains see each other's reset through a ``zl_reset_sync``
(``u_rst_bus_c`` in the core, ``u_rst_core_b`` in the bus domain), whose
output falls at once, at any point of the receiving clock's cycle. On 2.0
that output steered synchronous logic directly. In the core domain it
decided the next state of the core control (READY to OFF changes two bits
of the binary code, and two flops of the one-hot code that synthesis
chose), the flush, the register file's ``STATUS`` and parity event terms,
and the clears and flags of both FIFO sides. In the bus domain it decided
the result FIFO's ``rd_empty``, whose pop feeds the response flops, the
offer stage, the slot table and the buffer valid bits in one cycle. Two of
those flops can take the fall on either side of one edge. The core control
can then land in SETTLE or SWEEP, or in no state of the one-hot code, after
a bus reset, and a bus-side pop can be taken by the response flops and not
by the offer stage after a core reset. Zero-delay simulation never shows
this, and the bench passed on 2.0.

The partner reset check written for the change (section 3) gives the size
of it on the 2.0 RTL:

.. code-block:: text

   FAIL bus reset in the core domain: u_core.u_rst_bus_c.rst_n: 637 register pins outside the rule
   FAIL core reset in the bus domain: u_core.u_rst_core_b.rst_n: 592 register pins outside the rule
   FAIL core reset in the SPI domain: 3 register pins outside the rule
   FAIL reset pad u_core.rst_spi_n: 5 register pins outside the rule

2. Change
=========

``zl_core`` registers each partner status once in the receiving clock
(``bus_up`` in the core, ``core_up`` in the bus domain), and every user
takes that one register. The bus interface's own ``core_up`` register
moved up into ``zl_core``, so that the bus interface and both FIFO sides in
the bus domain share it. A domain now sees its partner's reset at its next
edge, all its flops at the same edge (chip specification, section 6.1).

The review of the change (section 4) found the same hazard in the SPI
domain, from ``rst_spi_n`` alone: it cleared the count, command and shift
registers within the cycle in which the request registers, which only a
core reset clears, took their data at edge 8 or 40. A unit simulation with
the split forced turned a read of ``REVISION`` into a write of ``CTRL``. In
functional use chip select alone now clears those frame registers (test
mode still clears them from ``rst_spi_n``), the request fields load at every
request edge, refused or not, and only ``req_tgl`` takes the accept term.
Frame edges and the request edges are unchanged, so the locked bench's SPI
cases at edges 37 to 43 keep their outcomes.

The bench (lock, design, bench) passed 17 of 17 on each RTL step, with the
castout at 9 bus cycles and 0 retries, and ``make reset-x-synth`` passed.

3. Check
========

``make partner-reset`` builds a flat generic netlist of ``rtl/`` (Yosys,
``proc``, ``flatten``, ``memory_map``, no optimization) and follows every
reset source with ``test_mode`` at 0 to the register pins that it reaches.
In the core and bus domains the partner status may reach only the data pin
of its one register. In the SPI domain the core reset status may reach only
``refused``, ``stale``, ``spi_miso`` and ``req_tgl`` (data) and the request
registers (reset). The pads may reach only reset pins of their
synchronizers, and for ``rst_spi_n`` of ``spi_miso``, ``stale`` and the
acknowledge synchronizer, whose changes may reach only frame registers.
Each domain's own reset may reach registers of its own clock only. On 2.1:

.. code-block:: text

   PASS bus reset in the core domain: u_core.u_rst_bus_c.rst_n reaches only u_core.bus_up (data pin, u_core.core_clk)
   PASS core reset in the bus domain: u_core.u_rst_core_b.rst_n reaches only u_core.core_up (data pin, u_core.bus_clk)
   PASS core reset in the SPI domain: 8 pins, all among the listed frame and request registers
   PASS reset pad u_core.rst_core_n: 8 reset pins of its synchronizers and listed SPI registers only
   PASS reset pad u_core.rst_bus_n: 4 reset pins of its synchronizers and listed SPI registers only
   PASS reset pad u_core.rst_spi_n: 6 reset pins of its synchronizers and listed SPI registers only
   PASS core reset in the core domain: u_core.u_rst_core.rst_n reaches 653 register pins, all of u_core.core_clk
   PASS bus reset in the bus domain: u_core.u_rst_bus.rst_n reaches 664 register pins, all of u_core.bus_clk
   partner_reset: 0 failed

``make test-partner-reset`` catches 7 of 7 cases: the 2.0 RTL (bus, core
and SPI rules, made by taking this change back out of a copy), the 2.0
``zl_spi`` alone, a second register of the raw status, a new SPI use of the
status, the raw ``rst_bus_n`` pad in the core control, and the bus domain's
own reset in the core control. Both run in CI and in ``make signoff``.

4. Review
=========

The change was reviewed after its first RTL commit by a reader who had no
part in it, with eleven cases (design review DR-123 to DR-133). Three were
faults: the SPI request split of section 2 (medium), the resolution time of
a metastable capture of the two registers (low, answered by the slack in
section 6), and the check's sources (low, the pad and own-reset rules of
section 3 and two cases). The review's unit simulations (the core control
in each of its 11 states at three offsets, a phase sweep of both FIFOs with
a late capture, 300 resets of 200 ns per seed over six seeds, and the SPI
split) ran in a scratch folder and are not part of the repository. The
phase sweep showed that a push split by the writer's own reset is read
only if the reader's status path is about one reader period slower than
the writer's reset path. Chip specification section 6.1 states that
condition.

5. Layout runs
==============

Run 45 was ``make signoff THREADS=8`` of the first RTL step (commit
943625d) in a fresh clone. It was stopped in detailed routing once the
review had found the SPI case, and gave no result.

Run 46 was ``make signoff THREADS=8`` of commit d8e2ed7 (both RTL steps) in
a fresh clone, 2 hours 11 minutes. Its layout reached GDS with setup
+0.058 ns at slow and hold +0.053 ns at fast on the flow's report. The
sign-off command printed "SIGNOFF FAIL zlin_l2vc-workload (not signed off):
25 passed; failed: clocks, electrical, record; open: routing". Three causes:

* Clock slew: six SPI clock pins at 255.95 ps at typical against 150 ps.
  The SPI tree buffer ``clkbuf_4_3__f_spi_sck_in`` stood 320 um above its
  seven sinks, which lay in two groups 500 um apart. The fix step had sized
  it from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, which cannot help an edge
  that the wire sets (0.31 ns at slow after sizing).
* Signal slew: a BIST address net ran 1.8 mm from the ECO's buffer beside
  its driver to four fanout buffers, 2.71 ns at slow against 2.51 ns.
* Record: the excepted endpoints fell from 10,540 to 7,754, since the
  reset pads' clear arcs no longer reach the logic behind the partner
  status. The figure moved with the change, so it was recorded anew.

The fix step now moves slow clock sinks over 200 um from a buffer driver
behind a ``sg13g2_buf_8`` for each group within 100 um, and signal input
pins over 2.0 ns at slow behind a ``sg13g2_buf_8`` half way from their
driver (commits 65c6b65 and 9b096f8). Run 47 took run 46's stage outputs up
to the ECO step, whose inputs are unchanged, ran the new fix step and the
GDS (MD5 ``6fab80269b3f34689fe172bd39473cbe``) and the sign-off command with
``--record`` on both workloads, which wrote runs/signoff.csv. It printed
"SIGNOFF OPEN zlin_l2vc-workload (not signed off): 26 passed; open:
routing, electrical", with clocks 27 of 27 and slack 60 of 60.

Run 48 is ``make signoff THREADS=8`` of commit 9b096f8 in a fresh clone
(2 hours 4 minutes, no step by hand). It built the same GDS byte for byte.
The command printed "SIGNOFF FAIL zlin_l2vc-workload (not signed off): 26
passed; failed: record; open: routing, electrical", failing only on the
record, which its checkout still held at 2.0's figures; run 47's record,
now committed, holds this layout's. Own checks: 20 passed, 3 failed (the
clock-tree check, its cases, whose good database is this layout, and the
verdict line).

6. Figures
==========

=========================================  ================  ================
Figure                                     2.0 (run 43)      2.1 (run 48)
=========================================  ================  ================
Setup, func and bist, slow (ns)            +0.067            +0.101
Hold, fast (ns)                            +0.053            +0.060
Core clock insertion, slow (ns)            3.135             3.567 (over 3.5)
Clock power, workload / BIST (mW)          10.59 / 11.69     10.76 / 11.84
Core power, workload (mW)                  23.81             24.01
Chip power, workload (mW)                  --                137.41
=========================================  ================  ================

7. Open and unchecked
=====================

* Core clock insertion 3.567 ns at slow against 3.5 ns (own clock-tree
  check), listed in ``tb/pending``. The tree step of this placement reaches
  3.232 ns before balancing, against 2.883 ns in 2.0, and routing adds
  about 0.3 ns. No change to the tree step was tried.
* ``make partner-reset-paths`` was not run on the final layout, so chip
  specification section 6.1 gives no slack figure for the two status
  registers. At the tree step of run 46 the slack from ``bus_up`` was 4.44
  ns and from ``core_up`` 20.2 ns at slow, and each pad reached its
  register's data pin 1.63 ns after its fall.
* The kit's extra DRC tables, ``sg13g2_maximal`` and the strict antenna
  deck were not run on the 2.1 GDS (runs on run 46's GDS were stopped when
  the fix step changed).
* Mutants: a new survivor in the full set, the removed reset of
  ``bus_up``, which changes only the register's value in the cycle after a
  core reset, when every user is held by the core's own reset.
