..
   ---------------------------------------------------------------------------
   microarchitecture.rst
   Units, crossings and internal interfaces of Zlin-L2VC
   ---------------------------------------------------------------------------

====================================
Zlin-L2VC microarchitecture
====================================

This document fixes the split of the logic into modules and the signals that
pass between them. Pin behaviour is defined in the interface specification;
where the two seem to differ, the interface specification wins.

1. Hierarchy
============

The chip top ``zlin_l2vc`` holds the 78 pads and one instance ``u_core`` of
``zl_core``, which holds all logic and the twelve SRAM wrappers. Module names,
instance names and clock domains are listed in the table below.

====================  ==================  ======  =============================================
Module                Instance in core    Domain  Content
====================  ==================  ======  =============================================
``zl_bus_if``         ``u_bus_if``        bus     Address capture, parity, slots, outcomes,
                                                  capture control, data tenure, pad controls
``zl_snarf_buf``      ``u_snarf_buf``     bus/c   ``SNARF_DEPTH`` x 8 beats x 36 bits
``zl_int_buf``        ``u_int_buf``       c/bus   2 x 8 beats x 32 bits
``zl_async_fifo``     ``u_req_fifo``      b->c    Snoop requests and outcomes, 8 deep
``zl_async_fifo``     ``u_res_fifo``      c->b    Snoop results, 8 deep
``zl_tag_pipe``       ``u_tag_pipe``      core    S0 to S3, tag write buffer, 4 tag wrappers,
                                                  ``zl_plru`` (``u_plru``)
``zl_order``          ``u_order``         core    Request dispatch, capture entry table, slot
                                                  table, fill sequencing, results
``zl_core_ctrl``      ``u_core_ctrl``     core    Ready handshake, sweep, BIST entry and exit
``zl_data_banks``     ``u_data_banks``    core    8 data wrappers, fill writes, reads into the
                                                  intervention buffer
``zl_mbist``          ``u_mbist``         core    BIST of all 12 macros through their BIST ports
``zl_spi``            ``u_spi``           spi     Mode 0 frame logic
``zl_csr``            ``u_csr``           core    Register file, interrupt
``zl_sram_tag``       in ``u_tag_pipe``   core    ``RM_IHPSG13_1P_256x32_c2_bm_bist``
``zl_sram_data``      in data banks       core    ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``zl_clock_gate``     anywhere            any     ``sg13g2_slgcp_1`` (GATE, SCE, CLK, GCLK)
``zl_sync``           anywhere            any     Two-flop synchronizer, ``WIDTH`` bits
``zl_reset_sync``     in core             any     Asynchronous assert, two-flop release
====================  ==================  ======  =============================================

``SNARF_DEPTH`` is a parameter of ``zl_core`` (default 7, legal 4 to 7) and is
passed to ``zl_snarf_buf``, ``zl_bus_if``, ``zl_order`` and ``zl_tag_pipe``.
The chip is built with the default of 7 entries, which the synthesis script
also sets. Capture entry numbers are 3 bits wide.

2. Resets
=========

Each domain has a ``zl_reset_sync`` for its own reset pin and one for each
partner whose state it must see. With ``test_mode`` high a reset synchronizer
passes its pin straight through. The outputs are listed below.

=====================  ======  ==========================================  ==============
Signal                 Domain  Source pin(s)                               Meaning when 0
=====================  ======  ==========================================  ==============
``core_rst_n``         core    ``rst_core_n``                              core in reset
``bus_rst_c_n``        core    ``rst_bus_n``                               bus in reset
``bus_rst_n``          bus     ``rst_bus_n``                               bus in reset
``core_rst_b_n``       bus     ``rst_core_n``                              core in reset
``spi_core_ok``        spi     ``rst_core_n`` and ``rst_spi_n``            refuse frames
``spi_req_rst_n``      spi     ``rst_core_n``                              clear request
=====================  ======  ==========================================  ==============

The core and bus domains register the partner's synchronized reset once in
their own clock (``bus_up`` in the core, ``core_up`` in the bus domain), and
every use takes that register. A domain thus sees a partner's reset at its
next edge, or one edge later after a metastable capture, and the partner's
release three of its own cycles after the partner's pin rises.

In the SPI domain, the frame registers of ``zl_spi`` are cleared by
``spi_cs_n`` high, or by ``rst_spi_n`` in test mode. In functional use
``rst_spi_n`` clears only ``spi_miso`` and the flag that refuses the next
frame, and refuses the frame in progress through ``spi_core_ok``.

3. Crossing FIFOs
=================

``zl_async_fifo`` has parameters ``WIDTH`` and ``DEPTH`` (8) and Gray pointers
of 4 bits synchronized by ``zl_sync``. Its ports are listed below.

==============  ===  ========  =================================================
Port            Dir  Domain    Function
==============  ===  ========  =================================================
``wr_clk``      in   write
``wr_rst_n``    in   write     Own reset (synchronized)
``wr_peer_n``   in   write     Reader's registered reset status
``wr_en``       in   write     Push, ignored when full
``wr_data``     in   write
``wr_full``     out  write
``rd_clk``      in   read
``rd_rst_n``    in   read
``rd_peer_n``   in   read      Writer's registered reset status
``rd_en``       in   read      Pop, ignored when empty
``rd_data``     out  read      Head word (registered), valid when not empty
``rd_empty``    out  read
==============  ===  ========  =================================================

No register that the other side synchronizes has an asynchronous reset. A
side clears its own pointer synchronously while its peer status is low, and
while it has itself been in reset for at least two of its cycles. The peer
status register is reset with the side, so a side clears its pointer from
its first edge in reset. The peer takes the change no earlier than two of
its own edges later, when its registered status is already low. A side whose
peer status is low shows itself empty or full and ignores the peer's
pointer. The storage array has no reset.

The head word comes from two read word registers. At every read edge one
takes the entry at the read pointer (entry 0 on a clear) and the other the
entry after it, and the pop of that edge, also registered, selects between
them in the next cycle. In every cycle in which the FIFO is not empty the
selected word equals the entry at the read pointer, as a combinational read
would, while the reader's logic starts at a flip-flop and a pop reaches no
storage multiplexer before the next edge. An entry becomes readable two read
edges after the write edge that moves its pointer, and the registers take it
at the second of them. The word paths into the request FIFO's registers are
therefore bounded to half a core period, so that a word settles before that
edge whatever the pointer's own path delay. The registers were added in the
closure step. With the combinational read, the tag macros' enables missed
setup by 1.184 ns at slow (run 19), and with a single register that took the
next entry on a pop, the pop's path back into it missed by 0.764 ns at the
tree step (run 20).

4. Messages between the domains
===============================

4.1 Snoop request FIFO (bus to core)
------------------------------------

One word is written in each bus cycle that has a request, an outcome or both.
The request and the outcome of one word were sampled at the same bus edge,
and every agent applies a window outcome before the address phase of that
edge, so the core does the same. A castout outcome (confirm or cancel) is
applied in the cycle that the word is taken, in time for the request's S2.
An outcome action on another line (invalidate, clear the guard) commutes with
the request and issues after it. An outcome action on the request's own line
is folded into the request's lookup: a ``KILL``, ``RFO``, ``WRITE`` or castout
already does all that it would, a ``READ`` behind a dirty outcome is looked up
as an invalidation and answered as a miss, and a ``READ`` behind a clean
outcome on a guarded line clears the guard itself in S3.

================  ====  =======================================================
Field             Bits  Content
================  ====  =======================================================
``req_valid``     1     An accepted address phase of a forwarded type
``req_kind``      3     ``bus_tt`` code: READ 0, RFO 1, KILL 2, WRITE 3, CASTOUT 4,
                        WRITEBACK 5
``req_addr``      27    Line address, ``bus_ad[31:5]``
``req_slot``      4     Slot number of the phase
``req_entry``     3     Capture entry (CASTOUT, WRITEBACK)
``out_valid``     1     Outcome of a forwarded phase
``out_slot``      4     Its slot number
``out_rty``       1     ``bus_rty_n`` sampled low at A+10
``out_dty``       1     ``bus_dty_n`` sampled low at A+10
================  ====  =======================================================

Phases that the bus interface retries on its own (address parity error, no
free capture entry, request FIFO full) and ``READ_ONCE`` or reserved types are
not forwarded and get no outcome word. The bus side keeps the word order equal
to bus order, and writes a request at A+1 and its outcome at A+10 or later.

4.2 Snoop result FIFO (core to bus)
-----------------------------------

Exactly one word is written for each forwarded request, in request order.

================  ====  =======================================================
Field             Bits  Content
================  ====  =======================================================
``res_slot``      4     Slot number
``res_shd``       1     Drive ``bus_shd_n``
``res_dty``       1     Drive ``bus_dty_n``: intervention offered, line is in the
                        intervention buffer entry below
``res_ib``        1     Intervention buffer entry
================  ====  =======================================================

A result that arrives after its slot has driven its response (edge A+9) is
dropped, and if it offered intervention its buffer entry is freed at once.

4.3 Other crossings
-------------------

==========================  ======  =========  ===================================================
Signal                      Width   Direction  Scheme
==========================  ======  =========  ===================================================
``core_ready``              1       c -> b     Level, two-flop synchronizer
``bus_quiet``               1       b -> c     Level: not accepting, no slot pending, both
                                               intervention buffers free
``cap_free_tgl``            DEPTH   c -> b     One toggle per capture entry, flipped when the core
                                               frees it
``ib_free_tgl``             2       b -> c     One toggle per intervention entry, flipped when the
                                               bus side frees it
``par_addr_tgl``            1       b -> c     Toggle per address parity error
``par_data_tgl``            1       b -> c     Toggle per castout with a data parity error
``cap_rd_entry/half`` to    3+1 ->  c reads b  Capture data, read only after the outcome word of
``cap_rd_data``             144                its entry, two bus cycles after the last beat
``ib_wr_*``                 -       c writes   Intervention data, written before its result word;
                                               read by the bus side only after that word
==========================  ======  =========  ===================================================

A bus-side capture entry is busy from the address phase that allocates it
until its free toggle is seen. Each side allocates the lowest free entry. The
core holds an intervention entry busy from its allocation until the free
toggle is seen.

5. Core pipeline
================

5.1 Lookups
-----------

``zl_order`` turns each request word into tag pipeline operations and owns
the per-slot table (16 entries: kind, line address, entry, whether
intervention was offered, whether the hit line was guarded). The operation
kinds are snoop lookup, outcome action (invalidate, or clear the guard), fill
install and sweep step. Snoop lookups and outcome actions come from the
request FIFO in order and have priority. Fill installs and sweep steps issue
only in cycles that these leave free (section 5.2).

The tag word in each tag macro is laid out as below.

=========  =====================================================
Bits       Field
=========  =====================================================
[18:0]     Tag, line address bits 31 to 13
[19]       Valid
[20]       Guarded
[21]       Even parity of bits 20 to 0
[31:22]    0
=========  =====================================================

A way whose stored parity is wrong is treated as invalid, raises the tag
parity event, and is rewritten by its next install.

5.2 Tag write buffer and bypass
-------------------------------

Tag writes (one way, or all four for a sweep step) enter a two-entry write
buffer at S3 and drain to the macros in cycles in which no lookup is in S0.
The S2 bypass takes, for each way, the newest write to the set among S3, the
buffer entries, and the write that drained in the previous cycle. The last
source covers a lookup whose macro read happened just before the drain.

The pseudo-LRU bits stay in flops. They are read in S1, written at the end of
S3, and have their own bypass from S3. A fill install issues only when S1 to
S3 and the write buffer are empty, the request FIFO is empty and the data
banks have written the previous fill. Without that rule a request word that
the synchronizer shows one core cycle late lets two fills slip into single
idle cycles, the write buffer fills, and a lookup takes six cycles, which
the pipeline model shows. A sweep step issues in every cycle in which no
other operation is offered. Ready is raised only once the last sweep write
has reached the macros. A castout outcome (confirm or cancel) takes no
pipeline slot. An outcome action that changes the tags (invalidate, clear
the guard) takes one, and waits like a request while the write buffer is
full. A fill re-checks its entry in S2 and writes nothing if the entry was
cancelled meanwhile.

5.3 Data banks
--------------

Way w uses data wrappers ``2w`` (beats 0, 1 of a half-line) and ``2w+1``
(beats 2, 3). Word address ``{set, half}``. A fill writes half 0 then half 1
from the capture entry. An intervention read of half h is captured at the
macro outputs, the way is selected, and the 128 bits are written into the
intervention buffer entry. Intervention reads take priority over fill writes,
and a fill whose victim way and set match an intervention read in flight
waits until that read has been captured.

6. BIST
=======

``zl_core_ctrl`` owns entry and exit. ``zl_mbist`` starts on ``bist_go`` and
returns ``bist_done`` and ``bist_pass[11:0]`` (bit order as ``BIST_PASS``).
The wrappers take ``bist_sel`` for ``A_BIST_EN``, which is 0 whenever
``test_mode`` is 1, and each wrapper asserts that no functional or BIST
enable is active in the cycle before or after a change of ``bist_sel``.
