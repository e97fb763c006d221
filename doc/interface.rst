..
   ---------------------------------------------------------------------------
   interface.rst
   Zlin-L2VC behaviour at its pins and registers
   ---------------------------------------------------------------------------

=====================================
Zlin-L2VC interface specification
=====================================

Zlin-L2VC is a 32 KB, 4-way shared L2 victim cache that sits on the
multiplexed snooping bus of up to four MCUs. It captures every line that a
processor casts out or writes back, and answers a later read of a held line by
intervention, ahead of memory. Lines held in the chip are always clean: a
castout that is not retried also updates memory, so the chip may drop or
decline any line at any time without loss.

This document defines everything that can be seen at the pins and through the
SPI registers. The testbench and the reference model are written from it.

1. Pins
=======

The chip has 58 signal pads and 20 supply pads. The signal pads are listed in
the table below. All bus pins are referred to the rising edge of ``bus_clk``,
and the SPI pins to the rising edge of ``spi_sck``.

=================  =====  ===========  ==================================================
Pin                Width  Direction    Function
=================  =====  ===========  ==================================================
``bus_clk``        1      in           Bus clock, 20 to 40 MHz
``bus_ad``         32     inout        Multiplexed address and data
``bus_par``        4      inout        Odd parity of each byte lane of ``bus_ad``
``bus_ts_n``       1      in           Transfer start, low for one cycle per address phase
``bus_tt``         3      in           Transfer type, valid with ``bus_ts_n``
``bus_rdy_n``      1      inout        Data beat valid, driven by the data source
``bus_shd_n``      1      inout        Shared snoop response, open drain
``bus_dty_n``      1      inout        Dirty snoop response, open drain
``bus_rty_n``      1      inout        Retry snoop response, open drain
``bus_req_n``      1      out          Bus request for a data tenure
``bus_gnt_n``      1      in           Bus grant, low for one cycle
``spi_sck``        1      in           SPI clock, mode 0, up to 10 MHz
``spi_cs_n``       1      in           SPI chip select
``spi_mosi``       1      in           SPI data in
``spi_miso``       1      out          SPI data out, high impedance while ``spi_cs_n`` is high
``core_clk``       1      in           Core clock, 80 to 120 MHz
``rst_core_n``     1      in           Core domain reset, active low
``rst_bus_n``      1      in           Bus domain reset, active low
``rst_spi_n``      1      in           SPI domain reset, active low
``test_mode``      1      in           Test mode, 0 in functional use
``scan_en``        1      in           Scan shift enable, 0 in functional use
``irq``            1      out          Interrupt level, polarity set by ``CTRL[8]`` (section 4.2)
=================  =====  ===========  ==================================================

The three clocks are mutually asynchronous. The response pins
``bus_shd_n``, ``bus_dty_n`` and ``bus_rty_n`` are only ever driven low or
released, and the board pulls them high. Every other bidirectional pin is
driven by the chip only in the cycles stated below and released otherwise.

2. Bus transfers
================

2.1 Address phase
-----------------

An address phase is a cycle in which ``bus_ts_n`` is sampled low. In the text
below, A is the rising edge of ``bus_clk`` at which it is sampled. At edge A,
``bus_ad[31:5]`` holds the line address, ``bus_ad[4:0]`` is ignored, and
``bus_tt`` holds the transfer type. Address phases may occur on consecutive
cycles, except that no address phase may occur during a data tenure.

The transfer types are listed in the table below.

======  ==============  ===========  ===========================================
tt      Name            Data beats   Meaning
======  ==============  ===========  ===========================================
0       ``READ``        8, later     Line read that may be taken shared
1       ``RFO``         8, later     Line read for ownership
2       ``KILL``        none         Invalidate other copies before a write
3       ``WRITE``       1, at A+1    Single-beat write to memory
4       ``CASTOUT``     8, A+1..A+8  Modified line cast out, the writer drops it
5       ``WRITEBACK``   8, A+1..A+8  Modified line written back, the writer keeps
                                     a clean copy that may be exclusive
6       ``READ_ONCE``   1, later     Uncached single-beat read
7       reserved        none         Ignored
======  ==============  ===========  ===========================================

A line address selects one of 256 sets with ``bus_ad[12:5]`` and is compared
with the 19-bit tag ``bus_ad[31:13]``.

2.2 Parity
----------

``bus_par[i]`` covers ``bus_ad[8i+7:8i]``. Each lane's eight bits and its
parity bit together hold an odd number of ones. The chip checks parity on
every address phase that it accepts and on every data beat that it captures,
and drives correct parity on every beat that it sources. ``bus_tt`` and the
control pins carry no parity.

2.3 Write data
--------------

A ``CASTOUT`` or ``WRITEBACK`` is followed by its eight data beats at edges
A+1 to A+8, each with ``bus_rdy_n`` low. Beat k holds bytes 4k to 4k+3 of the
line, with byte 4k on ``bus_ad[7:0]``. The next address phase can come at
A+9, so one castout per nine bus cycles is the full rate of the bus, and the
chip sustains it without retry.

A ``WRITE`` has one beat at A+1. The chip does not capture it.

2.4 Snoop response window
-------------------------

Every agent answers the address phase at A in the cycle that ends at edge
A+10. The chip drives its response pins low from edge A+9 and releases them
at edge A+10. At edge A+10 every agent, the chip included, samples the
combined responses. This sampled value is the window outcome.

=================  =================================================================
Sampled low        Meaning
=================  =================================================================
``bus_rty_n``      The transfer is void for every agent. The master repeats it later
``bus_dty_n``      Not retried: an agent supplies the read data and memory does not
``bus_shd_n``      Some agent keeps a copy, so the reader takes the line shared
=================  =================================================================

The chip answers an accepted address phase as in the table below, where the
first row that applies is taken. A live entry is a captured castout or
write-back of the same line that has not yet been installed or cancelled.

==========================  ===========================================  ===================
Type                        Condition                                    Chip drives low
==========================  ===========================================  ===================
any                         address parity error                         ``rty``
any                         chip result not ready by edge A+9            ``rty``
``READ``                    matches a live entry                         ``shd``
``READ``                    hit on a guarded line (section 2.6)          ``shd``
``READ``                    hit, an intervention buffer is free          ``shd`` and ``dty``
``READ``                    hit, both intervention buffers in use        ``shd``
``READ``                    miss                                         none
``CASTOUT``, ``WRITEBACK``  no capture entry free                        ``rty``
``CASTOUT``, ``WRITEBACK``  a beat missing (``bus_rdy_n`` high) or a     ``rty``
                            beat with a parity error in A+1..A+8
``CASTOUT``, ``WRITEBACK``  otherwise                                    none
``RFO``, ``KILL``,          any                                          none
``WRITE``
``READ_ONCE``, reserved     any                                          none
==========================  ===========================================  ===================

The chip never drives ``bus_dty_n`` except when it offers intervention. When it
does, the sampled ``bus_dty_n`` carries no information about other agents
(section 2.6 explains why no other agent can then hold the line modified).

An intervention buffer is in use from the lookup that offers it. A served
read holds it until edge G+9, at which its last beat is sampled (section
2.7). A read whose outcome is retried frees it at edge A+11, and a read
answered with ``rty`` because its result came too late frees it at the edge
after that result reaches the bus interface, which is edge A+10 or later. A
``READ`` sampled at the edge before the buffer is freed, or later, finds it
free. Every ``READ`` after a tenure therefore finds the buffer of the read
served in it free, and every ``READ`` sampled at edge A+10 or later finds
free the buffer of a read at A whose outcome was retried.

A capture entry is in use from the address phase of its castout until the
core frees it and the bus interface has seen the free. The core frees it
within five core cycles after its install, or one core cycle after it has
been cancelled and its outcome is known, and later only where intervention
reads of the data macros hold up the install's data write. A castout sampled
more than three bus cycles after the core frees the entry can take it.

2.5 Effect on the cache
-----------------------

At the lookup of an accepted address phase, before its outcome is known:

* ``RFO``, ``KILL`` and ``WRITE`` invalidate a hit line and cancel every live
  entry of that line.
* ``CASTOUT`` and ``WRITEBACK`` invalidate a hit line, cancel every older live
  entry of that line, and become a live entry themselves. Invalidating the old
  copy at once is safe because it is clean, and it keeps an older copy from
  reappearing if this castout is retried.
* A ``READ`` hit updates the pseudo-LRU state of its set.

After the outcome at edge A+10:

* A ``CASTOUT`` or ``WRITEBACK`` that was retried is cancelled. One that was not
  retried is confirmed, and is installed once all earlier entries have been
  installed or cancelled. ``WRITEBACK`` lines are installed guarded.
* A ``READ`` for which the chip offered intervention is served by the chip if
  it was not retried (section 2.7), and dropped otherwise.
* A ``READ`` for which the chip did not offer intervention and whose outcome
  has ``bus_dty_n`` low and ``bus_rty_n`` high shows another agent holding the
  line modified. The chip invalidates its copy and cancels every live entry of
  that line.
* A ``READ`` hit on a guarded line whose outcome has both ``bus_dty_n`` and
  ``bus_rty_n`` high clears the guard.

An install writes the line into the lowest-numbered invalid way of its set,
or, when all four ways are valid, into the way that the set's tree pseudo-LRU
state names. An install updates the pseudo-LRU state.

An install is a lookup of its own, which the chip makes only when no request
or outcome waits in the core and no other lookup or install is in progress.
A confirmed entry therefore waits to install while address phases that the
chip looks up come on consecutive bus cycles, with ``core_clk`` at most three
times ``bus_clk``. If every older entry has been installed or cancelled by
edge A+10, and the chip looks up no other address phase sampled from edge
A+1 to A+12, a confirmed entry installs within 1 bus and 8 core cycles after
edge A+10, so a ``READ`` of its line sampled at edge A+13 or later sees the
install (chip specification, section 2.3).

2.6 Guarded lines
-----------------

A processor that writes a line back keeps a clean copy, which it may hold
exclusive and then change without a bus transfer. The chip cannot tell that
owner's ``bus_dty_n`` from its own, so it never offers intervention on a line
installed from a ``WRITEBACK`` (a guarded line). Reads of a guarded line get
``shd`` only. The first such read whose outcome is neither retried nor dirty
proves that no agent holds the line exclusive, because every holder has then
seen a shared read, so the guard is cleared and later reads may be served by
intervention. A line installed from a ``CASTOUT`` is not guarded, since its
writer kept no copy. Any later holder obtains it through a read that the chip
answers with ``shd``, so no other agent can hold an unguarded line that the
chip holds modified without a ``RFO`` or ``KILL`` that invalidates it here.

2.7 Intervention data tenure
----------------------------

For each read that the chip serves, the chip drives ``bus_req_n`` low from
edge A+12, so that it is first sampled low at A+13, and holds it low until
the grant. The arbiter answers with ``bus_gnt_n`` low for one cycle, sampled
at edge G. The chip releases ``bus_req_n`` at edge G+1 and drives the eight
beats of the line, with correct parity and ``bus_rdy_n`` low, so that they
are sampled at edges G+2 to G+9. It drives ``bus_ad``, ``bus_par`` and
``bus_rdy_n`` only from edge G+1 to edge G+10. The arbiter must not grant any
agent from edge G+1 to G+9, and no address phase may occur from edge G+1 to
G+10. The chip serves reads in the order of their address phases. For a read
with a tenure ahead of it, ``bus_req_n`` goes low at edge G+11 of that tenure
if that is later than A+12. A grant sampled while ``bus_req_n`` is high is
ignored.

Data for reads that the chip does not serve comes from memory or another
agent in their own tenures, which the chip ignores.

2.8 Requests that meet on one line or resource
----------------------------------------------

The outcomes below follow from sections 2.4 to 2.7. The bus order is the order
of address phases, and a window outcome counts at edge A+10.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
``READ`` of X while a castout of X is      ``shd`` only, even if the tags hold an older copy
live
Two castouts of X, second before the       The first entry is cancelled at the second's
first installs                             lookup. If the second is retried, the chip holds
                                           no copy and memory has the first's data
Castout of X, then ``KILL``, ``RFO`` or    The entry is cancelled and no copy stays
``WRITE`` of X before it installs
``READ`` of X served by intervention,      The read was ordered first, so it gets the line as
then ``KILL`` of X before delivery         it was at its lookup. The copy is invalidated
``READ`` of V in the cycles around an      The lookup sees the install, so V misses.
install that evicts V                      Intervention data is never taken from a way that
                                           a later install has overwritten
Install that evicts V while a read of V    The install waits until the read's data has left
is being served                            the data macros
Two reads hit, one intervention buffer     The first gets ``shd`` and ``dty``, the second
free                                       ``shd`` only
``READ`` outcome dirty from another agent  The copy is invalidated and live entries of X
                                           cancelled
Castout with all capture entries in use    ``rty``
Castout after a retried castout of the     Treated as new
same line
=========================================  =================================================

Within these rules the chip may decline to capture or to intervene only for
the reasons given in section 2.4. Any order of installs and lookups of
different sets is allowed, since they cannot be told apart at the pins.

2.9 Behaviour assumed of the other agents
-----------------------------------------

The guard rule and the outcome rules are sound only if every other agent on
the bus behaves as listed below. The protocol model of this chip checks them
together with the chip's rules, except the one on ``READ_ONCE``, which the
model leaves out (Zlin-L2VC protocol models, section 4).

* A processor holding a line modified answers a ``READ`` with ``dty`` and
  ``shd``, supplies the line, keeps it shared, and memory takes the line from
  that data tenure.
* A processor holding a line exclusive and clean drops it to shared when it
  sees a ``READ`` of it.
* A processor holding a line modified answers ``RFO`` with ``dty`` and hands
  the line over modified, and retries ``KILL`` and ``WRITE`` of it.
* A processor whose own castout or write-back of a line has not reached its
  window yet retries every other address phase of that line.
* A processor holding a line modified answers a ``READ_ONCE`` of it either
  with ``dty``, supplying the word and keeping the line modified, or with
  ``rty``, casting the line out before the repeat.

An owner that let memory take its data on a ``READ_ONCE`` and kept the line
shared would leave the chip's guarded copy older than memory, and the next
``READ`` with a clean outcome would clear its guard. A ``READ_ONCE`` has a
single beat, so it cannot carry the line, and under both behaviours above
the chip's copy is invalidated or replaced before it can be served.

2.10 Detail rules
-----------------

The following rules settle cases that the tables above leave open.

1. A ``READ`` that matches a live entry and hits a guarded copy clears the
   guard when its outcome is clean. A ``READ`` that misses never clears a
   guard, even one that a later install sets.
2. A ``READ`` whose result missed edge A+9 is answered with ``rty``, but its
   lookup still has its effects on the cache. It is never served, and an
   intervention buffer that its lookup took is freed as section 2.4 gives.
3. A ``CASTOUT`` or ``WRITEBACK`` with a bad or missing beat still has its
   lookup effects (section 2.5) and is then cancelled by its own ``rty``. A
   phase with an address parity error has no effect on the cache.
4. A capture entry stops being live when its line is installed. A ``READ``
   looked up after the install may be served by intervention.
5. A window outcome sampled at edge E takes effect before the address phase
   sampled at the same edge E, for the chip as for every other agent.
6. A write frame whose edge 40 has passed is carried out even if
   ``rst_spi_n`` falls before the frame ends.
7. A frame is refused if ``rst_core_n`` or ``rst_spi_n`` is low at one of its
   rising edges, or that edge is one of the first two after the later of the
   two pins rose, and so is the frame after one whose third or later edge was
   so. Rising edges are counted across frames. A master repeats every refused
   frame.

3. SPI port
===========

3.1 Frames
----------

The port is an SPI slave in mode 0. ``spi_mosi`` is sampled at each rising
edge of ``spi_sck``. The chip changes ``spi_miso`` at rising edges, so the
master samples at edge n+1 the bit launched at edge n. ``spi_miso`` is driven
while ``spi_cs_n`` is low and is 0 where no bit is defined. Every frame
starts with ``spi_cs_n`` falling while ``spi_sck`` is low. Edges are counted
from 1 in each frame. Bits are sent most significant first.

A write frame is shown in the table below.

=========  ======================================================
Edges      Content
=========  ======================================================
1 to 8     Command: bit 7 is 0, bits 6 to 0 are the register address
9 to 40    Write data, bit 31 first
41         ``spi_miso`` is 1 if the write was accepted, else 0
=========  ======================================================

A read frame is shown in the table below.

=========  ======================================================
Edges      Content
=========  ======================================================
1 to 8     Command: bit 7 is 1, bits 6 to 0 are the register address
9 to 16    Turnaround, ``spi_mosi`` ignored, ``spi_miso`` 0
17 to 48   Read data on ``spi_miso``, bit 31 first
49         ``spi_miso`` is 1 if the data is valid, else 0
=========  ======================================================

The turnaround byte gives the core-domain register read 800 ns at 10 MHz. A
write takes effect after edge 40 and only then. A frame that ends (``spi_cs_n``
high) before edge 40 has no effect, and so has every frame after a cut frame
only in so far as it is itself incomplete. Edges after the last defined one
are ignored. Reads have no side effect. The master must leave ``spi_cs_n``
high for at least one ``spi_sck`` period between frames.

3.2 Not ready
-------------

The SPI port learns that the core and SPI domains have left reset only from
``spi_sck`` edges. A frame around a reset of either domain is not accepted
(status bit 0, no write, read data meaningless) in the cases of section
2.10, rule 7, apart from a write under rule 6, and the master repeats it.

4. Registers
============

Registers are 32 bits wide, at word addresses 0 to 127. Unlisted addresses
read 0 and ignore writes. All registers are in the core domain and are reset
by ``rst_core_n``. ``CTRL`` and ``SCRATCH`` reset to 0. Bits that the table
below does not list must be written 0, because a later release may give them
a meaning, as release 1.3 did with ``CTRL[8]``.

=======  ===============  ======  ==========================================================
Address  Name             Access  Content
=======  ===============  ======  ==========================================================
0x00     ``ID``           R       0x5A4C3256
0x01     ``CTRL``         R/W     [0] write 1 to start BIST, reads 0. [7:4] interrupt enable
                                  for each bit of ``EVENT``. [8] ``irq`` polarity, 0 active
                                  high, 1 active low (section 4.2)
0x02     ``STATUS``       R       [0] ready, [1] BIST busy, [2] BIST done since reset, [3] all
                                  12 macros passed the last finished BIST, [4] bus domain
                                  out of reset
0x03     ``BIST_PASS``    R       [3:0] tag macros of ways 0 to 3, [11:4] data macros, bit
                                  4+2w for the low and 5+2w for the high half of way w. 0
                                  until a BIST has finished
0x04     ``EVENT``        R/W1C   [0] address parity error, [1] data parity error in a
                                  castout beat, [2] tag parity error, [3] BIST finished. A
                                  missing castout beat sets no bit. An event in the cycle
                                  of its clear leaves the bit set
0x05     ``COUNT``        R, WC   [15:0] lines installed, [31:16] interventions offered.
                                  Each holds at 0xFFFF. A write clears both, whatever its
                                  data (section 4.1)
0x06     ``SCRATCH``      R/W     Any value
0x07     ``REVISION``     R       [15:8] major revision, [7:0] minor revision. 0x00000103
                                  in releases 1.3 and 2.0
=======  ===============  ======  ==========================================================

``BIST_PASS`` and ``STATUS[3]`` keep the last finished run's result until the
next run finishes.

Release 2.0 is a new layout of release 1.3 with the same registers, pins
and behaviour, so it keeps ``REVISION`` at 0x00000103 and ``ID``
unchanged, as release 1.2 kept the value of 1.1; the releases are told
apart by the marking of the package, not by software. Earlier releases
differ in two registers. In releases 1.1 and 1.2,
``CTRL[8]`` reads 0 and ignores writes, so ``irq`` is always active high, and
``REVISION`` reads 0x00000101. Release 1.0 also lacks the ``COUNT`` rules:
its counters wrap from 0xFFFF to 0 and ignore writes, and address 0x07 is
unlisted there and reads 0. Software tells the releases apart by a read of
``REVISION`` whose status bit is 1, which gives 0 only in release 1.0. The
data of a refused read is meaningless (section 3.2).

``irq`` is asserted while any bit of ``EVENT`` and its enable in
``CTRL[7:4]`` are both 1. It is driven high when asserted and low otherwise
with ``CTRL[8]`` at 0, and the other way round with ``CTRL[8]`` at 1.

4.1 Counters
------------

A line is counted when the tag pipeline looks up its install, and an
intervention when the lookup of a ``READ`` hit offers it (section 2.4). A read
that is answered with ``rty`` because its result was late may be counted.
Each 16-bit counter stops at 0xFFFF and stays there until it is cleared. A
read of ``COUNT`` returns both counters as they were in one core cycle between
edges 8 and 9 of the read frame.

A write frame to ``COUNT`` that is accepted at edge 40 clears both counters in
the one core cycle in which the write takes effect, between edges 40 and 41.
The written data is ignored. A refused frame (status bit 0) and a frame cut
before edge 40 clear nothing. Note that an ``rst_spi_n`` pulse after edge 40
hides the status bit of a write that has already taken effect (section 2.10,
rule 6). The table below gives the outcome where an event meets a clear or a
reset.

==========================================  =============================================
Case                                        Outcome
==========================================  =============================================
Event in the core cycle of the clear        The counter reads 1 afterwards, because the
                                            event is counted after the clear
Event while the counter is at 0xFFFF        The counter stays at 0xFFFF
Event in the cycle of the clear, counter    The counter reads 1
at 0xFFFF
Event within a few core cycles of the       Counted before or after the clear. The core
clear, seen at the pins                     cycles of both are not visible at the pins
Event while ``rst_core_n`` is low           Not counted. Both counters read 0 after the
                                            reset
Write frame to ``COUNT`` across a core      Refused (section 3.2). Both counters are 0
reset                                       from the reset, and the repeated frame clears
                                            what was counted since
Install pending when ``rst_bus_n`` falls    May or may not be counted. Both counters keep
                                            their values
==========================================  =============================================

4.2 Interrupt polarity
----------------------

The pin is driven by one core register, which takes the level from
``EVENT``, ``CTRL[7:4]`` and ``CTRL[8]`` at each core clock edge. A change of
any of them therefore reaches the pin one core cycle after it takes effect.
A write frame to ``CTRL`` takes effect between edges 40 and 41 (section
3.1), and sets the enables and the polarity in the same core cycle. Bits
[7:4] and [8] read back as written, and the other bits as before.

The ``irq`` register is reset to 0 by ``rst_core_n``, and so is ``CTRL``.
The pin is therefore low during a core reset in either setting, and low
after it until software writes ``CTRL``. A board that takes ``irq`` into
an active-low input sees it asserted over that time and must ignore it
until ``CTRL[8]`` has been written with 1. The table below gives the outcome
where the polarity meets an event, a clear or a reset.

=============================================  =============================================
Case                                           Outcome
=============================================  =============================================
``CTRL[8]`` flipped in the core cycle in       In the next core cycle the pin shows the old
which an event is set                          polarity of the state without the event. From
                                               the cycle after, it shows the new polarity
                                               with the event
``CTRL[8]`` flipped in the core cycle of an    Cannot occur. An ``EVENT`` clear is a write
``EVENT`` clear                                frame of its own, and frames are carried out
                                               one at a time, so the two take effect in
                                               frame order, each one core cycle ahead of
                                               the pin
``CTRL[8]`` flipped with no event enabled      The pin changes level one core cycle after
                                               the write takes effect
Enables and polarity written in one frame      Both act in the same core cycle, with no
                                               cycle of the new enables at the old polarity
Write frame to ``CTRL`` across a core          Refused (section 3.2). ``CTRL[8]`` stays 0
reset                                          from the reset, and the pin stays low until a
                                               repeat of the frame is accepted, which may
                                               take more than one repeat (section 2.10,
                                               rule 7). The pin changes one core cycle
                                               after the accepted write takes effect
``rst_core_n`` low with ``CTRL[8]`` at 1       The pin goes low with the reset, whatever
and traffic running                            events are pending. After the reset it stays
                                               low, active high, until ``CTRL`` is
                                               written again
``rst_core_n`` falls with ``CTRL[8]`` at 1     The pin may pulse high once, for less than
and an enabled event pending                   the spread of the core reset tree, because
                                               ``CTRL[8]`` can be reset before the ``irq``
                                               register. A board must not take it as an
                                               edge while the reset is asserted
``rst_spi_n`` low after edge 40 of a           The write is carried out (section 2.10, rule
``CTRL`` write frame                           6), and the pin changes one core cycle after
                                               it, although the status bit reads 0. A
                                               repeat writes the same value
``rst_bus_n`` low, or ``rst_spi_n`` low        No effect on ``CTRL`` or the pin. A frame cut
before edge 40                                 before edge 40 is not carried out
=============================================  =============================================

5. Resets
=========

Each domain has its own reset pin. Each reset is asserted asynchronously and
released in its own domain. Every reset must be held low for at least 200 ns,
with ``core_clk`` and ``bus_clk`` running at any frequency of section 1.
``spi_sck`` need not run.

==================  ========================================================================
Reset               Effect
==================  ========================================================================
``rst_core_n``      Registers, tag pipeline, ordering unit, data banks and BIST return to
                    their reset state. The cache contents are discarded. The bus interface
                    stops accepting address phases, drives ``rty`` for every accepted
                    phase still waiting for a result, and completes every intervention
                    whose ``dty`` it has driven or will drive from a result already
                    received. SPI frames are refused (section 3.2)
``rst_bus_n``       The bus interface releases every pin, forgets every accepted phase,
                    capture and intervention, and stops accepting address phases. The core
                    discards the cache contents. Registers keep their values
``rst_spi_n``       A frame in progress is refused and ``spi_miso`` is driven low.
                    Registers and the cache keep their state
==================  ========================================================================

An address or data parity error in the last two bus cycles before
``rst_bus_n`` falls may not set its bit in ``EVENT``. For a data parity error
these cycles are counted from the last beat of its castout, because
``EVENT[1]`` is set after that beat.

After a core or bus reset the core cancels every capture entry, frees both
intervention buffers and writes all 256 sets invalid, one set per core
cycle. It starts at its third edge after ``rst_core_n`` rises, or, for a bus
reset alone, at its third edge after ``rst_bus_n`` falls, while the bus
domain is still in reset. It raises ready (``STATUS[0]``) once the 256 sets
are written and the bus domain is out of reset and quiet, with every
accepted phase answered and every committed intervention delivered. The bus
interface accepts address phases from its second edge after ready rises, up
to 50 ns later at 40 MHz. The times of ready are given below, in core edges and at 120 MHz and 40 MHz, for
resets alone and with nothing left to deliver. Each of them can be one edge
later after a metastable capture in a synchronizer.

===================  ==========================================  ================================
Reset                ``STATUS[0]`` rises at                      At 120 MHz and 40 MHz
===================  ==========================================  ================================
``rst_core_n``       Core edge 264 after ``rst_core_n`` rises    2.20 us after the rise
``rst_bus_n``        The later of core edge 264 after            2.20 us after the fall (2.0 us
                     ``rst_bus_n`` falls, and the third core     after a 200 ns reset ends), or
                     edge after the bus domain's third edge      within 0.1 us after the rise
                     after it rises                              for a reset of over 2.1 us
===================  ==========================================  ================================

An address phase that is not accepted gets no response and has no effect on
the chip. A reset of one domain while the other is running is
allowed at any time.

6. Memory BIST
==============

Writing 1 to ``CTRL[0]`` starts BIST unless it is busy. The chip drops ready,
answers every accepted phase, completes every committed intervention, and
waits until its pipeline is empty. It then switches all twelve macros to
their BIST ports and tests them in parallel at the core clock, in this order:
March C-, a checkerboard, its inverse, and a row-stripe pattern with its
inverse. When it has finished it switches the macros back, writes all sets
invalid, sets ``STATUS[2]``, ``STATUS[3]``, ``BIST_PASS`` and ``EVENT[3]``, and
raises ready. The cache is empty afterwards. A BIST run takes about 80 us.
BIST runs whether or not the bus domain is in reset, a bus reset does not
end it, and ready rises once both domains are out of reset.

7. Test mode
============

With ``test_mode`` high, each reset pin drives its domain's reset directly,
``spi_cs_n`` does not reset the SPI frame logic, the macros stay on their
functional ports with every enable held off while ``scan_en`` is high, and
clock gates are forced on while ``scan_en`` is high. Eight scan chains run
from ``bus_ad[7:0]`` (inputs) to ``bus_ad[15:8]`` (driven outputs). In
functional use ``test_mode`` and ``scan_en`` must be held low.

Because chip select does not reset the SPI frame logic in test mode, a
master that uses the SPI port then pulses ``rst_spi_n`` before each frame,
never inside one, since in test mode the pin also restarts the frame count.
In test mode a frame is refused only if ``rst_core_n`` or ``rst_spi_n`` is
low at one of its rising edges. A BIST run started while ``test_mode`` is high
leaves the macros on their functional ports, so it finishes with every bit
of ``BIST_PASS`` at 0 and ``STATUS[3]`` at 0.


8. Pin timing
=============

8.1 Board model
---------------

The chip is timed against a board on which every output and bidirectional
pin carries 10 pF. The board drives the input side of each pin as listed
below.

=========================================  ==========================================  =====
Pins                                       Board drive                                 Load
=========================================  ==========================================  =====
The 40 ``inout`` pins of section 1         Edge of the other agent's pad, section 8.2  10 pF
``bus_req_n``, ``spi_miso``, ``irq``       None                                        10 pF
Every input-only pin, the clocks included  ``sg13g2_buf_4``                            None
=========================================  ==========================================  =====

8.2 Edge at the bidirectional pins
----------------------------------

The 12.5 ns input delay of a bus input contains the other agent's clock to
output into the 10 pF of the board. A driving cell at a bidirectional pin
would charge that load a second time, which at the slow corner adds about
10 ns of driver delay and a 13 ns edge. These 40 pins are therefore given the
edge that the kit's bidirectional 30 mA pad (``sg13g2_IOPadInOut30mA``)
produces from ``c2p`` into 10 pF, read from the ``pad`` pin's transition
tables. The table below gives the edge at each corner. Over the tables'
input transitions (0.02 to 2.5 ns) it changes by less than 0.01 ns, and the
largest value is given for the slow and typical corners, the smallest for
the fast corner.

============================  ===========  ===========
Corner (core, I/O supply)     Rise (ns)    Fall (ns)
============================  ===========  ===========
Slow, 1.08 V, 3.0 V, 125 C    2.442        2.508
Typical, 1.2 V, 3.3 V, 25 C   1.624        1.644
Fast, 1.32 V, 3.6 V, -40 C    1.183        1.194
============================  ===========  ===========

A constraint set holds one edge for each of setup and hold, so the slow
corner's edges are used for setup and the fast corner's for hold at every
corner. At the typical corner they bound the pad's own edge.

Release 1.0's constraints give each pin these four edges. Release 1.1's
constraints bound both edges of each limit by one value, 2.508 ns for setup
and 1.183 ns for hold, because a constraint writer that reads them back
drops an input transition whose four values all differ. The bound is at most
0.066 ns slower for setup and 0.011 ns faster for hold than the edge it
replaces.
