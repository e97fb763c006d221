..
   ---------------------------------------------------------------------------
   specification.rst
   Zlin-L2VC design, floorplan, clocking and budgets
   ---------------------------------------------------------------------------

============================
Zlin-L2VC chip specification
============================

Zlin-L2VC is a 32 KB, 4-way shared L2 victim cache on a padded die in IHP
SG13G2. It snoops the multiplexed 32-bit bus of up to four MCUs, captures
(snarfs) every line that a processor casts out or writes back, and answers a
later read of a held line by intervention before memory does. The bus pinout
is that of the part it replaces.

The chip is implemented flat as one sign-off level, ``zlin_l2vc``, which
holds the pad ring, the seal ring, fill, about 30,000 cells and twelve SRAM
macros. At this size one flat run fits the machine, and a hardened core
partition would only add abstracts and budgets. The RTL top module has the
same name, and every logic module has the prefix ``zl_``.

Release 2.0 is a new build of every mask from the release 1.3 RTL, with
the same function, pins, pad list, outline, modes and register map; only
the core clock structure is designed again, for power (section 11). It
changes no register, pin or behaviour, so ``REVISION`` stays 0x00000103 and
``ID`` is unchanged.

What is seen at the pins and through the SPI registers is defined in the
Zlin-L2VC interface specification and is not repeated here. The module split
and the messages between modules are given in the Zlin-L2VC
microarchitecture.


1. Design
=========

1.1 Units
---------

The chip is built from the units below, with one module per file.

=====================  ===================  =====  ====================================================
Unit                   Module               Clock  Content
=====================  ===================  =====  ====================================================
Bus interface          ``zl_bus_if``        bus    Address capture, parity, response slots, window
                                                   outcomes, capture control, data tenure, pad enables
Line capture buffer    ``zl_snarf_buf``     bus    ``SNARF_DEPTH`` entries of 8 beats of 36 bits, read
                                                   by the core once an entry is confirmed
Intervention buffer    ``zl_int_buf``       core   2 entries of 8 beats of 32 bits, read by the bus
                                                   interface
Crossing FIFOs         ``zl_async_fifo``    both   Requests and outcomes (bus to core) and results (core
                                                   to bus), 8 words deep, Gray pointers
Tag pipeline           ``zl_tag_pipe``      core   Stages S0 to S3, tag write buffer, 4 tag macros, tree
                       ``zl_plru``                 pseudo-LRU in 768 flops
Snarf ordering unit    ``zl_order``         core   Capture entry table, slot table, fill sequencing,
                                                   results
Core control           ``zl_core_ctrl``     core   Ready handshake, sweep, BIST entry and exit
Data banks             ``zl_data_banks``    core   8 data macros, 128-bit fill and read paths, read
                                                   capture, way select
Memory BIST            ``zl_mbist``         core   All 12 macros in parallel through their BIST ports,
                                                   compare beside each macro
SPI port               ``zl_spi``           SPI    Mode 0 slave frame logic
Registers              ``zl_csr``           core   Register file and interrupt
Wrappers               ``zl_sram_tag``      any    SRAMs, clock gates and synchronizers behind wrappers
                       ``zl_sram_data``
                       ``zl_clock_gate``
                       ``zl_sync``
                       ``zl_reset_sync``
=====================  ===================  =====  ====================================================

The size parameter is ``SNARF_DEPTH``, the number of capture entries, which
may be set from 4 to 7. The chip is built with 7, the default of ``zl_core``
and of the synthesis script (section 13).

1.2 Operation
-------------

Every address phase is captured in the bus domain with its type and parity,
and every phase that the bus interface accepts is sent in bus order through
the request FIFO to the core. A castout or write-back is given a capture
entry at its address phase, and its eight beats are written into that entry
in the following bus cycles. Its lookup in the core invalidates any copy in
the tags and records the line address of the entry in the ordering unit. The
window outcome, sampled at edge A+10, follows the request through the same
FIFO. A castout that is not retried is confirmed, and its fill installs once
every older entry has installed or been cancelled. The fill chooses its
victim at its own lookup and writes the line in two 128-bit halves.

A read looks up the tags. On a hit to a line that is not guarded, with an
intervention buffer entry free and no live entry of the same line, the data
banks read both halves of the line from the hit way into the intervention
buffer, and only then is the result written to the result FIFO. The bus
interface loads the shared and dirty responses at edge A+9. If the outcome
is not retried, it requests the bus and drives the eight beats from the
intervention buffer.

A line held in the chip is always clean, because a castout that is not
retried also updates memory. Declining to capture or to intervene is
therefore always safe.

A capture entry is busy for about 17 bus cycles in the common case. This
covers the eight beats, the outcome at A+10, the crossing to the core, the
fill, and the crossing of the free toggle back to the bus side. At the full
rate of one castout per nine bus cycles two entries are in use, and the
others hold castouts whose fills wait behind invalidations or behind an
intervention read of their victim.

1.3 Targets
-----------

The targets that the design is signed off against are listed below.

=============================  =============================================================
Target                         Value
=============================  =============================================================
Core clock                     120 MHz (8.333 ns)
Bus clock                      40 MHz (25 ns), system-synchronous
SPI clock                      10 MHz (100 ns) at most, mode 0
Setup uncertainty              3% of each period
Hold uncertainty               50 ps
Corners                        Slow (1.08 V, 125 C) for setup and hold, fast (1.32 V, -40 C)
                               for hold
Tag lookup                     5 core cycles at most from the synchronized request to the
                               registered hit and state
Castout rate                   One 32-byte castout per 9 bus cycles without retry
Core clock skew                0.6 ns at most
Core clock insertion delay     3.5 ns at most from the pad
Static IR drop                 2% of 1.2 V per rail at 1.25 times the power-virus power
Drop at clock cells            1.5% of 1.2 V at 1.25 times the power-virus power
Utilization                    52%
=============================  =============================================================


2. Tag pipeline
===============

The tag pipeline issues at most one operation per core cycle. The operations
are snoop lookups, outcome actions (invalidate, or clear the guard), fill
installs and sweep steps. Snoop lookups and outcome actions come from the
request FIFO in bus order and have priority. A sweep step issues in every
cycle in which no other operation is offered. A fill install issues only
when the request FIFO is empty, S1 to S3 and the write buffer are empty, and
the data banks have written the previous fill (section 2.3).

2.1 Stages
----------

The four stages are listed below.

=====  ==========================================================================
Stage  Action
=====  ==========================================================================
S0     The operation is chosen. Its set index and controls drive the four tag
       macros, which sample them at the end of the cycle. The set's PLRU bits
       are read
S1     The tag macros read (5.19 ns at the slow corner). Tag data (4 x 32 bits)
       and the PLRU bits are registered at the macro outputs
S2     Each way's tag and state, and the PLRU bits, are taken from the newest
       write to the set among the bypass sources (section 2.2), else from the
       registers of S1. Four tag compares, the match against the line addresses
       of all live capture entries, and the way choice (the lowest invalid way,
       else the PLRU victim). Hit, way, state and match are registered
S3     The result is written to the result FIFO, or held until its line is in
       the intervention buffer. Tag and PLRU writes enter the write buffer, and
       the data bank command is issued
=====  ==========================================================================

2.2 Write buffer and bypass
---------------------------

Tag and PLRU writes enter a two-entry write buffer at the end of S3 and drain
to the tag macros in cycles in which no operation is in S0. A write covers
one way, or all four ways for a sweep step.

A lookup in S2 read the macros at the end of its S0, two cycles earlier, so
it must see every write that reached the macros after that read. For each
way, the S2 bypass takes the newest write to the set among these sources:

* the operation in S3,
* the two write buffer entries,
* the write that drained in the previous cycle.

The last source covers a write that drained while the lookup was in S1. That
write reached the macros after the lookup's read but has left the buffer by
the time the lookup reaches S2.

2.3 Latency
-----------

An operation takes three core cycles from S0 to its registered hit and
state, and four when it is held for one cycle because the write buffer is
full. This hold is the only stall, and the requirement allows five cycles.
An assertion in the tag pipeline RTL bounds the latency from the first offer
of an operation to its registered hit at five core cycles, and it is active
in every bench run.

The budget needs two core cycles for each bus cycle. A bus cycle can bring
a request and an outcome action, which are two operations, and the results
of the requests behind a read hit wait in the ordering unit's four-entry
result queue while the hit's data is read. With fewer core cycles per bus
cycle a request can wait at the FIFO head longer than the two cycles that
the budget leaves, which an assertion in the ordering unit reports. The
chip is therefore specified with ``core_clk`` from 80 MHz, twice the highest
bus clock.

A fill install does its own lookup once all eight beats of its entry are in
and its outcome has confirmed it, so its victim way is chosen against the
current tags. Fills issue one at a time in the bus order of their castouts.
A request is in S1 to S3 for the three cycles after its S0, and in the write
buffer for one more cycle when it writes the tags. While address phases that
reach the core come on consecutive bus cycles and ``core_clk`` is at most
three times ``bus_clk``, each request is seen at most four core cycles after
the one before it, so the conditions of section 2 never hold together and a
confirmed entry waits until the phases stop.

When every older entry has been installed or cancelled by edge A+10 of a
castout and no other address phase reaches the core from edge A+1 to A+12,
its fill reaches S3 within 1 bus and 8 core cycles after A+10. The outcome
word is written at A+11 and seen in the core at most two core cycles later.
The outcome is taken at once and confirms the entry two cycles after it is
seen. The only operation that can still be in the pipeline is an outcome
action from the word of edge A+10, which has left S3 and the write buffer at
most seven core cycles after A+10, or five after A+11 at 80 MHz. The fill
issues in the first cycle after both and reaches S3 three cycles later. A
fill that follows another one issues once the data banks have written both
halves of that fill, four cycles after that fill's S3 when no intervention
read comes between, so its own S3 follows seven core cycles after the
other's.


3. Ordering rules
=================

3.1 Capture entries
-------------------

The ordering unit keeps, for each capture entry, its line address and a
live, a confirmed and a cancelled bit, all in the core domain. An entry is
live from the lookup of its castout until it is installed or cancelled, and
a cancelled entry is freed without a fill. The address is written at the end
of the castout's own S2, so the next operation, one cycle behind, already
compares against it. Requests and outcomes reach the core in bus order.

3.2 Rules
---------

In the rules below, a castout is a ``CASTOUT`` or a ``WRITEBACK``.

1. A ``RFO``, ``KILL`` or ``WRITE`` invalidates a hit line and cancels every
   live entry of its line.
2. A castout invalidates a hit line and cancels every older live entry of
   its line, at its own lookup, and becomes a live entry itself. The copy
   that it invalidates is clean, so nothing is lost, and no older copy can
   reappear if this castout is later retried.
3. A castout whose outcome is retry cancels its own entry. An entry installs
   only after its outcome has confirmed it, and fills install in the bus
   order of their castouts.
4. A ``READ`` that matches a live entry is answered with shared only, even if
   the tags hit, because the tags may hold an older copy. The shared response
   keeps the reader from taking the line exclusive.
5. A ``READ`` hit on an unguarded line, with an intervention buffer entry
   free, is offered intervention. Its result is written to the result FIFO
   only once the whole line is in the intervention buffer. If the outcome is
   retry, the intervention is dropped and its buffer entry freed. Otherwise
   the bus interface serves it from its own buffer, whatever the core does
   afterwards. Every ``READ`` hit updates the PLRU bits of its set.
6. A ``READ`` that was not offered intervention, and whose outcome shows
   dirty without retry, proves that another agent holds the line modified.
   Its outcome action invalidates the copy in the tags and cancels every live
   entry of the line.
7. A ``READ`` hit on a guarded line whose outcome shows neither dirty nor
   retry clears the guard (section 3.3).
8. A fill takes the lowest invalid way of its set, or the PLRU victim when
   all four ways are valid, and updates the PLRU bits. A fill whose victim
   has an intervention read in flight waits until that read has been
   captured. Data bank reads for intervention have priority over fill
   writes.

The outcomes that these rules give where requests meet on one line or
resource are listed in the interface specification, section 2.8.

3.3 Guarded lines
-----------------

A processor that writes a line back keeps a clean copy, which it may hold
exclusive and later change without a bus transfer. Its dirty response to a
later read would then fall on the same cycle of ``bus_dty_n`` as the chip's
own intervention, and the chip cannot tell the two apart at the pin. A line
installed from a ``WRITEBACK`` is therefore marked guarded in its tag word,
and reads of it are answered with shared only, so the chip never drives
``bus_dty_n`` for it. The first read whose outcome shows neither dirty nor
retry proves that no agent holds the line exclusive, because every holder
has then seen a shared read, and the guard is cleared. A line installed from
a ``CASTOUT`` is not guarded, since its writer kept no copy.

3.4 Parity errors
-----------------

The bus interface checks parity on every accepted address phase and on every
captured beat. An address phase with a parity error is answered with retry
and is not forwarded to the core, so the master repeats it and no agent acts
on it. A castout with a missing beat or a beat with a parity error is
answered with retry, and its entry is cancelled by rule 3. An address parity
error sets bit 0 of the event register, and a castout with a beat parity
error sets bit 1. A missing beat sets no event bit.

A tag word whose stored parity is wrong is treated as invalid, sets the tag
parity event, and is rewritten by the next install to its way.

The data macros hold exactly the 32 KB of line data and have no room for
parity. An error that arises inside a data macro in use is therefore not
detected, and an intervention would send the wrong word with newly generated,
correct parity. Memory BIST tests the data macros at manufacture and on
request.

3.5 Protocol models
-------------------

The ordering rules are checked by two Murphi models before the ordering
unit's RTL is written. The message model has two MCUs, the cache and memory
on one line address, with retry and dirty responses, write-backs that keep
an exclusive copy, and parity retries. A message that a state does not
expect is an error. The pipeline model follows S0 to S3 cycle by cycle, with
the write buffer and all three bypass sources, the request FIFO, window
outcomes and two capture entries, and with the write-buffer-full hold as its
only stall. Both models check that at most one agent owns a modified copy,
that every read returns the newest data, that fills install in bus order,
and that no state deadlocks. ``make model`` runs them outside CI, and each
counterexample becomes a directed bench case. The models have not been run
yet, so no finding of theirs is recorded here.


4. Memories
===========

The twelve macros are the kit's single-port SRAMs with a BIST port, listed
below.

===================  ====================================  =====  ===============  ===========================
Use                  Macro                                 Count  Size (um)        Word address
===================  ====================================  =====  ===============  ===========================
Tags and line state  ``RM_IHPSG13_1P_256x32_c2_bm_bist``   4      416.64 x 118.78  Set, one macro per way
Data                 ``RM_IHPSG13_1P_512x64_c2_bm_bist``   8      784.48 x 191.34  Set and half line, two
                                                                                   macros per way
===================  ====================================  =====  ===============  ===========================

Each tag word holds the 19-bit tag, a valid bit, a guard bit and an even
parity bit over them, with the upper 10 bits at 0. The layout is given in
the microarchitecture, section 5.1.

A 32-byte line is two 128-bit halves. Way w uses data macros 2w and 2w+1,
which hold beats 0 and 1 and beats 2 and 3 of each half, at word address
{set, half}. A fill writes the two halves in two cycles to the victim way's
pair of macros, and an intervention reads the two halves of the hit way.

``A_DLY`` is tied to 1, and ``A_BM`` and ``A_BIST_BM`` are tied to all ones,
since every access writes whole words. In test mode ``A_BIST_EN`` is held at
0, and every enable is held off while ``scan_en`` is 1.

The macro figures that the budgets use are taken from the kit's Liberty
files and listed below.

=============================================  =========  ==========
Figure                                         Tag macro  Data macro
=============================================  =========  ==========
Clock to ``A_DOUT``, slow corner (ns)          5.19       6.48
Clock to ``A_DOUT``, fast corner (ns)          1.90       2.38
``A_DIN`` hold, slow corner (ns)               0.91       1.05
``A_ADDR`` hold, slow corner (ns)              0.85       0.85
Enable hold, slow corner (ns)                  0.41       0.41
``A_DIN`` hold, fast corner (ns)               0.36       0.41
=============================================  =========  ==========

Every ``A_DOUT`` therefore goes straight into a register at the macro pins,
and every macro input is driven from a register at the pin edge through a
hold delay (section 8.6).


5. Clocks and modes
===================

5.1 Clocks
----------

The three clocks come from their own pads and are mutually asynchronous.
Their names are the port names and the SDC names, as listed below.

============  ============  ===============  ============  ========================  ==========
Clock         Port          Period           Period        Setup uncertainty         Hold
                            (func, bist)     (shift)       (func, bist / shift)      uncertainty
============  ============  ===============  ============  ========================  ==========
Core          ``core_clk``  8.333 ns         50 ns         0.25 ns / 1.5 ns          50 ps
Bus           ``bus_clk``   25 ns            50 ns         0.75 ns / 1.5 ns          50 ps
SPI           ``spi_sck``   100 ns           50 ns         3.0 ns / 1.5 ns           50 ps
============  ============  ===============  ============  ========================  ==========

The chip is specified with ``core_clk`` from 80 to 120 MHz and ``bus_clk``
from 20 to 40 MHz, and is timed at the highest of each. The lowest core
clock follows from the lookup budget (section 2.3) and the lowest bus clock
from the reset chains (section 6.1).

Registers that load together, such as a capture entry or a half of an
intervention buffer entry, are clocked through ``zl_clock_gate``, which
holds the kit's gate with a test enable (``sg13g2_slgcp_1``). The test
enable is driven by ``scan_en``.

5.2 Modes
---------

The three sign-off modes are listed below, with ``func`` first as the main
mode.

=========  ===========================================  ================================================
Mode       Clocks                                       Constant inputs
=========  ===========================================  ================================================
``func``   Functional periods                           ``test_mode`` 0, ``scan_en`` 0, BIST port
                                                        select 0
``shift``  All three at 20 MHz from their own pads      ``test_mode`` 1, ``scan_en`` 1
``bist``   Functional periods                           ``test_mode`` 0, ``scan_en`` 0, BIST port
                                                        select 1
=========  ===========================================  ================================================

Scan capture uses the functional clocks and is timed in ``func``.

5.3 Crossings
-------------

Every signal that passes between the domains goes through one of the
schemes below. The signals themselves are listed in the microarchitecture,
section 4.

* Requests, outcomes and results cross in the two FIFOs, whose Gray pointers
  are synchronized by two flops.
* Level signals (ready, quiet) cross through a two-flop synchronizer.
* Entry frees and error counts cross as toggles through a two-flop
  synchronizer.
* Capture data is read by the core only after the outcome word of its entry
  has arrived, two bus cycles or more after its last beat, and intervention
  data is read by the bus side only after its result word. Both arrays are
  therefore stable when read.

A value that changes at least a setup time before a receiving edge is taken
by the first synchronizer flop at that edge and seen at the second flop one
period later. A change closer to the edge can resolve to the old value and
is then seen one edge later, so a change at time t is always seen no later
than two periods of the receiving clock after t. The budgets in section 8
use these figures.


6. Resets and readiness
=======================

6.1 Reset synchronizers and minimum length
------------------------------------------

Each domain has its own active-low reset pad (``rst_core_n``, ``rst_bus_n``,
``rst_spi_n``). A reset is asserted asynchronously and released through a
two-flop synchronizer in its own domain. With ``test_mode`` at 1 each
synchronizer passes its pin straight through.

The core and bus domains also see each other's reset through a synchronizer
of their own (``u_rst_bus_c`` in the core, ``u_rst_core_b`` in the bus
domain). Its output falls at any point of the receiving clock's cycle, and
two flops that took it through logic could see the fall on either side of
one edge. It is therefore registered once in the receiving clock
(``bus_up`` in the core, ``core_up`` in the bus domain), and every use in
logic takes that one register: the core control, the register file's
``STATUS`` and parity event terms, the bus interface's acceptance, and the
flags and clears of both FIFO sides. A domain thus sees its partner's reset
at the next edge or, after a metastable capture, the edge after it, with all
its flops at the same edge, and the release three of its own cycles after
the partner's pin rises. A word that the partner wrote at the edge of its
reset is not read, because its pointer needs two receiving edges after that
edge to arrive and the registered status is low by then.

On the final 2.1 layout (``make partner-reset-paths`` on the sign-off
parasitics of run 49, at slow), the fall of ``rst_bus_n`` reaches the data
pin of ``bus_up`` 3.392 ns after the pad, and the fall of ``rst_core_n``
the data pin of ``core_up`` 4.087 ns after it. A push that the writer's own
reset splits could be read only if the reader's status path were about one
reader period (8.333 ns in the core, 25 ns in the bus domain) longer than
the writer's own reset path; both status paths are shorter than a reader
period, so such a word is not read. The paths that start at ``bus_up``
have 0.976 ns of setup slack at slow (worst end the enable of a fill data
clock gate copy), and those that start at ``core_up`` 14.198 ns: this is the
time that a metastable capture of either register has to resolve before
any of its users samples it.

The SPI domain sees the core reset through ``u_rst_core_s``, which resets
the request registers asynchronously, and through ``u_rst_spi_ok``, whose
pin is the AND of ``rst_core_n`` and ``rst_spi_n`` and which refuses frames.
``spi_sck`` runs only inside a frame, so this status is used as it falls. It
reaches the frame registers ``refused``, ``stale`` and ``spi_miso`` and the
request toggle ``req_tgl``. The request fields load at every request edge
from frame registers that no reset changes within a frame in functional use
(section 6.3), and only the toggle takes the status. A split capture at an
edge therefore decides only whether the frame is refused at that edge or the
next, whether the request is made, or, at the last status edge, the status
bit alone, and each of these is an outcome of interface specification
section 2.10, rules 6 and 7.

No FIFO pointer that another domain synchronizes has an asynchronous reset.
A FIFO side clears its pointers synchronously while its registered partner
status is low, and while it has itself been in reset for two of its own
cycles. A side whose partner is in reset or not ready holds itself cleared
and ignores the partner's pointer. The level and toggle signals that cross
(``core_ready``, ``bus_quiet``, the buffer-free and parity toggles, and the
SPI request and acknowledge toggles) do reset asynchronously. A change that
such a reset causes can reach the other domain's synchronizer at any time,
so every receiving side ignores the signal while its partner is in reset or
not ready, and resynchronizes its own copy before it is armed again.

Zero-delay simulation cannot show a split capture, so the bench's reset
runs (the reset sweep and random resets in every cycle of a crossing) cover
the order of events only. The partner reset check (``make partner-reset``,
run by ``make signoff`` and CI) follows each partner status through the
generic netlist to the register pins it reaches. It fails if, in the core
or bus domain, any pin but the data pin of the one register is reached, or
in the SPI domain any register but those named above. It also follows the
three reset pads with ``test_mode`` at 0, which may reach only reset pins of
their synchronizers and, for ``rst_spi_n``, of ``spi_miso``, ``stale`` and
the acknowledge synchronizer, whose changes may in turn reach only frame
registers, and each domain's own reset, which may reach registers of its own
clock only. The crossings check
of sign-off does not judge reset-domain crossings.

The minimum reset length must cover the longest chain that a reset has to
clear. A reset of one domain clears the FIFO pointers of both sides. Its own
side clears them at its first edge after the pin falls, and surely at the
second, because its registered partner status is reset with it. The partner
side clears its pointers at the edge after it has registered the status,
which is by its third edge after the fall. After the pin rises, the partner
side takes the other side's pointers from the cycle after its registered
status rises (its third edge), with the value that its synchronizer took at
its second edge. The domain that was in reset takes the partner's pointers
with the value that its synchronizer takes at its third edge, since its
synchronizers are held in reset until then. Every cleared pointer must
therefore have settled before the edge that takes it. The chains below give
this as a bound on the reset length L, with Tc and Tb the core and bus clock
periods. The last column is the longest chain over the clocks of section 5.1
and the clocks at which it occurs.

=====  =================================================  ==============  ===========  ================
Reset  Chain                                              Bound on L      120 and      Longest
                                                                          40 MHz
=====  =================================================  ==============  ===========  ================
Core   Core side clears its pointers by its second edge   L > 2Tc - Tb    -8 ns        0 ns (80 and
       after the fall. The bus side takes them at its                                  40 MHz)
       second edge after the rise
Core   Bus side registers the status and clears its       L > 3Tb - 2Tc   58 ns        133 ns (120 and
       pointers by its third edge after the fall. The                                  20 MHz)
       core side takes them at its third edge after the
       rise
Bus    Bus side clears its pointers by its second edge    L > 2Tb - Tc    42 ns        92 ns (120 and
       after the fall. The core side takes them at its                                 20 MHz)
       second edge after the rise
Bus    Core side registers the status and clears its      L > 3Tc - 2Tb   -25 ns       -13 ns (80 and
       pointers by its third edge after the fall. The                                  40 MHz)
       bus side takes them at its third edge after the
       rise
=====  =================================================  ==============  ===========  ================

Every asynchronous reset net with more than 32 reset pins is distributed by
its own buffer tree: the core and bus domain resets (604 and 418 pins), the
SPI frame reset (49) and the SPI domain's copy of the core reset (41). The
layout groups the reset pins by position, eight to a buffer at each group's
centre, and the buffers again, until eight or fewer remain on the
synchronizer's net, which the electrical repair then buffers for its length.
The farthest and the nearest flop of a domain are thus reached through the
same number of tree stages.

The interface specification (section 5) sets every reset at 200 ns at
least, with ``core_clk`` and ``bus_clk`` running at any frequency of section
5.1. This covers the longest chain, 133 ns for a core reset with a 20 MHz bus
clock, with 67 ns to spare. A bus clock of 14 MHz would use it up, which
sets the lowest bus clock at 20 MHz. The SPI frame logic needs no clock to
reset, so ``spi_sck`` need not run.

6.2 Readiness
-------------

A reset of the core or of the bus domain discards the cache contents,
because snoops are lost while either domain is in reset. The core control
then cancels every capture entry, frees both intervention buffer entries and
sweeps all 256 sets invalid, one sweep step for each set. The sweep needs
nothing from the bus domain. It starts when the core leaves its own reset,
or, for a bus reset alone, as soon as the core sees the reset, while the bus
domain is still in reset. Ready is raised once the sweep has finished and
the core sees the bus domain out of reset and quiet, which after a core
reset also means that the bus side has delivered every intervention that it
had committed. The bus side sees ready through a synchronizer, and the bus
interface accepts address phases only while it sees ready. A phase that is
not accepted gets no response.

The sweep and ready are counted below in core edges, after ``rst_core_n``
rises for a core reset and after ``rst_bus_n`` falls for a bus reset alone.

=================================================  ==========  ==========
Step                                               Core reset  Bus reset
=================================================  ==========  ==========
Reset synchronizer releases the core               2
Partner status registered, ready state left                    2
Sweep state entered                                1           1
Sweep steps, one set per cycle                     256         256
Last step through S1 to S3 and the write buffer    4           4
Ready set (``STATUS[0]``)                          1           1
Total                                              264         264
=================================================  ==========  ==========

The bus side's quiet register takes its first value at its third edge after
``rst_bus_n`` rises. The core takes it through two flops, and ready can
follow at the next core edge, so a bus reset longer than about 2.1 us ends
after the sweep and ready follows within three bus and three core cycles of
its end. The bus interface takes ready through two flops and accepts address
phases from its second edge after ready rises. Each synchronizer can add one
edge after a metastable capture. At 120 MHz and 40 MHz, ready therefore
rises 2.20 us after a core reset ends, 2.20 us after a shorter bus reset
starts (2.0 us after a 200 ns one ends), and within 0.1 us after a longer one
ends, and address phases are accepted up to 50 ns later.

A core reset alone stops the bus interface from accepting address phases.
Every accepted phase still waiting for a result gets retry from its slot. An
intervention whose result has arrived is completed by the bus interface from
its own buffer, whatever the core does afterwards.

A bus reset alone releases every bus pin and clears every slot, capture and
intervention on the bus side. The core sees the reset through its
synchronizer and register and starts the same sequence as after its own
reset.

6.3 SPI port
------------

The SPI frame registers are cleared asynchronously while ``spi_cs_n`` is
high, which is safe because ``spi_sck`` is low then. A low ``rst_spi_n``
clears only ``spi_miso``, the flag that refuses the next frame and the
acknowledge synchronizer, and refuses the frame in progress through ``u_rst_spi_ok``, so it never changes
the registers from which the request fields load. With ``test_mode`` at 1,
``rst_spi_n`` clears the frame registers in place of ``spi_cs_n``. A
register write takes effect only after a complete frame, and read frames
carry a turnaround byte that gives the core-domain register read 800 ns.

The SPI domain holds a flag (``u_rst_spi_ok``) that a core or SPI reset
sets asynchronously, so it needs no ``spi_sck`` edge to see even a short
reset, and that the second ``spi_sck`` edge after both pins are high clears.
A frame whose third or later edge finds the flag set also refuses the next
frame. The frames that are refused follow from these edges, as the interface
specification gives in section 2.10, rule 7. The refusal is shown by the
status bit at the end of the frame.


7. BIST entry and exit
======================

Memory BIST is started over SPI in functional use. ``zl_core_ctrl``
sequences the change of the macros' port, in the steps below.

1. Ready is dropped, so the bus interface accepts no further address phases.
2. The core waits until the bus side is quiet, which is when every accepted
   phase has been answered and every committed intervention delivered.
3. Live capture entries are cancelled, and the tag pipeline, the write
   buffer and the data banks drain.
4. With every functional and BIST enable low for one cycle, the BIST port
   select (``A_BIST_EN``) is set, and one more idle cycle follows.
5. ``zl_mbist`` runs its algorithms on all twelve macros (section 12.2).
6. After an idle cycle the port select is cleared, and one more idle cycle
   follows.
7. All 256 sets are swept invalid, the results are written to the
   registers, and ready is raised.

The SRAM wrappers assert that no enable is active in the cycle before or
after a change of the port select. A core reset during BIST ends it at once,
and the cache is swept afterwards in any case.


8. Timing budgets
=================

Every core path must close at 8.333 ns at the slow corner with 0.25 ns
setup uncertainty and 5% derate. Cell and pad delays in this section are
read from the kit's Liberty files before layout, so they are estimates. The
sign-off timing check decides.

8.1 Core cycle
--------------

The data macro read is the tightest core path. Its budget at the slow corner
is given below.

================================================  ==========
Item                                              Time (ns)
================================================  ==========
Core clock period                                 8.333
Setup uncertainty                                 -0.250
Data macro clock to ``A_DOUT``, 6.48 x 1.05       -6.804
Capture flop setup                                -0.300
Left for the ``A_DOUT`` wire and clock skew       0.979
================================================  ==========

The capture flops are therefore placed within 50 um of ``A_DOUT``, and the
skew between their leaf and the macro's comes out of the same 0.979 ns
(section 11.1). The tag macro read (5.19 x
1.05 = 5.45 ns) leaves 2.33 ns. The S2 cycle (bypass, compares, entry match,
way choice) is the main logic path, with about 7.2 ns for logic and wire
after the launch, setup and uncertainty.

8.2 Snoop response
------------------

For a read hit captured at bus edge A, the response flops must be loaded at
edge A+9. The path with the worst phase of each synchronizer is given below.

==============  ============  ===========================================================
Edge            After A (ns)  Step
==============  ============  ===========================================================
Bus A           0             Address phase sampled at the input flops
Bus A+1         25.0          Request word written to the request FIFO, write pointer
                              updated
Core            41.7          Write pointer seen at the second core synchronizer flop
Core, end S0    50.0          Operation chosen, tag macros sample the set
Core, end S1    58.3          Tag data registered at the macro outputs
Core, end S2    66.7          Hit, way and state registered
Core, end S3    75.0          Bank command registered at the data macro pins
Core            83.3          Data macros sample half 0
Core            91.7          Half 0 captured, data macros sample half 1
Core            100.0         Half 1 captured
Core            108.3         Way-selected half 1 written into the intervention buffer
Core            116.7         Result word written, result pointer updated
Bus A+7         175.0         First bus synchronizer flop takes the result pointer
Bus A+8         200.0         Result pointer seen at the second flop, result word taken
                              by the slot
Bus A+9         225.0         Response flops loaded, sampled by the bus at A+10
==============  ============  ===========================================================

The slot takes a result that arrives in the cycle before A+9 straight from
the FIFO, so the result pointer must move at least a setup time before edge
A+7 (section 5.3). A pointer that moves later, or so close to A+7 that the
first flop resolves to the old value, is seen at A+9, and the phase is
answered with retry. The read hit moves it at 116.7 ns, so 58 ns (seven core
cycles) remain for a write-buffer hold and for queueing behind earlier
operations. Results without data (castouts, kills, misses) are written at
the end of S3, about 42 ns earlier.

In clock periods, the read hit moves the result pointer at most 11 core
periods after edge A+1, two for the request FIFO's synchronizer and nine
from S0 to the result word. It meets edge A+9 while 11 core periods are
shorter than 6 bus periods by the setup time, which holds down to a core
clock of about 74 MHz with a 40 MHz bus clock, and lower with a slower bus
clock. At the lowest specified core clock of 80 MHz, 12.5 ns remain, less
than one core cycle, so a read hit that is held or queued for a cycle can
miss A+9 there.

8.3 Bus clock to output
-----------------------

Bus outputs have 13 ns output delay against ``bus_clk`` at its pin, so with
0.75 ns uncertainty 11.25 ns remain from the clock pad to the output pad.
The slow path is the output enable of a bidirectional pad, which carries the
hold delay of section 8.4. Its budget at the slow corner is given below.

===========================================================  ==========
Step                                                         Time (ns)
===========================================================  ==========
``bus_clk`` input pad                                        0.35
Bus clock tree to the output and enable flops                0.55
Flop clock to output                                         0.65
Hold delay before the pad enable (two delay cells)           1.55
Wire to the pad                                              0.10
Pad enable into 10 pF (``sg13g2_IOPadInOut30mA``)            4.40
Sum                                                          7.60
Sum with 5% derate                                           7.98
Allowed                                                      11.25
===========================================================  ==========

The pad alone takes about 4.4 ns into 10 pF, so output and enable flops sit
next to their pads. The data path of the same pad has no delay cells and
takes about 6.4 ns.

8.4 Output hold at the fast corner
----------------------------------

Every agent on the bus has the same 2 ns input hold, so bus outputs and
output enables must hold for 2 ns after the clock at the pin (output delay
``-min`` of -2 ns). The earliest change at a pad is the release of an
output enable. Its path at the fast corner is given below.

===========================================================  ==========
Step                                                         Time (ns)
===========================================================  ==========
``bus_clk`` input pad                                        0.07
Bus clock tree to the enable flops                           0.25
Flop clock to output                                         0.20
Wire to the pad                                              0.05
Pad enable release                                           0.95
Sum                                                          1.52
Sum with 5% early derate                                     1.44
Required (2 ns hold and 50 ps uncertainty)                   2.05
Missing                                                      0.61
===========================================================  ==========

About 0.7 ns of delay is therefore placed before each pad enable, beside the
pad, which is two ``sg13g2_dlygate4sd3_1`` cells at the fast corner. The
delay goes into the data path rather than into the clock, so the bus clock
tree stays balanced and the port registers keep within the port skew limit.
A pad's data path reaches the pad in about 2.4 ns at the fast corner into
10 pF and needs no delay.

8.5 Bus inputs and SPI
----------------------

The other port paths are listed below, at the slow corner for setup and at
the fast corner for hold.

==========================  ==============  ===============  =============================================
Port and check              External delay  Estimated slack  Note
                            (ns)            (ns)
==========================  ==============  ===============  =============================================
Bus inputs, setup           12.5            11.8
Bus inputs, hold            2.0             1.7              No added delay
SPI inputs, setup           40              56.8
SPI inputs, hold            0               -0.2             About 0.2 ns of delay added by hold repair
``spi_miso``, setup         45              45               Tri-state 16 mA pad, about 5 ns into 10 pF
==========================  ==============  ===============  =============================================

``spi_miso`` is launched on the rising edge of ``spi_sck``, because a
falling-edge launch would leave 5 ns for the pad.

8.6 SRAM input hold
-------------------

Macro input hold at the slow corner is 0.85 ns on ``A_ADDR``, about 0.4 ns
on the enables and up to 1.05 ns on ``A_DIN``, while a register at the pin
launches in 0.3 to 0.5 ns. Each macro input net therefore gets one delay cell
(``sg13g2_dlygate4sd3_1``, about 0.7 ns at the slow corner) at the pin edge.
With both ports of every macro driven and the bit masks tied, this is about
1,570 pins, listed below.

===============  =========================  ==========  ========  ======
Macro            Inputs per port            Both ports  Macros    Pins
                                            and select
===============  =========================  ==========  ========  ======
Tag              8 address, 32 data, 3      87          4         348
                 enables
Data             9 address, 64 data, 3      153         8         1,224
                 enables
Total                                                             1,572
===============  =========================  ==========  ========  ======


9. Floorplan
============

9.1 Outline
-----------

The bus row sets the long edge of the die, and utilization sets the short
one. The derivation is given below.

=================================  ============  ==========================================================
Quantity                           Value         Derivation
=================================  ============  ==========================================================
Bus row pads                       55            47 bus signals and 8 I/O supplies
Bus row length                     4,568 um      55 pads of 80 um with a 2 um filler between neighbours,
                                                 plus 30 um at each end
Pad ring offset at each end        320 um        70 um seal ring offset, 70 um bond pad, 180 um corner
                                                 cell
Die length                         5,208 um      4,568 + 2 x 320
Core width                         4,488 um      4,568 less a 40 um band for the core ring at each side
Macro area                         1.399 mm2     4 x 416.64 x 118.78 plus 8 x 784.48 x 191.34
Cell area after layout (estimate)  0.75 mm2      Section 13
Core area at 52%                   4.132 mm2     (1.399 + 0.75) / 0.52
Core height                        922.32 um     4.132 mm2 / 4,488 um = 920.7 um, rounded up to whole
                                                 rows of 3.78 um
Die height                         1,646 um      922.32 plus 362.88 below (360 rounded up to whole rows)
                                                 and 360 above, rounded up to 1 um
=================================  ============  ==========================================================

The die is therefore about 5.21 mm by 1.65 mm. Utilization counts standard
cells and macros over the core area inside the core ring. The cell area of
the first synthesis fixes the core height, by the same formula, and the die
height follows.

9.2 Regions
-----------

The regions, from the bus edge (south) to the north, are listed below for
the planned core height.

=================  ===========  ================================================================
Region             Height (um)  Contents
=================  ===========  ================================================================
Bus region         about 265    Bus pad flops, line capture and intervention buffers sliced by
                                bit under their ``bus_ad`` pads, crossing FIFOs, response
                                slots, the tag pipeline and ordering unit at the centre
Tag row            118.78       4 tag macros, about 4 um below the lower data row so that they
                                stand on a row boundary
Lower data row     191.34       4 data macros of ways 2 and 3
Bank channel       about 153    Data bank registers, read capture, way select, BIST, registers
                                and the SPI port
Upper data row     191.34       4 data macros of ways 0 and 1, flush with the core's north edge
=================  ===========  ================================================================

The bank channel is held at 150 um, rounded to whole rows, and the bus
region takes the rest of the core height. A bus region below 200 um stops
the floorplan, because the bus pad flops, both buffers and the tag pipeline
must fit there.

9.3 Macro rows
--------------

Every macro has all its pins on one long edge (the south edge in R0), so
each row faces the logic that it serves. The placement is given below, with
x measured from the core's west edge to the macro's west edge.

=================  ===================================  ===========  ============  ==================
Row                Macros, west to east                 Orientation  Pins facing   x of the first
                                                                                   macro (um)
=================  ===================================  ===========  ============  ==================
Upper data row     Way 0 low, way 0 high, way 1 low,    R0           South         584.64
                   way 1 high
Lower data row     Way 2 low, way 2 high, way 3 low,    MX           North         584.64
                   way 3 high
Tag row            Ways 0, 1, 2, 3                      R0           South         768.48
=================  ===================================  ===========  ============  ==================

Data macros in each row stand on a pitch of 844.80 um, the 60 um gap rounded
up to the 0.48 um site grid (60.32 um). Each row is 3,318.88 um long and
leaves about 584 um free at each end. Each tag macro is centred under a
lower-row data macro (tag way w under lower slot w), so the tag macros stand
on the same pitch with 428.16 um between them.

Each macro has a hard keep-out of 2 um on its pin edge, which leaves the
capture flops close to ``A_DOUT``, and of 6 um on its other edges.

9.4 Channels
------------

Metal2 and Metal4 run vertically and are blocked over the macros, which
obstruct Metal1 to Metal4. All north-south traffic between the bank channel
and the bus region therefore uses the three 60 um channels between the data
macros and the row ends. Because the tag macros are centred under data
macros, all three channels run straight from the bank channel to the bus
region. Metal5 runs horizontally and crosses the macros.

The vertical tracks are counted below, at a pitch of 0.48 um on Metal2 and
Metal4.

===========================================  =========  ==========================================
Passage                                      Tracks     Note
===========================================  =========  ==========================================
Each 60.32 um channel                        250        125 on each of Metal2 and Metal4
Three channels                               750
Each row end (584 um)                        2,430
Nets between bank channel and bus region     about 340  Intervention data (128), fill data (144),
                                                        bank commands, BIST pass flags
===========================================  =========  ==========================================

Soft blockages keep placement out of the channels between data macros and
10 um past their mouths. BIST compares each macro's output beside that macro,
so only pass flags cross the rows.

9.5 Pads
--------

The bus row holds all 47 bus signals and 8 I/O supply pads on the south
edge, in the previous part's order. Each byte lane keeps its 8 ``bus_ad``
pads and its parity pad together, ``bus_clk`` sits at the middle of the row,
and an I/O supply pair stands between groups of about 12 signals. The north
edge carries 3 VDD and 3 VSS core supply pads, one I/O supply pair and the
11 other signal pads spread evenly about 240 um apart, with ``core_clk`` at
its middle.
Each short edge carries one VDD and one VSS pad. There are 78 pads, and the
order, pad cells and positions are listed in the Zlin-L2VC integration
notes, section 2.


10. Power grid
==============

10.1 Drop budget
----------------

The static drop limit is 2% of 1.2 V (24 mV) per rail at 1.25 times the
power-virus power. Static drop scales with current, so at the measured power
the limit is 1.6% (19.2 mV). Clock buffers and clock gates are allowed 1.5%
(18 mV) at 1.25 times the power, which is 1.2% (14.4 mV) at the measured
power. The chip is one flat level, so the whole budget belongs to it.

The power virus is the worse of two workloads, and the drop check is passed
on both:

* the bench's workload run, with back-to-back castouts and then a castout
  and intervention stream with alternating data,
* the bench's BIST run, with all twelve macros running at once.

10.2 Grid
---------

The grid is a uniform mesh of full-height TopMetal1 straps (vertical) and
full-width TopMetal2 straps (horizontal), fed from the core ring. Metal5
straps over each macro reach its Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), and the standard cells take their supply from
Metal1 rails. The supply pads are all on the north and short edges, and most
of the drop builds up across the macro rows below the north ring. Strap
width and pitch are therefore set by analysis, with 5 um straps at a 50 um
pitch as the starting point, and the via stacks over the bus region are kept
to the pitch that the drop needs, because each stack takes routing tracks in
the most congested region.

The core ring has one VDD and one VSS line on each side, 10 um wide, 5 um
apart and 5 um from the core, on TopMetal2 along the north and south sides
and on TopMetal1 along the short sides.

TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
for more than 50 um (the kit's rule TM2.bR). This applies to the ring lines,
to the first strap inside the north and south ring lines, and to any strap
that analysis widens beyond 5 um. VDD and VSS straps alternate, so with a 50
um pitch on each net neighbouring straps stand 20 um apart. The connections
from the pads to the ring are shorter than 50 um. The project's own check
measures the rule on the final layout.


11. Clock trees
===============

Release 2.0 keeps the entry points, trunks and regions of release 1.3 and
changes the cells of the trees and the copies of the clock gates, for
power. In 1.3 the clock group drew 17.77 mW of the 31.09 mW of core power
on the workload run and 19.24 of 59.20 mW on the BIST run, and the
sg13g2_buf_16 leaf and tree buffers alone drew 12.4 mW of it
(record "Clock network power, 1.3 and 2.0", section 1). Every gate passes
fewer than 5 % of its clock edges on the workload, so the power of the network is in what
toggles on every edge: the tree down to the gates and the free registers,
and the gates' own clock pins.

11.1 Core clock
---------------

The core clock enters at the middle of the north edge and passes the upper
data row through the gap under its pad. A root buffer at the core edge
beside the pad drives a trunk buffer in the bank channel, straight below
the pad, which drives two region trees. The channel tree reaches the
``A_CLK`` and ``A_BIST_CLK`` pins of the eight data macros, whose pins face
the channel, and the registers in the channel. The lower tree reaches the
four tag macros and every register below the lower data row, including the
intervention buffer in the bus region. Its root buffer is fed through a
buffer that stands in the gap of the lower row under the pad, which keeps
the trunk in that gap. The trunk thus crosses each data row once, and
neither tree crosses a row. Each region spans the core's width, 10 to 15
times its height, and the tree builder's topology does not follow such a
band: given the whole lower region from one root, it reached sinks east of
the trunk through branch buffers up to 1.6 mm west of them. Each region
buffer therefore drives two half-region roots, one for the sinks west of
the trunk and one for those east of it, each at the middle of its sinks'
span on the region's side of the macro row, and the tree builder builds
one tree from each of the four roots. The root, trunk, gap, region and
half-region buffers are ``sg13g2_buf_16``, because each drives a hop of
100 to 1,100 um on Metal4 and Metal5.

Below the half-region roots the tree builder places ``sg13g2_buf_8`` tree
buffers and ``sg13g2_buf_4`` leaf buffers. A leaf holds at most 8 sinks
(the kit's fanout limit) within 120 um. At typical, ``sg13g2_buf_4``
drives 94 fF with a 107 ps edge, and a leaf of eight sinks carries 70 to
80 fF, so no leaf needs a larger cell. The steps below then size the few
buffers that need more drive, which costs less power than a deeper tree.

=================================  ============================================
Step                               Rule
=================================  ============================================
Slow leaf or tree wire             A ``sg13g2_buf_4`` whose loads see an edge
                                   over 0.3 ns at slow on placement parasitics
                                   is sized to ``sg13g2_buf_8``. Loads that
                                   stay over 0.3 ns move behind a
                                   ``sg13g2_buf_8`` halfway between the driver
                                   and their centre
Heavy tree net                     A ``sg13g2_buf_8`` of the ungated tree whose
                                   own edge exceeds 0.14 ns at slow is sized to
                                   ``sg13g2_buf_16``
Fanout                             No tree buffer drives more than eight pins;
                                   a larger leaf is split by position
=================================  ============================================

The inner nets of the trees route on Metal4 and Metal5, and the leaf nets
like signals. Both trees are balanced together as one tree. The skew
between any two of their pins must stay within 0.6 ns, and the insertion
delay from the ``core_clk`` port within 3.5 ns, at every corner.

11.2 Clock gates
----------------

The kit has one clock gate, ``sg13g2_slgcp_1``, a weak cell. The line
capture and intervention buffers are sliced by bit under the bus pads, and
the ordering slots, the BIST comparators and the fill data register spread
along their rows, so the flops of one enable are far apart. The tree step
therefore copies each gate once for every group of at most eight of its
flops that lie within 240 um (half-perimeter), placed at the group's
centre. The copies share the gate's clock, enable and test enable, so the
function and the equivalence with the RTL are unchanged, and the tree
builder clusters the copies with the other sinks. The test enable reaches
every copy through its own buffer tree, which the tree step builds after
the copies are made.

Where a copy's edge exceeds 0.17 ns at slow, a ``sg13g2_buf_4`` at its
flops' centre takes the load off the gate. Such a buffer toggles only
while its gate is open, so it costs power on the BIST run alone, where the
comparator gates pass more than half of their edges.

In 1.3 the copies spanned at most 120 um. The 1.3 layout has 1,787 gate
cells for the 360 gates, and the 1.3 flow on the 2.0 base makes 1,867, so
a copy held about 2.1 flops and the gates' clock pins were half of the
sinks that toggle on every edge. At 240 um a copy holds 1.46 times as many
flops (1,277 gate cells). On the bus row, where the flops of a line
capture beat stand 82 to 125 um apart, a copy holds two or three flops in
place of one or two. A buffered copy has the same depth as before. The
enable and test enable nets of the copies are buffered by the tree step's
design repair, after the copies are made. Copies over 360 um made the
gated branches so slow that the insertion delay rose by 0.4 ns at the tree
step (record "Clock network power, 1.3 and 2.0", section 4, trial T6).

11.3 Balance
------------

The tree builder balances neither the gated branches nor the macro pins
against the free flops, and the channel tree, with about a fifth of the
sinks, is shallower than the lower tree. Balance is reached at the tree
and ECO steps by one cell, or a delay cell and a buffer, in front of the
driver of the highest net whose sinks all arrive early, so one cell serves
a whole subtree. After the ECO, early leaves alone are delayed once more on
the extracted parasitics, and setup and hold are repaired after that. No
step delays a net past the latest sink. The bus tree is balanced the same
way at the tree step, within 0.45 ns, so that its port registers stay
within sign-off's port skew. The windows leave 0.1 to 0.15 ns of the
0.6 ns skew limit for the change from placement to extracted parasitics.

=================================  ============================================
Step                               Rule
=================================  ============================================
Balancing at the tree step         A buffer, or a delay cell and a buffer, on
                                   the highest net whose sinks all arrive more
                                   than 0.50 ns before the latest, on
                                   placement parasitics: in front of its
                                   driver for an inner net, among the sinks
                                   for a leaf, and for the macro clock pins
                                   that share a leaf with clock gates
Balancing at the ECO step          The same on extracted parasitics, within
                                   0.45 ns, before the timing repair
Balancing at the fix step          Leaves only, within 0.45 ns, on the ECO
                                   layout's extraction, because a chain on an
                                   inner net's routed wire is read early there
Gate output buffer at the ECO      A ``sg13g2_buf_8`` at the sinks' centre
step                               where a gate's routed edge exceeds 0.17 ns
                                   at slow
Slow clock sink                    After the ECO, on extracted parasitics, a
                                   buffer driving a flop clock pin over
                                   0.17 ns at slow is sized up one step, and
                                   the slow sinks of any other driver get a
                                   ``sg13g2_buf_8`` at their centre
=================================  ============================================

The ECO and fix steps keep the global route's guides, so each detailed
route follows the first. The fix step also puts a delay cell before every
scan data pin within 0.15 ns of its hold, which costs only shift setup.

11.4 Figures
------------

The figures of the 2.1 tree are given below against 2.0 (records "Clock
network power, 1.3 and 2.0", section 5, and "Release 2.1, the core clock's
insertion delay and the final sign-off", section 4). At the tree step,
insertion and spread are late arrivals at the slow corner on placement
parasitics; routed, they are the own clock-tree check's, with the SDC's
derates. Power is at the typical corner, from the activity that the bench
recorded on each release's own netlist. Routing adds to the insertion
delay: the latest core sink moves by about 0.25 to 0.3 ns from the tree
step to the extracted layout, so the tree is held to about 2.9 ns at the
tree step.

=====================================  ==========  ==========  ==========  ==========  =============
Figure                                 2.0 tree    2.0 routed  2.1 tree    2.1 routed  Limit or goal
=====================================  ==========  ==========  ==========  ==========  =============
Core clock insertion at slow (ns)      2.883       3.135       2.897       3.124       3.5
Core clock spread at slow (ns)         0.502       0.463       0.507       0.500       0.6
Clock power, workload (mW)             10.66       10.59       --          10.007      12.0
Clock power, BIST (mW)                 12.11       11.69       --          11.107      13.0
=====================================  ==========  ==========  ==========  ==========  =============

The 2.0 columns are trial T7 and run 43, the 2.1 columns run 49 (the same
GDS as run 50). Clock power comes from ``make clock-power`` on the
sign-off power run's activity. The clock power goals and the core power
goals (25.0 mW on the workload and 53.0 mW on BIST, every instance but the
pad cells) stand in the sign-off configuration of each run. The
registers' clock pins allow 150 ps at typical (sign-off's clock slew
limit), and every pin of the tree its cell's Liberty limit at every corner
(sign-off's electrical check). The
flow's triggers are set at slow, where edges are about 1.15 times those at
typical: 0.17 ns at a flop clock pin or a gate output, and 0.3 ns at the
input of a tree buffer, whose own output edge sets the edge that the
register sees.

11.5 Bus and SPI clocks
-----------------------

The bus clock tree starts at ``bus_clk`` at the middle of the bus row and
stays in the bus region. It is balanced across the row, so the registers on
bus port paths stay within the port skew limit of sign-off (2% of the
period). The output hold is met by delay before the pad enables (section
8.4), not by clock latency. The SPI clock tree is local to the SPI port at
the west end of the bank channel, near the SPI pads. Both use the cells of
section 11.1.


12. Test
========

12.1 Scan
---------

The chip has full scan in three domains. Chains do not cross domains, so no
lockup latches are needed, and no chain ends on the first flop of a
synchronizer. The eight chains are listed below.

=====  ===============  ================  ======  ==========  ==========  ======
Chain  Scan in          Scan out          Domain  Estimate    1.x routed  2.0
=====  ===============  ================  ======  ==========  ==========  ======
0      ``bus_ad[0]``    ``bus_ad[8]``     core    1,030       1,112       1,112
1      ``bus_ad[1]``    ``bus_ad[9]``     core    1,030       1,112       1,112
2      ``bus_ad[2]``    ``bus_ad[10]``    core    1,030       1,112       1,112
                                                              (1,113 in
                                                              1.3)
3      ``bus_ad[3]``    ``bus_ad[11]``    core    1,030       1,112       1,113
4      ``bus_ad[4]``    ``bus_ad[12]``    bus     770         880         880
5      ``bus_ad[5]``    ``bus_ad[13]``    bus     770         880         880
6      ``bus_ad[6]``    ``bus_ad[14]``    bus     770         880         880
7      ``bus_ad[7]``    ``bus_ad[15]``    SPI     70          99          99
=====  ===============  ================  ======  ==========  ==========  ======

In 2.0 the 7,188 scan flops, the 1.3 register ``irq_active_low`` among
them, are stitched afresh by position, and the 61 spare flops stay out of
the chains. A load of the longest chain (1,113 flops) takes 55.7 us at
20 MHz. With ``test_mode`` at 1, each reset pad drives its domain's reset
directly, the ``spi_cs_n`` reset term is blocked, ``A_BIST_EN`` is held at
0, macro enables are held off while ``scan_en`` is 1, and clock gates are
forced on while ``scan_en`` is 1. A shift simulation flushes every chain on
the final netlist.

12.2 Memory BIST
----------------

Memory BIST runs on all twelve macros at once at 120 MHz through their BIST
ports, in the order March C-, checkerboard, inverse checkerboard, row stripe
and inverse row stripe. Each pattern after March C- is written in one pass
and read in the next. Each macro's output is compared beside that macro, and
one pass flag per macro is kept. The run takes 18 passes over the 512 words
of the data macros, which is 9,216 cycles or about 77 us, and the tag macros
finish earlier and wait. Starting, status and the pass flags are read over
SPI, as the interface specification describes in sections 4 and 6. In the
bench run ``+test=bist_fault`` on the RTL, the accesses of a data macro span
9,216 cycles and the port select is held for 9,225 cycles, which is 76.9 us
at 120 MHz.

Every BIST write drives all bits of a word to one value. The data generator
takes word w, bit b of a macro to lie in row w/2 and column 2b + (w mod 2),
because the two-way column mux interleaves the two words of a row. The
checkerboard then gives every cell the complement of its four cross
neighbours, and the row stripe gives it the complement of the two cells
beside it on its bit line and the value of the two beside it in its row.

The fault classes that each algorithm detects are listed below. The fault
models are those of "A software tool for testing the computer's RAM"
(Strilkovskiy, VNTU, 2024), section 1.2 for stuck-at, coupling and address
decoder faults and section 2.3 for neighbourhood pattern-sensitive faults,
including those of a bit line. The March C- column is the known coverage of
March C-, and the other columns follow from the patterns above. The bench
plants one fault of each of the first five rows, as the verification plan
describes in section 3.

============================================================  ========  ============  ===========
Fault class                                                   March C-  Checkerboard  Row stripe
                                                                        and inverse   and inverse
============================================================  ========  ============  ===========
Stuck-at cell                                                 Yes       Yes           Yes
Address decoder fault, an address reaching another word       Yes       Partly (1)    Partly (1)
Coupling fault between two cells (state, idempotent,          Yes       Partly (2)    Partly (2)
inversion)
Bit-line neighbourhood fault, a cell following its two        No        Yes           Yes
bit-line neighbours when both hold its complement
Neighbourhood fault of type 1, a cell following its four      No        Yes           No
cross neighbours when all hold its complement
Bridge between two bits of one word                           No        No            No (3)
============================================================  ========  ============  ===========

1. The checkerboard finds it only when the two addresses differ in bit 1 XOR
   bit 0, and the row stripe only when they differ in bit 1, since the
   patterns depend on these bits alone.
2. Each pattern is written in one ascending pass, so a fault triggered by a
   transition shows only when its aggressor lies at the higher address, and
   a state coupling fault only when the pattern holds the aggressor in the
   coupling state.
3. Adjacent columns belong to different words, so this leaves out only
   bridges between columns that are not neighbours and between bits of the
   macro's data path.


13. Size estimate
=================

The flop estimate for a depth of 6 is given below.

=======================================================  ==========
Group                                                    Flops
=======================================================  ==========
Line capture buffer and entry table (6 x about 320)      1,920
Intervention buffer (2 x 8 x 32)                         512
PLRU (256 x 3)                                           768
Data bank registers                                      1,100
Crossing FIFOs                                           450
Tag pipeline, slots, ordering, registers, BIST, SPI      1,700
Total                                                    6,450
=======================================================  ==========

With about 22,000 other cells from synthesis, about 1,570 hold delay cells
at the macro inputs and about 950 clock tree buffers, the chip has about
31,000 cells. After scan replacement (63.5 um2 a flop) the cell area is about
0.63 mm2 at synthesis and about 0.75 mm2 after the clock tree and repair.
This is the figure that sets the core height in section 9.1.

One capture entry costs about 320 flops and 330 other cells, or about 0.024
mm2, which moves the core height by about 10 um. The effect of each legal
depth is given below.

===========  ======  ======  =================  ================
Depth        Flops   Cells   Cell area (mm2)    Core height (um)
===========  ======  ======  =================  ================
4            5,810   29,700  0.70               903
5            6,130   30,350  0.73               911
6            6,450   31,000  0.75               922
7            6,770   31,650  0.77               934
===========  ======  ======  =================  ================

Two entries carry the full castout rate (section 1.2), and the others hold
castouts whose fills wait. The chip is built with a depth of 7 (section
1.1), and the workload run shows no castout retry at the full rate. The
figures in this section are estimates made before the first synthesis.


14. RTL freeze
==============

The RTL is frozen at the figures below, which the routed layout of the frozen
RTL gives. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test, and coverage of 90 % of lines and branches
runs on every landing.

=================================  ===================================================
Item                               Value
=================================  ===================================================
Frozen RTL                         rtl/ of commit 3094f93, changed since only by
                                   the crossing FIFOs' read word registers
                                   (commits 6161ed4, 277c190 and f857fa9, for run
                                   19's setup report line at the tag macros)
Die outline                        5,208 um x 1,646 um (bus row on the 5,208 um edge)
Core inside the core ring          4,488 um x 922.32 um
Utilization, routed                53.9 % (cells without fill, and macros, over the core; run 17)
Standard cells, routed             42,218, 0.833 mm2 (run 17)
=================================  ===================================================

The outline follows from section 9.1, and the routed utilization of the
frozen RTL was within the 2 points that the floorplan allows around 52 %,
so the outline stays as it is. The floorplan keeps it for later netlists
(run 29: 53.3 % routed).


15. Spare cells
===============

The layout carries clusters of spare cells, so that a small logic fix can be
made in the metal and via masks alone. Releases 1.2 and 1.3 received them as
an ECO on the routed 1.1 database. From release 2.0 the placement stage
places them itself, after global placement, repair and legalization, and
every later stage carries them like any other cell. Every cell of a cluster,
tie cells included, is named ``spare_*``, and every spare and every tie net
is dont-touch, so no repair step sizes, buffers or removes them. Every input
is tied, every output is open, and no spare is in a scan chain. The cluster
numbers of 2.0 are not those of 1.2, so the names in section 15.6 refer to
the 1.3 layout.

15.1 Cluster content
--------------------

The content follows from the fix that the 1.1 counter ECO made. Its 244
copied gates fall into the classes below.

==========================================  =====  =====
Class (cells of the 1.1 ECO)                Cells  Share
==========================================  =====  =====
Inverters                                   64     26 %
NOR2 (with NOR2B)                           54     22 %
NOR3, NOR4                                  43     18 %
NAND2 (with NAND2B)                         34     14 %
NAND3, NAND4                                18     7 %
AOI21, AOI22, AOI221, AO21                  16     7 %
OAI21                                       9      4 %
AND2 to AND4                                6      2 %
==========================================  =====  =====

Every one of these is built from inverters, two-input NAND and NOR gates and
one AOI21 or OAI21 level, so those are the cluster's gates, with inverters
and two-input gates two of each. The 1.1 fix needed no multiplexer, adder or
new register, but a typical fix does: a select (MUX2), a counter's next
state (a counter bit is its own value XOR the carry, so XOR2) and one more
state bit. The spare flop is ``sg13g2_sdfrbpq_1``, the scan flop with
asynchronous reset that every register of the design uses. Every input is
tied low through ``sg13g2_tielo`` cells of at most 7 loads each (the
library's fanout limit is 8). One ``sg13g2_tiehi`` with its output open
gives a fix a logic 1, for example for ``RESET_B`` of a register without
reset.

==================  =====  ===========  ============
Cell                Count  Inputs       Area (um2)
==================  =====  ===========  ============
sg13g2_inv_1        2      2            10.89
sg13g2_nand2_1      2      4            14.52
sg13g2_nor2_1       2      4            14.52
sg13g2_a21oi_1      1      3            9.07
sg13g2_o21ai_1      1      3            9.07
sg13g2_mux2_1       1      3            18.14
sg13g2_xor2_1       1      2            14.52
sg13g2_sdfrbpq_1    1      5            63.50
sg13g2_tielo        4      (26 loads)   29.03
sg13g2_tiehi        1      (open)       7.26
Total               16     26           190.51
==================  =====  ===========  ============

One cluster serves a fix of up to ten gates and one flop. A larger fix, such
as the 244 gates of release 1.1, takes gates from several clusters or needs
a change of the base layers.

15.2 Reach
----------

A fix that moves a register input onto a spare gate adds a detour from the
logic to the cluster and back. The added delay is found at the slow corner by
the probe ``scripts/spare/reach.tcl`` (``make spare-reach``). A register
drives one spare gate over d um of wire, which drives a register input over
d um more, and the stage is compared with the direct register to register
stage (0.294 ns). The wire is the mean signal wire of the fit to the slow
corner's extracted SPEF (0.195 fF/um, 1.98 ohm/um over the routed Metal2 to
Metal5 nets), and the late derate is 1.05 as at sign-off. Every other input
of the gate is held so that the edge passes.

=====  ======  ======  ======  ======  ======  ======  ======
d      INV     NAND2   NOR2    AOI21   OAI21   MUX2    XOR2
(um)   (ns)    (ns)    (ns)    (ns)    (ns)    (ns)    (ns)
=====  ======  ======  ======  ======  ======  ======  ======
0      0.039   0.063   0.094   0.081   0.137   0.179   0.180
100    0.305   0.383   0.426   0.437   0.502   0.431   0.522
150    0.432   0.538   0.585   0.597   0.676   0.539   0.687
200    0.561   0.695   0.745   0.757   0.851   0.643   0.853
250    0.691   0.852   0.906   0.918   1.027   0.763   1.018
300    0.821   1.011   1.069   1.082   1.205   0.879   1.182
=====  ======  ======  ======  ======  ======  ======  ======

In release 1.1 (run 35's layout, slow corner, extracted), 7,151 of the 7,187
register inputs (99.5 %) have at least 0.86 ns of setup slack, and 6,775
(94.3 %) have at least 1.0 ns. The slowest spare gate adds 0.853 ns at 200
um, so a fix through any spare meets setup at 99.5 % of the register inputs
up to that distance. The limit is therefore 200 um of Manhattan distance
from the centre of every register of the core to the centre of the farthest
cell of its nearest cluster. Sites are planned to 170 um, and every cell of
the nearest cluster to 190 um (section 15.3), which leaves 10 um for
routing detours.

15.3 Count and places
---------------------

Cluster sites are found by query from the placed registers, once setup
repair and legalization have finished and before the placed database is
saved. A site is a point of a standard cell row, at least 30 um from the
row's ends, outside every macro, halo and channel blockage, and any point is
taken to its nearest site (snapped). The registers are taken in order of x,
then y. The first site is the first register snapped, and each next site is
the snapped register farthest from every site chosen so far, until the
planned count is reached. Then, for 30 rounds, every register joins its
nearest site (the lower index on a tie), and each site moves to the snapped
median x and y of its registers, or to their snapped Manhattan centre where
the median leaves one of them beyond 170 um. Because the sites follow the
median of the registers, the clusters are spread in proportion to the
registers around them.

The planned count is the smallest count from 56 (the count of release 1.2)
at which every register lies within 170 um of a site. On the 2.0 placement,
56 to 58 sites leave one register at 182.7 um, and 59 sites bring every
register within 169.6 um.

A cluster is placed as four groups, each a tie-low cell with the cells whose
inputs it holds, abutted in one free run of sites. The rows hold no filler
cells at this point, so the free runs are the empty sites between the placed
cells of each row, outside every macro, halo and channel blockage. Each
group takes the run where its farthest corner is nearest to the site, as
near the site's x as the run allows. No placed cell moves, and the placement
check is run again once the clusters are in. Where a register is then beyond
190 um of the farthest group end of its nearest cluster, a cluster is added
at that register, until none is, which leaves 10 um of the 200 um limit.

The figures of the 2.0 placement are given below. The placement stage
prints them and lists every site in its spare report.

=========================================================  ==============
Figure                                                     2.0 placement
=========================================================  ==============
Registers                                                  7,188
Sites planned                                              59
Worst register to its nearest site                         169.6 um
Clusters added for the 190 um bound                        2
Clusters                                                   61
Worst register to the farthest group end of a cluster      188.1 um
Worst register to the farthest cell centre of a cluster    186.5 um
Largest distance from a spare to its site                  37.6 um
Spare cells                                                976
Tie nets                                                   244
Spare cell area                                            11,621 um2
=========================================================  ==============

The distance to the farthest cell centre is the one that the distance check
of section 15.2 measures, and the check passes on the placed database with
no register beyond 200 um. Its worst register is
``u_core.u_tag_pipe.s2_word[3][10]``. The registers
and clusters per region are given below.

=========================================================  =========  ========
Region                                                     Registers  Clusters
=========================================================  =========  ========
Below the tag row (capture buffer, tag pipeline, order)    4,361      34
Between the tag macros (capture buffer, order)             725        6
Bank channel (BIST, data banks, intervention buffer)       1,815      18
West of the macro rows (CSR, SPI)                          184        2
East of the macro rows (intervention buffer)               103        1
Total                                                      7,188      61
=========================================================  =========  ========

The 61 clusters hold 976 cells of 11,621 um2. They raise utilization at
placement from 49.68 % to 49.96 % ((669,347 + 1,398,773) um2 over the
4,139,372 um2 core), and the projection after the tree and repairs is
51.1 %, inside the 2 points around 52 %. Because the clusters are placed
after the setup repair, the placed timing is that of the design without
them.

Later stages legalize around the spares as around any other cell, so a
spare can move by a few sites. At the scan stitch 13 of the 976 spares move,
by at most 6.7 um, and the farthest register stays at 186.5 um. The distance
check is therefore read again on the final layout.

15.4 Spare flops
----------------

A spare flop has ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` tied low
through its cluster's tie-low cell. It is held in reset, so its output is 0
in every mode. Its clock pin is an unclocked register pin for the timer, one
of 61, all named ``spare_*``, and the check for unconstrained endpoints
does not count it. No clock tree leaf may reach a spare flop, although the
trees are built with the spares in place. Joining one would add a load to a
leaf that may already drive 8 sinks and spend clock power on 61 flops that
do nothing. The clock and the reset are joined only by the fix
that uses the flop (section 15.5).

The scan stitch leaves every spare flop out of the chains, and the stage
stops if a spare flop has ``CLK``, ``SCD`` or ``SCE`` on any net other than
a tie net of its cluster. The 2.0 stitch puts 7,188 flops into the eight
chains and reports the 61 spare flops outside them. The layout check counts
spare flops apart and requires each unused one to have its scan enable held
by a tie-low cell.

15.5 Metal-only fix
-------------------

A fix that uses spares follows these steps on the released routed database:

1. Synthesize the changed RTL, compare the cones as for release 1.1, and map
   each new gate to a free spare of the same function in the nearest
   cluster. An inverter pair serves as a buffer. A constant 1 comes from the
   cluster's ``sg13g2_tiehi`` and a constant 0 from a tie-low net.
2. Disconnect each used input from its tie net, and connect the spares'
   inputs and outputs to the fix's nets. A tie net left with no load keeps
   its tie cell. Every net that gains a load stays within the fanout limit
   of 8. A used spare keeps its name. The equivalence check pairs a used
   spare flop with the reference register by function, and a rename would
   count in ``[frozen]`` as a removed and an added cell.
3. Join a spare flop's ``CLK`` to a leaf net of its own register's clock
   domain, never of another domain, and never behind a clock gate. The leaf
   must drive fewer than 8 sinks, from a ``sg13g2_buf_8`` or
   ``sg13g2_buf_16``, or from a ``sg13g2_buf_4`` with a branch of at most
   150 um (a longer branch on a weaker leaf stretches the edge of its other
   sinks beyond the tree's 0.17 ns). A ``sg13g2_buf_16`` leaf cannot be
   sized up by metal, so its edge at every sink is read again on the fixed
   layout and must stay within 0.17 ns. A register with reset takes
   ``RESET_B`` from a net of its domain's reset tree with fewer than 8 loads
   within reach, and a register without reset from the ``sg13g2_tiehi``.
   Where no such leaf or reset net lies within 200 um, the flop cannot be
   used by a metal-only fix.
4. A used spare flop is in no scan chain. It is stitched into a chain by
   metal (the chain table and the scan shift simulation change with it), or
   it is listed as a register outside scan in the release note.
5. Route only the changed nets: the new nets, the release's nets that gain
   or lose a pin, and the tie nets that lose a load. The router moves the
   neighbours of any net that it routes, so the routing runs in a session
   of its own, read from the DEF of the patched database, in which every
   other net is turned into special wiring with exactly its shapes, and the
   changed nets alone are routed. Their wiring is then spliced into the
   patched DEF, where every other net keeps its regular wiring, and the
   final database is read from that DEF. No held net is ever written back,
   so none can change, which the ``[frozen]`` count of rerouted nets shows.
   Where a changed net meets a held wire that it cannot pass, the fix takes
   its signal from another net of the same function rather than free the
   held one. Antennas on the changed nets are repaired by the router's
   layer changes alone, since a diode would be a new cell. The GDS is then
   streamed again, which regenerates the metal fill. With no cell added or
   moved, the base layers and their fill are those of the release, which
   the ``[frozen]`` keeps ``placement`` and ``base_layers`` and a layer by
   layer comparison of the two GDS files show.
6. Sign off as for a release, with the changed RTL's synthesis as the
   reference of the equivalence check. Setup, hold, recovery and removal
   are read in every mode and corner, before and after, because the joined
   clock leaf, reset net and scan enable net are routed again and their
   other sinks move too. The own clock tree check reads the joined leaves,
   and the scan shift simulation runs on the new chain table.

15.6 Release 1.3 fix
--------------------

Release 1.3 adds the ``irq`` polarity bit ``CTRL[8]`` (interface
specification, section 4.2) and sets ``REVISION`` to 0x00000103. Against the
1.1 synthesis, the 1.3 synthesis changes the function of three register
inputs (``irq``, ``rd_data[1]`` and ``rd_data[8]``) and adds one register,
``irq_active_low``. Its cones hold 66 gates, because synthesis restructures
them, but each change is a small term on nets that the 1.2 netlist already
has, as listed below. The strobe is the read strobe of the register file,
high in the core cycle of a read request.

====================  ======================================================
Register input        1.3 function in terms of 1.2 nets
====================  ======================================================
``irq_active_low``    ``req_wdata[8]`` in the cycle of a ``CTRL`` write
                      (``_10446_`` low), else its own value
``irq``               1.2 function (net ``net23925``, ahead of the buffer
                      that drives the long wire to ``irq``) XOR
                      ``irq_active_low``
``rd_data[1]``        1.2 input OR (strobe ``net17474`` AND address 0x07,
                      net ``eco_count_net_229``)
``rd_data[8]``        1.2 input OR (strobe ``net17474`` AND address 0x01,
                      net ``_10400_``, AND ``irq_active_low``)
====================  ======================================================

The fix takes eleven gates and the flop from three clusters, as shown in
the table below. Cluster 15 lies amid the register file, 8 um from
``rd_data[1]``, cluster 17 lies 112 um from ``rd_data[8]``, and cluster 57
between the two, where the term of ``rd_data[8]`` is formed. Every used
spare lies within the 200 um reach of section 15.2 of a register that its
cone feeds or is fed from (``ECO_STEP=patch`` of the fix's script prints
each distance and stops beyond it).

================  ==========  ====================================================
Spare             Function    Pins
================  ==========  ====================================================
spare_15_flop_0   flop        ``D`` from the MUX2, ``Q`` is ``irq_active_low``
spare_15_mux2_0   MUX2        ``A0`` ``req_wdata[8]``, ``A1`` ``irq_active_low``,
                              ``S`` ``_10446_``
spare_15_xor2_0   XOR2        ``A`` ``net23925``, ``B`` ``irq_active_low``,
                              ``X`` into the buffer of the long wire to ``irq``
spare_15_inv_0    INV         ``A`` the 1.2 ``rd_data[1]`` input
spare_15_nand2_0  NAND2       ``A`` strobe, ``B`` address 0x07
spare_15_nand2_1  NAND2       The two above, ``Y`` into ``rd_data[1]``
spare_57_nand2_0  NAND2       ``A`` address 0x01, ``B`` ``irq_active_low``
spare_57_inv_0    INV         The NAND2 above
spare_57_nand2_1  NAND2       ``A`` strobe, ``B`` the INV above
spare_17_inv_0    INV         ``A`` the 1.2 ``rd_data[8]`` input
spare_17_nand2_0  NAND2       The INV above and ``spare_57_nand2_1``, ``Y`` into
                              the 1.1 sink buffer of ``rd_data[8]``
================  ==========  ====================================================

The flop's clock comes from ``clknet_leaf_55_clock_region_lower_net_regs``,
an ungated core leaf of 5 sinks driven by a ``sg13g2_buf_16``, whose nearest
sink (``pass_q[7]``) lies 167 um from the flop. No core leaf with a free
sink lies nearer, because the register leaves of the register file all
drive 8. The flop holds its value through the MUX2, so its own hold path is
the flop, the MUX2 and back. ``RESET_B`` comes from ``reset_tree_net_114``
of the core reset tree (5 loads, driven from 86 um), which also resets
``irq_enable[0]``. The flop is stitched into chain 2 between
``wb_tag[0][6]`` (position 697) and ``rd_data[1]`` (position 698), which
stand 14 um and 8 um from it, with ``SCE`` from ``net21794`` (5 loads), so
chain 2 grows from 1,112 to 1,113 flops. At the fast corner in shift mode
the clocks of the three flops arrive within 30 ps of each other in 1.2
(1.253, 1.226 and 1.240 ns at ``wb_tag[0][6]``, ``pass_q[7]`` and
``rd_data[1]``).

Only the changed nets are routed again (section 15.5, step 5): the eleven
new nets, the twelve 1.2 nets that gain or lose a pin (the clock leaf, the
reset net and the scan enable net among them), and the seven tie nets of
the three clusters that lose a load. Two first choices of a 1.2 net were
given up because the changed net met a held wire at one of its old pins:
``net17422`` for the inverted strobe of ``rd_data[8]``, and
``eco_count_net_224`` for its strobe. ``net17474``, which ``rd_data[1]``
takes anyway, serves both bits. Only the masks of Metal1 to Metal5 and
their vias may change. TopMetal1, TopMetal2, their vias and every layer
below Metal1 stay those of 1.2.
