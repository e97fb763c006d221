..
   ---------------------------------------------------------------------------
   design_review.rst
   Findings of the plan reviews and their fixes
   ---------------------------------------------------------------------------

=========================
Zlin-L2VC design review
=========================

The plan was reviewed twice against the requirements by readers who had no
part in it. Each review worked concrete cases through the plan and reported
only faults that it could show. The first review gave thirteen findings
(DR-1 to DR-13). The second gave six cases, all of which held for the plan,
and they are entered as DR-14 to DR-19 in their order. A third review, of
the clock and reset distribution of the closure step, gave five findings
(DR-20 to DR-24). A fourth, of the crossing FIFOs' read word registers
added in the closure step (the single register first tried and the two
registers kept), gave seven findings (DR-25 to DR-31). A fifth, of the
core clock's region trees, the inner nets on Metal4 and Metal5 and the
balancing by subtree, gave ten findings (DR-32 to DR-41). A sixth, of the
release 1.1 change to ``COUNT`` and ``REVISION`` before its patch was
written, worked fifteen cases (DR-42 to DR-56), of which ten were faults
and five held. A seventh, of the release 1.2 spare clusters (chip
specification section 15) before their ECO script was written, worked
eighteen cases (DR-57 to DR-74), of which thirteen were faults and five
held. An eighth, of the release 1.3 polarity fix on the spares (chip
specification section 15.6) before its ECO script was written, worked
twenty-four cases (DR-75 to DR-98), of which eighteen were faults and six
held. A ninth, of the release 2.0 clock plan (chip specification section
11) before the flow was changed, worked twenty-four cases (DR-99 to
DR-122), of which eighteen were faults and six held. A tenth, of the
release 2.1 reset crossing change (chip specification section 6.1) after
its first RTL commit, worked eleven cases (DR-123 to DR-133), of which
three were faults and eight held. Every fix is now part
of the specification, the constraints, the flow or the ECO patches and
scripts.


1. Findings
===========

The findings are listed below with the failing case, its severity, the fix
and the run that covers it. A fix is cited by section, where "chip" is the
Zlin-L2VC chip specification and "interface" the Zlin-L2VC interface
specification. Bench runs are named by their test, and the other runs are
the flow and sign-off checks.

======  ==============================================  ========  ====================================  ====================================
ID      Failing case                                    Severity  Fix                                   Covered by
======  ==============================================  ========  ====================================  ====================================
DR-1    The response pads were outputs only. A castout  High      Response pads bidirectional and       Bench run order (a castout
        that memory retried was still installed, and a            sampled at A+10. The outcome follows  retried by another agent and then
        later read got stale data by intervention. A              each request, an entry installs only  read, a read hit retried by another
        read retried by another agent still got eight             once confirmed, and retry drops an    agent), message model
        beats from the chip                                       intervention (chip 3.2 rules 3 and
                                                                  5, interface 2.4)
DR-2    With address phases on consecutive cycles, a    High      One response slot per outstanding     Bench run order (phases on
        later castout overwrote a read's response                 phase, loaded at A+9 and released at  consecutive cycles in both orders, a
        before A+10. The reader took the line                     A+10, retry when the result is        forced late result), random
        exclusive while the chip still sent data                  missing at A+9 (chip 8.2, interface
                                                                  2.4)
DR-3    A read one cycle behind a same-set fill was     High      Two-entry tag write buffer drained    Latency assertion in the tag
        held twice and registered its hit after six               in idle cycles with an S2 bypass.     pipeline in every bench run, bench
        core cycles, one more for each further                    Fills and sweeps issue only with the  run order (back-to-back same-set
        same-set request                                          buffer empty. Compare in S2 (chip 2)  kills and castouts), pipeline model
DR-4    With ``rst_bus_n`` low, another processor       High      A reset of either domain discards     Bench run order (a kill to a
        killed a held line. The core kept it valid,               the cache, and phases are accepted    held line during a bus reset, then a
        and a read after the reset got stale data                 only after the ready handshake that   read), reset_sweep
                                                                  follows the sweep (chip 6.2,
                                                                  interface 5)
DR-5    A core reset between a driven intervention and  High      A result is written only once its     Bench runs reset_sweep (each reset in
        its last beat left no complete line. An                   line is in the intervention buffer,   every cycle of a crossing and of an
        asynchronous clear of a Gray pointer changed              which the bus side completes. No      intervention) and reset_alone (an
        two bits under a synchronizer, and a short                synchronized register is cleared      access in the first cycle after each
        reset could go unseen                                     asynchronously. Minimum reset length  reset)
                                                                  (chip 6.1, 6.2, interface 5)
DR-6    BIST started in mid-traffic while the bus side  High      Ready is dropped and traffic drained  Bench run bist (BIST started in
        kept answering, so lookups could hit on BIST              first, one idle cycle on each side    mid-traffic), enable assertion in
        patterns. Accesses next to an ``A_BIST_EN``               of the port change, sweep before      the SRAM wrappers in every bench run
        change broke the datasheet rule                           ready, ``A_BIST_EN`` constant in
                                                                  test mode (chip 7)
DR-7    An SPI reset synchronizer on the stopped        Medium    Frame logic reset asynchronously      Bench run spi (the first frame after
        ``spi_sck`` lost the first bits of the first              while ``rst_spi_n`` is low or         each reset, frames cut at every bit
        frame, and a cut frame left the bit counter               ``spi_cs_n`` is high, a write only    and then a good frame)
        mid-frame                                                 after a complete frame (chip 6.3,
                                                                  interface 3.1)
DR-8    Read data launched on the edge after the last   Low       A turnaround byte in read frames      Bench run spi (back-to-back register
        address bit left no time to read a core                   (chip 6.3, interface 3.1)             reads at 10 MHz)
        register
DR-9    After a kill left a way invalid, the next       Low       Lowest invalid way first, PLRU only   Bench run order (a kill, a
        castout to the set evicted a valid line                   with all four ways valid (chip 3.2    castout to the same set, then reads
                                                                  rule 8)                               of all five lines)
DR-10   With the tag row centred under the data row,    Medium    Each tag macro centred under a        Congestion map around the channels
        only one channel ran straight through both                lower-row data macro, so three        from the first global route
        rows, about 250 tracks for over 340 nets                  channels run straight. BIST compares
                                                                  beside each macro (chip 9.3, 9.4)
DR-11   In a sheet model of the mesh, tripling          Medium    Uniform mesh sized by analysis, via   Drop check on the activity of the
        TopMetal1 over the bus region moved the peak              stacks over the bus region only at    bench runs workload and bist, own
        drop only from 17.6 to 17.5 mV, near the 18 mV            the pitch that the drop needs (chip   drop check of clock buffers and
        clock-cell limit, while its vias took tracks              10)                                   clock gates
        where routing is tightest
DR-12   At the fast corner an output enable reached     Medium    About 0.7 ns of delay before each     Output hold in ``func`` at the fast
        its pad in about 1.3 ns, so about 41 bus pads             pad enable, the slow path at about    corner in the timing check
        missed the 2 ns output hold                               8.0 ns of 11.25 (chip 8.3, 8.4)
DR-13   Macro input hold at the slow corner is up to    Low       One delay cell per macro input net    Hold in every mode and corner in the
        1.05 ns and a pin register launches in 0.3 to             at the pin edge, counted in the       timing check, cell and area figures
        0.5 ns, so about 1,500 macro inputs missed                estimate (chip 8.6, 13)               of the first placement
        hold, and the estimate left the fix out
DR-14   A fill's tag write drained while a read of its  High      The write drained in the previous     Bench run order (a read of a
        victim was in S1. At S2 it was in neither the             cycle stays a bypass source (chip     victim around its install, a kill
        buffer nor S3, so the read hit the old tag and            2.2)                                  and a read one bus cycle apart),
        got the new line's data. A kill and a read one                                                  pipeline model
        bus cycle apart failed the same way
DR-15   A processor that wrote a line back kept it      High      Lines installed from a write-back     Bench run order (a write-back
        exclusive and changed it. On a later read it              are guarded and get shared only,      kept exclusive and changed, then
        and the chip both pulled ``bus_dty_n`` low, so            until a read's outcome shows no       read by another agent), message
        the chip could not tell whether another owner             dirty owner and no retry (chip 3.3,   model
        existed                                                   interface 2.6)
DR-16   With both intervention buffers in use the chip  High      Every read whose outcome shows        Bench run order (a dirty outcome
        answered shared only. Another owner's dirty               another dirty owner and no retry      on a read answered shared only, then
        response left the stale copy valid, and a live            invalidates the copy and cancels the  a read of the line), message model
        entry with old data survived to install                   live entries of the line (chip 3.2
                                                                  rule 6, interface 2.5)
DR-17   A write-back was cancelled by a later castout   High      A castout invalidates a copy in the   Bench run order (a write-back, a
        of the same line, which was then retried. No              tags at its own lookup (chip 3.2      retried castout of the same line,
        entry was left, and the older copy in the tags            rule 2, interface 2.5)                then a read), message model
        hit for the next read
DR-18   No outcome was defined for a parity error. A    Medium    Retry for an address phase with a     Bench run parity. Not covered: an
        kill with a bad address bit completed for the             parity error and for a castout with   error inside a data macro in use,
        other agents while the chip kept the line, and            a missing or bad beat (chip 3.4,      which has no fix because the data
        a castout with a bad beat could install                   interface 2.2, 2.4)                   macros hold no parity
        corrupt data
DR-19   The SPI port accepted frames while the core     Medium    Frames that overlap a core reset are  Bench runs spi and reset_alone
        registers were in reset, so a write was lost              refused with status bit 0, and the    (frames across both edges of a core
        or applied late and a read returned a                     first frame after a reset is refused  reset, the first frame after it)
        meaningless value                                         (chip 6.3, interface 3.2)
DR-20   The data macros' clock pins and their capture   Medium    Specification states that the two     Sign-off setup on every ``A_DOUT``
        flops sit on separate leaves, while the                   leaves differ and that their skew     path and hold on every macro input,
        specification said one leaf. A delay on the               comes out of the read's 0.979 ns      every mode and corner (run 19)
        macro's leaf alone eats the 0.358 ns of read              (chip 8.1, 11.1). No change to the
        slack (run 17) or the macro input hold                    tree
DR-21   With the tree step balanced to 0.60 ns, 61 %    Medium    Tree step back to 0.50 ns, so the     ECO log of delayed leaves and sign-
        of the routed registers lay more than 0.45 ns             ECO stage trims only the routed       off core skew and setup at slow (run
        below the latest, so the ECO stage would delay            remainder (chip 11.2)                 19)
        most leaves after routing
DR-22   A clone of ``sg13g2_slgcp_1`` with eight flops  Low       Gate outputs over 0.20 ns buffered    Tree-step and ECO logs of buffered
        and 150 um of wire gives a 0.33 ns edge at                at the tree step, before balancing,   gates, sign-off clock pin slew at
        slow, and 827 routed clock pins of run 17 were            and again at the ECO step (chip       typical (run 19)
        over 0.20 ns. Buffers added only after routing            11.2)
        are missing from the balancing and hold repair
DR-23   A reset tree stops at eight top buffers up to   Low       The trunk is left to the electrical   Sign-off recovery at slow and
        2.2 mm apart on the synchronizer's net, which             repair, as the specification now      removal at fast (run 19)
        exceeds its 0.3 pF limit, so the repair still             says (chip 6.1)
        buffers the trunk
DR-24   The reset-tree rule also rebuilds the SPI       Low       Specification states the rule for     Sign-off removal at fast on the SPI
        frame reset (49 pins) and the SPI copy of the             every reset net over 32 pins and      port's reset pins (run 19)
        core reset (41), which the specification did              lists the four nets (chip 6.1)
        not name
DR-25   A word is now first used at the edge after the  Medium    The request FIFO's word paths into    Sign-off setup on the bound (run
        one whose first synchronizer stage took its               the read word registers are bounded   23); a delayed-write model of the
        pointer, so it must settle within one reader              to half a core period; the response   FIFO alone failed near 8 ns, where
        period plus the pointer's path. The general               FIFO keeps 15 ns under its general    the combinational read held to about
        8.333 ns bound does not give that on the                  bound (microarchitecture 3)           16 ns
        request FIFO
DR-26   The assertion compared with ``==``, which       Low       Compared with ``===``                 Every bench run (17 of 17 pass)
        fires on a word with an unknown bit in a four-
        state simulator (2,560 false fires on the FIFO
        alone in Icarus)
DR-27   The word bound's count check matched the        High      Only flops are matched                Placement stage of runs 21 to 23,
        placement step's tie cells, which take their                                                    CI's early check
        flops' names, and stopped the flow
DR-28   With the storage flops not found, the bound     Medium    Both sets are required whole (360     Run 23's constraints; a count of 361
        was dropped with a warning only, and the paths            and 90 flops)                         stops the reading on run 21's placed
        fell back to 8.333 ns                                                                           database
DR-29   The clear term of the here register and the     Low       None; the terms stay. A mutant drawn  Open: the mutant check of commit
        ``~rd_clear`` of the registered pop are                   there would need a clear shorter      277c190 drew neither
        redundant, since every clear lasts two reader             than two edges, which the reset
        edges; removing either passes every run                   rules exclude
DR-30   The crossing reason called the read word a      Low       Reason rewritten; SDC comment         Crossings check (run 23)
        register and did not say that the registers               corrected
        load while the FIFO is empty; the SDC comment
        said "less" the pointer's path
DR-31   The 90 word registers of the request FIFO       Low       None                                  Power check on both workloads (run
        clock in every core cycle                                                                       23)
DR-32   The macro clock pins share their leaves with    High      The sinks of a leaf that also drives  Own clock-tree check on the routed
        clock gates, and a leaf that drives gates is              gates are delayed apart from it       layout at every corner and mode
        delayed only with them. The gated flops left              (chip 11.2)
        no room, so the macro pins stayed the earliest
        sinks (2.26 ns against 2.81 ns at slow, tree
        step) and the spread did not fall below
        0.45 ns at any window
DR-33   A chain in front of an inner net takes about    Medium    None; the passes stop once no step    ECO log of the spread after each
        its nominal step, so a pass can move the                  fits, and the ECO's result is read    pass, own clock-tree check
        latest sink (2.801 to 2.819 ns at 0.45 ns,                on the routed layout
        +0.119 ns over six passes at 0.25 ns)
DR-34   At the ECO step the chains go in on the         Medium    Chains now go in front of the         Fix stage's extraction and sign-off
        extracted parasitics with no update, and a                driver's input, so the driver keeps   setup and hold at slow and fast
        chain at a driver's output left the driven net            its routed net; the new nets are a
        without its driving pin in the SPEF                       few microns long
DR-35   Nets that drive only clock gates count as       Low       Comment corrected; the nets keep the  Global and detailed route of the
        inner nets for the router (the gate's ``CLK``             upper layers (222 nets, a via stack   closure run, no overflow and no
        is no register clock in the kit's Liberty), so            each)                                 markers
        they route on Metal4 and Metal5 as well
DR-36   The lower tree's root buffer ends 265 um west   Low       The buffer is asked for below the     Routed arrival at the lower tree's
        of the gap under the pad, just below tag                  tag row. It is there after the split  root, own clock-tree check
        macro 1's pin edge                                        (run 24b), and a later part of the
                                                                  tree step still moves it to the same
                                                                  spot; which part was not found
DR-37   Delay cells scale from slow to fast by about    Low       None; balancing stays at slow         Own clock-tree check at typical and
        0.42, the rest of the tree by 0.465, so the                                                     fast
        channel tree gains 0.03 ns at fast
DR-38   The fill registers (lower tree) drive the data  Low       None                                  Sign-off hold at slow and fast on
        macros' ``A_DIN`` (channel tree), so their                                                      the macro inputs
        hold depends on the offset between the two
        trees (0.05 ns at slow, 0.09 ns at fast at the
        tree step, repair margin)
DR-39   Clock gates now move with their flops, and      Low       None                                  Sign-off setup and hold of the clock
        the gating setup at the tree step rose from                                                     gating checks
        -0.417 to +0.015 ns; hold on ``GATE`` at fast
        fell to 0.29 ns
DR-40   Shift hold across the region boundary (seven    Low       None                                  Sign-off shift hold, scan shift
        crossings of the core chains) is 0.18 ns at                                                     simulation of every chain
        fast, and the scan-in hold 1.52 ns
DR-41   The fix stage's macro pin buffers are asked     Low       None; legalization moves them out of  Sign-off pin slew and setup at the
        for at the pin, inside the macro's outline,               the keep-out, and the setup repair    macro inputs
        and cost up to 0.2 ns where tag macro 3's                 that follows sees them
        inputs had 0.05 ns of setup at the tree step
DR-42   A write frame to ``COUNT`` with ``rst_spi_n``   Medium    Section 4.1 says that a frame         Specification section 4.1 only. The
        falling after edge 40 and before the master               refused or cut before edge 40 clears  bench tests rule 6 on ``SCRATCH``
        samples the status bit. The write is carried              nothing, and that a write frame       (run spi), not on ``COUNT``
        out (interface 2.10 rule 6) and both counters             whose edge 40 has passed clears both
        clear, but the status bit reads 0, and section            counters whatever its status bit
        4.1 says that a frame with status bit 0 clears
        nothing
DR-43   A core reset inside a write frame to            Low       Row reworded: the frame is refused,   Bench run spi (a write frame slowed
        ``COUNT``, with the counters at 5 and 3. The              both counters are 0 from the reset,   to 2 MHz across a core reset, then
        frame is refused and both counters read 0 from            and the repeated frame clears what    the repeated write)
        the reset, while the table's last row says                was counted since
        that nothing is cleared
DR-44   An install in the core cycle of the clear.      Medium    The row stays as the register rule.   Own proof of the counter rules on
        Neither cycle shows at the pins, so the stated            Section 4.1 adds the pin-level        ``zl_csr`` for every state (``make
        outcome (the counter reads 1) and the other               window: the clear lands between       eco-count-proof``), carried to both
        one differ only in where a pin-level sweep of             edges 40 and 41, and an event within  netlists by sign-off equivalence.
        edge 40 finds its step, which no bound in the             the install bound of it may or may    Bench run spi sweeps edge 40 across
        specification places                                      not be counted                        one event
DR-45   Each counter at 0xFFFE and 0xFFFF with an       Medium    A formal property of ``zl_csr`` for   Own proof (DR-44). Saturation run
        event, and with an event and a clear. Only                the hold and clear rules, proven by   count_saturate on RTL, outside the
        castouts raise the install count, so 65,536               induction, with equivalence carrying  sign-off bench
        castouts at one per nine bus cycles take 14.7             it to both netlists. The bench model
        ms, about 50 s of RTL simulation at the                   caps its counts at 0xFFFF instead of
        bench's 295 us/s, against 5.4 ms and 18 s for             taking them modulo 65,536
        all twelve 1.0 runs and a 40 s budget
DR-46   The 1.0 bench on the 1.1 RTL. Run spi expects   Medium    Bench patch in the ECO: 0x00000101    Bench runs spi and workload on RTL
        address 7 to read 0 (as an unlisted address               expected at address 7, which leaves   and both netlists of release 1.1
        and in the back-to-back reads) and gets                   the unlisted list, a clear after
        0x00000101. Its only ``COUNT`` write comes at             traffic with both counters above 0,
        power-on with both counters at 0, so a netlist            and the model's counts restarted at
        whose counters ignore the write still passes              each accepted clear
DR-47   The ECO copies only the counters' cones.        Low       The changed list comes from a         Cone comparison of the ECO (34
        ``REVISION`` has no register, so its change               register-by-register comparison of    inputs changed in function of 2,003
        lies in the D cones of ``rd_data[0]`` and                 the 1.0 synthesis netlist with the    restructured), sign-off equivalence
        ``rd_data[8]``, and without them address 7                resynthesized one and must be
        reads 0 on the final netlist                              exactly ``install_count[15:0]``,
                                                                  ``offer_count[15:0]``,
                                                                  ``rd_data[0]`` and ``rd_data[8]``
                                                                  (34 flops)
DR-48   A ``READ`` hit with a free intervention buffer  Low       Section 4.1 says that a read          Bench run random, whose model
        whose result misses edge A+9. The core counts             answered with ``rty`` because its     already takes such a read as a
        the offer at its lookup and the pins show only            result was late may be counted        possible offer
        ``rty``. Section 4.1 does not say whether it
        counts, and rule 2.10.2 says that such a read
        never takes a buffer
DR-49   A read of ``COUNT`` while counting.             Low       Section 4.1 says that a read returns  Bench runs random (range between
        ``rd_data`` takes both counters in the core               both counters as they were in one     events sure before the frame and
        cycle that ``req_valid`` marks, 17 to 42 ns               core cycle between edges 8 and 9      possible by its end) and spi (exact
        after edge 8, so an event in that cycle is                                                      value with the bus idle)
        left out and both halves come from one cycle.
        The specification names no cycle
DR-50   An install that meets ``rst_bus_n``. The        Low       Section 4.1 counts a line at its      Bench run reset_random (resets of
        counters keep their values, but the flush                 install without naming the tag        each domain in traffic, then a count
        masks ``line_installed`` while the fill's tag             write, and gains a row: an install    within the model's range)
        write still reaches the write buffer, and a               pending when ``rst_bus_n`` falls may
        line is counted at its S3 lookup, before the              or may not be counted, and both
        buffer drains. Section 4.1 ties the count to              counters keep their values
        the tag write and has no row for a bus reset
DR-51   Wording. The first row's "as for ``EVENT``"     Low       The ``EVENT`` row states that a new   Specification section 4 as changed
        points to a rule that the ``EVENT`` row does              event wins over its clear, ``COUNT``
        not state. ``COUNT`` is listed R/W although               is listed as read, write clears, and
        written data is ignored. "``REVISION`` is 0               the ``REVISION`` sentence names the
        only in release 1.0" holds only for a read                status bit
        with status bit 1
DR-52   Counter arithmetic at 0xFFFE and 0xFFFF: with   holds     None. 0xFFFE and an event give        Own proof (DR-44)
        an event, with an event and a clear, with a               0xFFFF, 0xFFFF stays, an event with
        clear alone, on each counter and on both at               the clear gives 1 and the other
        once                                                      counter 0, as the table says
DR-53   A clear in a refused frame: the first frame     holds     None. ``issue_write`` needs           Bench run spi (frames cut after 9
        after a core or SPI reset, the frame after one            ``accept`` at edge 40, so no request  and 39 edges, a write refused after
        in which a reset ended, a core reset before               is sent, and a core reset after edge  ``rst_spi_n``)
        edge 40, a frame cut before edge 40, a read               40 clears ``req_tgl`` and the
        frame of ``COUNT``                                        counters together
DR-54   The SPI request crossing into the core. The     holds     None. No flop and no crossing are     Sign-off crossings, setup on the
        clear is decoded from ``req_valid`` as the                added. The qualified crossing of      SPI-to-core bound
        ``SCRATCH`` write is, and ``req_addr`` and                ``req_write`` and ``req_addr`` names
        ``req_write`` change with ``req_tgl`` at edge             no destinations and its reason stays
        40 and are used two core edges after the first            true, the 8.333 ns SPI-to-core bound
        synchronizer stage takes the toggle                       covers the new paths, and
                                                                  ``req_wdata`` gains no fan-out
DR-55   Scan, clock gating and equivalence of the 32    holds     None. Synthesis infers no clock gate  Scan shift simulation of every
        counter flops, whose enable grows from                    and the kit has no enable flop, so    chain, sign-off equivalence with
        ``line_installed`` to the hold and clear terms            the enable stays a mux on D in both   ``scan_en`` and ``test_mode`` held
                                                                  netlists. The scan cells, chain       low
                                                                  order and clock tree are untouched.
                                                                  The counters must not be put behind
                                                                  a ``zl_clock_gate``
DR-56   ``REVISION`` reads. Release 1.0 returns 0 with  holds     None                                  Bench run spi on each release's RTL
        status bit 1 from the read mux's default,                                                       and netlists
        release 1.1 returns 0x00000101, and both
        ignore writes to address 7
DR-57   The reach of 300 um. The first probe compared   High      The probe now compares every spare    make eco-spare-reach; own distance
        the detour with the same path at d = 0, so it             type with the direct stage at the     check on the 1.2 layout
        left out the spare gate's own delay and the               1.05 derate. The limit is 200 um
        late derate. With both, a fix through OAI21 or            (0.853 ns for the slowest gate), the
        XOR2 adds 1.21 and 1.18 ns at 300 um, against             plan 170 um, and 63 clusters in
        the 0.86 ns that 99.5 % of the register inputs            place of 32
        have
DR-58   A spare flop with reset. Reset leaves carry 8   Medium    Section 15.5 step 3: a reset net of   Specification section 15.5 only; no
        loads, so most clusters have no reset net with            the domain with fewer than 8 loads    fix uses a spare flop in 1.2
        a free load within reach                                  within 200 um, else the flop is not
                                                                  used by a metal-only fix. A register
                                                                  without reset takes the cluster's
                                                                  tie-high
DR-59   The first procedure joined every spare flop to  Medium    Step 3 joins the clock and reset of   Specification section 15.5; sign-off
        the core clock and core reset, so a fix in the            the register's own domain             crossings on a later fix
        bus or SPI domain would add an unsynchronized
        crossing
DR-60   A 300 um clock branch on a leaf driven by       Low       Step 3 takes a ``sg13g2_buf_8``       Specification section 15.5; own
        ``sg13g2_buf_4`` or weaker stretches the edge             leaf, or a ``sg13g2_buf_4`` leaf      clock tree check on a later fix
        of the leaf's other sinks past 0.17 ns and                with a branch of at most 150 um, and
        moves them by 0.076 to 0.137 ns at slow, which            step 6 reads hold at fast on the
        a metal-only fix cannot repair                            leaf's other sinks
DR-61   The spare flops have ``SCD`` on tie nets, so    Medium    The layout check counts spare flops   Layout check on the 1.2 layout
        the layout check that counts scan flops with              apart. Step 4 stitches a used flop    (spare flops counted apart); scan
        scan data connected counted them as stitched.             by metal or lists it outside scan     shift simulation of every chain
        A used spare flop is outside every chain
DR-62   The spares take the place of filler cells,      Medium    Fillers are counted apart by the ECO  Sign-off frozen and goals on 1.2
        which would break goals of no cell removed and            and by the sign-off figures (release  (cells removed 0, placement kept)
        the placement keep, and step 5 had no fill                1.1 replaced fillers with 91 cells
        step                                                      removed). Step 5 streams the GDS
                                                                  again, which regenerates the fill
DR-63   The ``[frozen]`` table for 1.2 was not stated,  Medium    Every cell of a cluster is named      Sign-off frozen on 1.2
        and the tie cells were not named ``spare_*``              ``spare_*``. The table keeps logic
                                                                  and clock tree with ``except =
                                                                  ["spare_*"]``, since both count the
                                                                  added flops
DR-64   Equivalence of a later fix cannot pair a        Medium    Step 2 renames a used spare flop to   Specification section 15.5; sign-off
        synthesized register with a ``spare_*``                   the reference register's name, which  equivalence on a later fix
        instance                                                  changes no mask
DR-65   Sites snapped to the rows only after the        Medium    Sites are snapped in every round,     Own distance check on the 1.2
        median rounds could move by up to 105.7 um,               the first register is the lowest x    layout; two runs of the ECO give the
        and a distance measured to the cluster's                  then the lowest y, a cluster is       same GDS
        centre leaves the cells' spread unmeasured.               added where a register is beyond 190
        The first site was ambiguous                              um of a cluster's farthest group
                                                                  end, and the distance check measures
                                                                  to the farthest cell
DR-66   The room of 7,600 um2 is 0.18 of a point. Half  Low       Section 15.3 gives the room from the  Layout check of utilization on the
        a point of the 4,139,372 um2 core is 20,697               measured 53.46 % (22,270 um2 to 54.0  1.2 layout
        um2                                                       %)
DR-67   Every tied spare flop is an unclocked register  Low       Section 15.4 and the integration      Sign-off timing checks on 1.2
        pin for the timer, which section 15.4 did not             notes state the 63 pins
        say
DR-68   A NAND2 with both inputs joined is an           Low       The mapping rule is corrected, and    Specification section 15.1 and 15.5
        inverter, not a buffer, and the cluster had no            each cluster gains one
        logic 1                                                   ``sg13g2_tiehi`` with its output
                                                                  open
DR-69   The size of fix that the spares serve was not   Low       Section 15.1 states that one cluster  Specification section 15.1
        stated. The 1.1 fix used 244 cells, which no              serves up to ten gates and one flop,
        neighbourhood of clusters holds                           and that a fix the size of 1.1's
                                                                  needs several clusters or a change
                                                                  of the base layers
DR-70   Tie cells shared by several spares: 26 inputs   holds     None                                  ECO check of loads per tie net;
        on four tie-low cells, at most 7 loads each,                                                    sign-off fanout and capacitance
        below 0.05 pF with their wire
DR-71   Four-state reset and scan with tied spare       holds     None                                  Own reset-x and scan shift runs on
        flops: a tied flop reads 0 from the start, no                                                   the 1.2 netlist
        spare is on a chain and every spare ``SCE`` is
        0
DR-72   Equivalence and logic with dead spares: every   holds     None                                  Sign-off equivalence on 1.2
        spare output has no load, so no compared
        register or port has a spare in its fan-in
DR-73   Hold at fast of a fix: a NAND2 detour of 250    holds     None                                  Specification section 15.2; sign-off
        um raises the minimum path from 0.116 to 0.361                                                  hold on a later fix
        ns, and a new counter flop's own loop through
        XOR2 has 0.256 ns
DR-74   IR drop and density: a cluster leaks 8.27 nW    holds     None                                  Sign-off IR and power on 1.2; DRC of
        at slow and never switches, and its 191 um2 is                                                  the GDS
        under 0.5 % of a 200 um density window
DR-75   The terms of chip 15.6, worked through:         holds     None                                  Sign-off equivalence of the 1.3
        ``irq`` takes ``net23925`` XOR                                                                  layout with the 1.3 synthesis
        ``irq_active_low`` ahead of the ``irq``
        register, and each read bit takes its 1.2
        input OR the strobe AND its address term,
        which turns 0x0101 into 0x0103 and adds
        ``CTRL[8]``
DR-76   The gate map named functions but no pins. A     Low       Chip 15.6 gives every pin, and the    Sign-off equivalence; the map report
        MUX2 with ``A0`` and ``A1`` swapped, or a                 fix's gate map lists each pin with    of the fix (runs/eco_irq.rst)
        swapped inverted input, breaks                            its net
        ``irq_active_low`` or ``rd_data[8]``
DR-77   ``CTRL[8]`` flipped in the core cycle in which  holds     None                                  Bench run irq_polarity; sign-off
        an event is set, enables and polarity in one                                                    equivalence
        frame, and a flip against an ``EVENT`` clear,
        which cannot meet it because each write is a
        frame of its own
DR-78   Interface 4.2 missed a ``CTRL`` write whose     Low       Rows added and reworded (interface    Specification text; bench run
        frame ``rst_spi_n`` cuts after edge 40, which             4.2)                                  irq_polarity
        is carried out with status 0, and a repeat
        after a core reset may itself be refused
DR-79   The pin table still called ``irq`` active high  Low       Pin entry gives the polarity set by   Specification text
                                                                  ``CTRL[8]`` (interface 1)
DR-80   1.2 software that writes ones to unused         Low       Unlisted bits must be written 0       Specification text; release note of
        ``CTRL`` bits inverts the pin on 1.3                      (interface 4); the release note says  1.3
                                                                  so
DR-81   ``rst_core_n`` low in mid-traffic with          holds     None                                  Bench run irq_polarity
        ``CTRL[8]`` at 1: the pin goes low with the
        reset and stays low, active high, until
        ``CTRL[8]`` is written again
DR-82   At the fall of ``rst_core_n`` with ``CTRL[8]``  Low       Interface 4.2 states the pulse and    Specification text; reset arrival
        at 1 and an enabled event, ``irq_active_low``             that a board must not take it as an   spread read from the 1.3 sign-off
        may be reset before the ``irq`` register,                 edge while the reset is asserted      timing (runs/eco_irq.rst)
        which then loads 1 at a core edge: a pulse
        high for up to the reset tree's spread, not
        possible in 1.2
DR-83   The flop's clock leaf is a ``sg13g2_buf_16``    Medium    Step 3 admits a ``sg13g2_buf_16``     Own clock tree check and sign-off
        with a 167 um branch, which chip 15.5 step 3              leaf, whose edge at every sink is     clock slew on the 1.3 layout
        did not allow, and a ``sg13g2_buf_16`` cannot             read again on the fixed layout
        be sized up by metal                                      against 0.17 ns (chip 15.5)
DR-84   Clock choice: the ungated leaf with the MUX2    holds     None                                  Sign-off hold at fast in every mode;
        hold loop rather than a gated leaf, since                                                       equivalence
        ``irq_enable`` uses no clock gate and a gate
        copy drives its flops directly
DR-85   The whole clock leaf, reset net and scan        Medium    Step 6 reads setup, hold, recovery    Sign-off timing of 1.2 and 1.3; the
        enable net are routed again, so their other               and removal in every mode and corner  leaf's sink arrivals in
        sinks move and the 1.2 arrivals no longer                 before and after (chip 15.5)          runs/eco_irq.rst
        apply; step 6 read only hold on the leaf
DR-86   Holding every other net as special wiring was   Medium    Step 5 describes the scratch          Sign-off frozen (nets rerouted 30,
        not in chip 15.5, and its undo was not stated.            session, the splice into the patched  every other net unchanged), DRC and
        A held wire cannot yield, so a changed net may            DEF, in which no held net is written  LVS
        find no route                                             back, and a changed net that meets a
                                                                  held wire takes its signal from a
                                                                  net of the same function (chip 15.5,
                                                                  15.6)
DR-87   ``reset_tree_net_114`` and ``net21794`` go      holds     None                                  Sign-off recovery, removal and
        from 5 to 6 loads, in the core domain                                                           fanout; own reset-x
DR-88   Shift hold at fast on the two new scan hops,    Medium    The hops are read at sign-off; a      Sign-off hold in ``shift`` at fast;
        into the flop from ``wb_tag[0][6]`` and from              failing hop would take the flop to    scan shift simulation of chain 2 at
        it into ``rd_data[1]``, was not given, and no             another chain position or out of      1,113 flops
        delay cell can be added                                   scan (chip 15.5 step 4)
DR-89   Chip 12.1 gave estimated chain lengths only,    Low       Chip 12.1 gives the routed lengths    Own layout check and scan shift on
        and chip 15.4 counted 63 spare flops unclocked            with chain 2 at 1,113 from 1.3, chip  the 1.3 layout
                                                                  15.4 counts 62 tied and one used;
                                                                  the layout check counts used spare
                                                                  flops apart
DR-90   Chip 15.5 step 2 renamed a used spare flop      Medium    One rule: the name is kept, since     Sign-off equivalence of the 1.3
        while chip 15.6 kept the name. A check that               the equivalence check pairs           layout; frozen placement
        pairs by name cannot pair ``spare_15_flop_0``,            registers by function and a rename
        and a rename meets the ``[frozen]`` exceptions            would count as a removed and an
                                                                  added cell (chip 15.5 step 2)
DR-91   ``req_wdata[8]`` from the SPI domain now        Medium    The SPI request fields' qualified     Sign-off crossings; setup at slow on
        reaches a new core register through the MUX2,             entry names ``req_wdata`` as a        the SPI to core bound
        a crossing the plan did not list, and the                 whole, so it takes the new
        register is named ``spare_*``                             destination; the flop is no longer
                                                                  an unclocked spare pin
DR-92   The tie nets of the used clusters only lose     holds     None                                  Map report of the fix; sign-off
        loads, and a tie cell left with no load keeps                                                   fanout and LVS
        its cell
DR-93   Most nets that gain a load had no count, the    Medium    The fix's map report lists every      Map report (runs/eco_irq.rst);
        read strobe ``net17474`` among them                       changed net's loads before and        sign-off fanout and capacitance
                                                                  after, each at most 8, and the patch
                                                                  stops beyond it
DR-94   No wire length was given for the new nets and   Low       The finish step reports the routed    Sign-off setup at slow and slew on
        the two-gate detours, while chip 15.2 covers              length of every changed net           the changed nets; net report
        one spare gate in a path                                                                        (runs/eco_irq.rst)
DR-95   A long rerouted net can break the antenna       Low       The route step stops on any antenna   Sign-off antenna check; make
        rule, and the usual repair adds a diode                   marker of a changed net, so repair    strict-antenna on the 1.3 GDS
                                                                  is by layer changes only (chip 15.5
                                                                  step 5)
DR-96   No ``[frozen]`` table was given for 1.3         Medium    Keeps ports, pins, pin order,         Sign-off frozen and goals on 1.3
                                                                  outline, placement, base layers and
                                                                  clock tree, except the used flop,
                                                                  the one new sink of the clock tree;
                                                                  logic is left to the equivalence
                                                                  check
DR-97   The masks expected to change were not listed    Low       Chip 15.6 lists them, and a layer by  Own mask list (make
                                                                  layer XOR of the 1.2 and 1.3 GDS      eco-irq-mask-list)
                                                                  fails on any layer below Metal1
DR-98   No bench change was planned, and the 1.2 bench  Medium    Bench patch of 1.3 with directed      Bench on the 1.3 RTL and both
        expects 0x00000101 and ``CTRL[8]`` at 0                   runs for each row of interface 4.2,   netlists; mutants
                                                                  the model's pin following
                                                                  ``CTRL[8]``

DR-99   A line capture beat along the bus row: its      Low       Chip 11.2 gives the flops per copy    Gate copies and flops per copy by
        flops stand 82 to 125 um apart, so a 240 um               by gate and the bus row's count       gate at the tree step (clock power
        copy holds two or three, against one or two at                                                  record, section 4)
        120 um. Overall a copy holds 1.46 times as
        many flops, not twice
DR-100  The data macro read with a macro pin 0.60 ns    holds     None                                  Sign-off setup at slow in func and
        late against its capture flop keeps 0.30 ns of                                                  bist on every A_DOUT path
        the 0.979 ns of chip 8.1, and the tag read
        2.33 ns
DR-101  Balancing can delay a macro clock pin to        Medium    Hold repair at the ECO and fix steps  Sign-off hold at slow and fast in
        within 0.50 ns of the latest sink, past its               adds what the macro inputs need, and  every mode; delay cells at macro
        own input registers, so A_DIN hold at slow can            the record counts the delay cells at  inputs, 1.3 against 2.0
        need 1.60 ns against 0.95 to 1.14 ns with one             macro inputs
        delay cell
DR-102  The bus tree had no balance rule or figure in   Medium    Chip 11.3 balances the bus tree       Sign-off port skew and bus hold; the
        chip 11, and a buffered capture copy is two               within 0.45 ns at the tree step, and  own clock-tree check's bus figures
        stages below its leaf against the free pad                chip 11.4 gives its figures
        flops, where sign-off allows 0.5 ns of port
        skew
DR-103  The SPI tree is local and runs at 100 ns (50    holds     None                                  Sign-off SPI input hold at fast and
        ns in shift), so a few tenths of a ns of tree                                                   spi_miso setup at slow
        change is absorbed
DR-104  Scan shift with every gate forced on: 50 ns     holds     None                                  Own scan shift through every chain
        leaves setup free, chains stay in one domain,                                                   of the final netlist; sign-off shift
        and one delay cell covers the fast spread                                                       hold at fast
DR-105  The fix step's delay cell on every scan data    Medium    The record gives the count, and the   Count of scan delay cells; own
        pin within 0.15 ns of hold could add up to                layout check bounds utilization       layout check (52 % within 2 points)
        about 3,600 cells, 1.3 points of utilization
DR-106  On BIST 12.11 mW leaves 0.89 mW to the goal,    Medium    The record states the mapping (a      Sign-off clock and core power goals
        about what the open comparator branches draw,             copy takes its gate's activity, a     on the BIST run
        and the activity of 2.0 nets taken from the               new buffer the activity carried from
        1.3 layout was not stated                                 the pad); sign-off power with 2.0's
                                                                  own activity decides
DR-107  A delay put on an early leaf at the fix step    Medium    The fix step repairs setup and hold   Sign-off hold at fast and slow in
        after the ECO's hold repair could break hold              after its balancing (chip 11.3 says   every mode
        into that leaf                                            so)
DR-108  The 642 hold buffers of 1.3 are not expected    Low       The record gives hold buffers and     Hold buffer count and fast spread in
        to go with an unchanged spread, and no count              the fast spread, 1.3 against 2.0      the clock power record
        was given
DR-109  Bus output hold: two delay cells give 2.11 ns   holds     None                                  Sign-off bus output hold at fast
        with early derate against 2.05 ns, and a
        slower bus tree helps it
DR-110  Clock cells are placed by their sinks alone,    Medium    None in the flow; the own check       Own clock-cell-drop on both runs
        and a cell's drop is set by its place: a 1.3              judges every clock buffer and gate
        spot above 16.1 mV on BIST would exceed a                 on both runs
        clock cell's 14.4 mV
DR-111  The enable path of a copy: copies stand along   holds     None                                  Sign-off setup on every GATE pin at
        the same rows as in 1.3, so no copy is farther                                                  slow
        from its enable logic
DR-112  Only the test enable's tree was described; a    Low       Chip 11.2: the tree step's design     Sign-off slew, capacitance and
        beat enable that reaches 12 copies over 3.3 mm            repair buffers the enable and test    fanout
        carries about 0.65 pF                                     enable nets after the copies are
                                                                  made
DR-113  Chip 15 still described the 1.2 ECO method,     Medium    Chip 15 is written for the 2.0 flow,  Own spare distance check and its
        with groups in free filler runs that do not               which places the clusters after       cases on the final layout
        exist before detailed placement                           global placement
DR-114  A 2.0 leaf of sg13g2_buf_4 near a spare flop    Low       None now: a fix that uses a spare     Listed open
        may be too loaded for the flop's later clock              flop checks its leaf's edge, as chip
        connection                                                15.5 asks
DR-115  Insertion: 2.883 ns at the tree step plus the   High      The tree builder's heavy nets are     Own clock-tree check at every corner
        0.517 ns that 1.3 gained after it is 3.40 ns              sized to sg13g2_buf_16; the limit is  and mode; insertion after each step
        against 3.5 ns, and the ECO adds stages on the            read with the SDC's derates; the ECO  in the record
        latest branches                                           and fix balancing stay below the
                                                                  latest sink
DR-116  The slew limit's corner and pins were not       High      Chip 11.4 states the sign-off clock   Sign-off clocks and electrical
        stated: the sign-off limit is at typical on               slew limit and the cells' Liberty     checks
        register clock pins, and the flow's triggers              limits at every corner, and the fix
        are at slow                                               step's 0.17 ns at slow on flop clock
                                                                  pins
DR-117  Slew at typical: a leaf of 70 to 80 fF is       holds     None                                  Sign-off clock pin slew
        about 110 to 125 ps at its far sink, and a
        buffered copy 115 to 135 ps
DR-118  Three 1.3 gate counts (1,787, 1,867 and 876)    Low       Chip 11.2 gives 1,787 on the 1.3      Clock cells by master in the clock
        were given without their sources                          layout and 1,867 for the 1.3 flow on  power record
                                                                  the 2.0 base
DR-119  The power rows' corner was not stated           Low       Chip 11.4: power at typical,          Clock power record, section 3
                                                                  insertion and spread at slow
DR-120  Thresholds and savings were given without       Low       The clock power record gives each     Clock power record, sections 3 and 4
        derivation                                                change's saving; chip 11 gives each
                                                                  threshold's reason
DR-121  Chip 12.1's chain figures are those of 1.3,     Low       Chip 12.1 gives the 2.0 chain         Scan report of the 2.0 stitch step;
        and a load of the 1,113-flop chain takes 55.7             lengths                               own scan shift
        us at 20 MHz
DR-122  Chip 11 cited a run record by file name         Low       Cited by title and section            Reading of chip 11
DR-123  A bus reset falls at any phase of the core      holds     None                                  Partner reset check; reset_sweep,
        cycle with the core control in each of its                                                      reset_random
        11 states
DR-124  A core reset falls with a read hit's result     holds     None                                  Partner reset check; reset_alone,
        in the result FIFO at A+8 to A+11, or during                                                    reset_random
        an intervention tenure
DR-125  A push split by the writer's own reset is       holds     Chip 6.1 states the condition, and    Reset path delays on the final
        read only if the reader's status path is                  the FIFO's comment gives the reason   layout (release 2.1 record)
        about one reader period slower than the
        writer's reset path, since the pointer needs
        two reader edges and the status at most two.
        The FIFO's comment gave the wrong reason
DR-126  A metastable capture of ``bus_up`` or           Low       Chip 6.1 gives the slack from both    Slack from both registers at slow
        ``core_up`` must resolve within the slack of              registers at slow on the final        (release 2.1 record)
        their fan-out (636 and 592 register pins,                 layout as their resolution time
        up to 26 gates), and no figure was given
DR-127  Release: the status rises three receiving       holds     None                                  reset_alone, reset_random (access
        cycles after the pin, against the other                                                         in the first cycle after a reset)
        side's pointer clears and ready
DR-128  Both resets together at 200 ns, core clock      holds     None                                  reset_random
        120 MHz and bus clock 40 MHz
DR-129  ``rst_spi_n`` alone falling near edge 8 or      Medium    In functional use chip select alone   Partner reset check (its 2.0
        40 cleared the count, command and shift                   clears the frame registers; the       ``zl_spi`` case); spi (SPI reset
        registers within the cycle in which the                   request fields load at every request  before and after edge 40)
        request registers, which only a core reset                edge and only ``req_tgl`` takes
        clears, took their data: a read of                        accept (chip 6.1, 6.3)
        ``REVISION`` could become a write of ``CTRL``
DR-130  A core reset splits ``spi_core_ok`` or          holds     None                                  Partner reset check; spi
        ``req_rst_n`` at a frame edge
DR-131  Test mode and scan with the two new             holds     None                                  Own scan shift and reset-x
        registers
DR-132  Any other place where one domain's reset        holds     None                                  Partner reset check
        reaches another domain's logic
DR-133  The check followed only the four                Low       The check follows the three pads and  ``make test-partner-reset``
        synchronizer outputs: the raw ``rst_bus_n``               both own resets, with a case each
        pad or the bus domain's own reset in the
        core control passed it
======  ==============================================  ========  ====================================  ====================================


2. Coverage
===========

The bench runs named above pass on the RTL at the commit that first
applied window outcomes before same-edge requests, and both protocol models
pass with every fix in place while their broken variants fail (Zlin-L2VC
protocol models, section 3). The flow and sign-off runs named above were
made in run 17, the first full sign-off run, with the results below.

=====  ===============================================================
ID     Result of its covering run (run 17)
=====  ===============================================================
DR-10  The first global route had no overflow; its congestion map is
       runs/congestion.png
DR-11  Static drop 0.269 % of 1.2 V (BIST) and 0.177 % (workload)
       against 1.6 % at measured power; 0.521 % at the worst clock
       cell against 1.2 %
DR-12  Output hold at the fast corner +0.099 ns with a delay cell
       before each bus pad that needed one, in every mode
DR-13  Hold met in every mode and corner, worst +0.051 ns (fast)
=====  ===============================================================

The findings of the third review are covered by run 19, with the results
below.

=====  ===============================================================
ID     Result of its covering run (run 19)
=====  ===============================================================
DR-20  Every ``A_DOUT`` path met setup; macro input hold missed by
       0.005 ns (slow) and 0.008 ns (fast) at one pin each, listed open
DR-21  Core skew 0.527 ns at slow after the ECO delayed 1,522 leaves
DR-22  245 gate outputs buffered at the tree step and 14 at the ECO;
       8 clock pins still at 174 ps at typical, listed open
DR-23  Recovery +3.299 ns at slow, removal +0.396 ns at fast
DR-24  Removal met at fast on every SPI reset pin (+0.396 ns worst of
       all)
=====  ===============================================================

The findings of the fourth review are covered by run 23 and by the bench
at commit 277c190, with the results below.

=====  ===============================================================
ID     Result of its covering run
=====  ===============================================================
DR-25  The request FIFO's word paths into the read word registers met
       their half-period bound with 1.572 ns to spare at slow (run 23)
DR-26  17 of 17 bench runs pass with the ``===`` comparison
DR-27  Placement and every later stage of run 23 read the bound; CI's
       early check passes
DR-28  Run 23's constraints found 360 and 90 flops; a count of 361
       stopped the reading on run 21's placed database
DR-29  Open; neither redundant term was drawn by the mutant check
DR-30  Crossings passed, 17 of 17 items (run 23)
DR-31  Clock power 21.9 mW of 152.4 mW in the workload run (run 23),
       within the power and drop limits
=====  ===============================================================

The findings of the fifth review are covered by run 29 (runs 24 to 29 of
the record closure_24.rst), with the results below.

=====  ===============================================================
ID     Result of its covering run (run 29)
=====  ===============================================================
DR-32  Core skew 0.490 / 0.344 / 0.262 ns at slow / typical / fast in
       every mode (own clock-tree check)
DR-33  The ECO's passes left the latest sink where it was (3.022 to
       3.013 ns); the fix stage read a spread of 0.470 ns and the own
       check 0.490 ns
DR-34  Setup and hold met in every mode and corner (+0.146 ns setup and
       +0.074 ns hold at their worst corners); run 27 showed that the
       fix stage's chains on inner nets read up to 0.17 ns early, and
       that stage now delays leaves only
DR-35  Global route with no overflow and detailed route with no markers
DR-36  The lower root buffer still ends beside tag macro 1; the hop from
       the gap buffer to it took 0.165 ns at slow in run 27, on the
       same route
DR-37  Skew and insertion met at typical and fast (above)
DR-38  Macro input hold met, +0.148 ns at slow and +0.074 ns at fast
       (a fill register into data macro 2's ``A_DIN[60]``)
DR-39  Every clock gating check met in setup and hold
DR-40  Shift hold +0.090 ns at fast; scan shift through every chain
       passes
DR-41  No macro input over 0.595 ns; setup met at every macro input
=====  ===============================================================

Two parts are not fully covered. An error that arises inside a data macro in
use is not detected (DR-18). The exact cycle of DR-14 depends on the phase
between the core and bus clocks, which a bench run reaches only by chance, so
the pipeline model is its main cover.

The findings of the sixth review are covered by the release 1.1 runs (run
35 and the bench of the patched copy), with the results below.

=====  ===============================================================
ID     Result of its covering run
=====  ===============================================================
DR-42  Section 4.1 now says that a write accepted at edge 40 clears,
       and notes that a later ``rst_spi_n`` hides its status bit. Not
       tested on ``COUNT`` by the bench, listed open
DR-43  Run spi: the slowed frame across a core reset is refused, the
       counts made after the reset are read, and the repeated write
       clears them
DR-44  Proof of the counter rules passes on the patched register file
       and fails on the 1.0 one; equivalence of both netlists passes
       (run 35). Run spi finds the step of edge 40 against one offer
       and one install
DR-45  Proof as DR-44. Run count_saturate: 65,800 castouts and 65,798
       offers, both halves held at 0xFFFF, a clear from 0xFFFF with a
       read hit in the clear's core cycle read 0x00010000
DR-46  Twelve of twelve runs pass on the patched RTL and on both
       netlists (run 35)
DR-47  Cone comparison: 34 changed inputs of 2,003 restructured;
       equivalence of the final netlist with the patched synthesis
       passes (run 35)
DR-48  Section 4.1 states it; the random runs take such a read as a
       possible offer
DR-49  Section 4.1 states it; runs random and spi read ``COUNT``
       within the model's range
DR-50  Section 4.1 gains the row; run reset_random passes
DR-51  Section 4 reworded as proposed
DR-52  Proof as DR-44
DR-53  Run spi: frames cut after 9 and 39 edges and a write refused
       after ``rst_spi_n`` leave ``COUNT`` as it was
DR-54  Crossings pass, 17 of 17 items (run 35); no flop added
DR-55  Scan shift through every chain passes on the ECO's netlist, and
       the clock tree check of the frozen table passes (run 35)
DR-56  Run spi reads 0x00000101 at 0x07 on the patched RTL and both
       netlists; the 1.0 bench reads 0 there on 1.0
=====  ===============================================================

DR-42 is covered by the specification alone: no bench run resets the SPI
domain between edges 40 and 41 of a write to ``COUNT``.

The findings of the seventh review are covered by the release 1.2 runs (run
37 and trials S1 to S6), with the results below.

=====  ===============================================================
ID     Result of its covering run
=====  ===============================================================
DR-57  make eco-spare-reach gives 0.853 ns for the slowest gate at 200
       um; the distance check passes on the 1.2 layout, farthest
       register 188.9 um (run 37)
DR-58  Specification section 15.5 only; no fix uses a spare flop yet
DR-59  Specification section 15.5 only
DR-60  Specification section 15.5 only
DR-61  Layout check counts 63 spare flops apart and fails a spare flop
       with an open scan enable (case floorplan_spare_scan); the scan
       shift check passes with the 8 chains and 63 spare flops outside
       (after commit cfe4db6; it failed on them in run 37)
DR-62  Frozen passes 8 of 8 and goals 8 of 8 with 0 cells removed while
       2,065 fillers were replaced (run 37)
DR-63  Frozen with ``except = ["spare_*"]``: logic and clock tree each
       excepted the 63 flops, all other keeps clean (run 37)
DR-64  Specification section 15.5 only
DR-65  Sites snapped in every round; trials S4 and S5, and run 37 and
       trial S6, gave the same DEF; the distance check measures to the
       farthest cell and failed on five registers in trial S2
DR-66  Layout check on the 1.2 layout: 53.8 % (run 37)
DR-67  Specification section 15.4 and the integration notes
DR-68  Specification sections 15.1 and 15.5; each cluster has one tie-high
DR-69  Specification section 15.1
DR-70  Electrical fanout and capacitance pass on every spare net (run
       37; the open items are the pad rows)
DR-71  Reset-x and scan shift pass on the 1.2 netlist
DR-72  Equivalence against the 1.1 synthesis passes (run 37)
DR-73  Specification section 15.2
DR-74  IR 0.182 % and 0.275 %, power 144.49 and 144.21 mW as in 1.1;
       DRC 0 (run 37)
=====  ===============================================================

DR-58 to DR-60, DR-64 and DR-73 are covered by the specification alone,
because no metal-only fix has used a spare yet.

The findings of the eighth review are covered by the release 1.3 runs (run
39 and trials I1 to I3), with the results below.

=====  ===============================================================
ID     Result of its covering run
=====  ===============================================================
DR-75  Equivalence against the 1.3 synthesis passes, the used flop
       paired with ``irq_active_low`` (run 39)
DR-76  Patch step's map report lists every pin and net; equivalence
       passes (run 39)
DR-77  Run spi (polarity cases) passes on the 1.3 RTL and both
       netlists, fails on the 1.1 RTL
DR-78  Interface 4.2 rows; run spi's cases of a ``CTRL`` write across a
       core reset and through ``rst_spi_n`` past edge 40
DR-79  Interface 1 pin table
DR-80  Interface 4 and release note 1.3
DR-81  Run spi's core reset in mid-traffic with ``CTRL[8]`` at 1
DR-82  Reset arrival at slow: flop 5.844 ns, ``irq`` 6.052 ns, cone
       5.804 to 5.842 ns, spread 0.248 ns (runs/eco_irq.rst)
DR-83  Leaf 55's sinks at 1.196 to 1.374 ns fast; clock slew 143.0 ps
       and the own clock tree check pass (run 39)
DR-84  Hold at fast on the flop's ``D`` 0.354 ns (every mode); the
       MUX2 loop on one clock pin
DR-85  Every mode and corner equal to 1.2 at the worst paths; leaf 55's
       sinks move by at most 23 ps (runs/eco_irq.rst, section 3)
DR-86  Frozen 8 of 8, 30 nets rerouted (goal 30); DRC 0, LVS 27 of 27
       (run 39)
DR-87  Recovery and removal pass; ``reset-x`` passes on the 1.3
       netlist
DR-88  Shift hold at fast 0.220 ns into the flop and 0.183 ns into
       ``rd_data[1]``; scan shift passes with chain 2 at 1,113
DR-89  Layout check: 62 spare flops, 1 used; scan shift: 62 outside the
       chains
DR-90  Names kept; equivalence pairs the flop (run 39)
DR-91  Crossings 17 of 17 (run 39)
DR-92  Map report: tie nets from 7 to between 0 and 6 loads; fanout
       and LVS pass (run 39)
DR-93  Map report: every changed net at most 6 loads after the fix
DR-94  Net report: longest new net 475.7 um (``eco_irq_ctrl_read_n``);
       setup at slow 3.810 ns on ``rd_data[8]``
DR-95  Route step's antenna check clean; sign-off antennas pass;
       strict deck marks only the 1.2 net (``net23478``)
DR-96  Frozen 8 of 8 with the flop excepted from the clock tree (run 39)
DR-97  Mask list: Metal1 to Metal5 and Via1 to Via4 only, 0 of 20
       front-end layers changed
DR-98  Bench 12 of 12 on the 1.3 RTL; gate simulations and mutants in
       run 39
=====  ===============================================================

The findings of the ninth review are covered by run 43, the first 2.0
layout of the committed flow, with the results below.

======  ===============================================================
ID      Result of its covering run (run 43)
======  ===============================================================
DR-99   Copies per gate at the tree step of run 43: capture beats 3.46
        flops a copy (518 cells, 2.13 at 120 um), ordering slots 4.10,
        intervention 7.31, BIST comparators 5.05, PLRU sets 3.00 (no
        copy); 1,277 gate cells in all
DR-100  Setup at slow in func and bist +0.067 ns over every path,
        A_DOUT captures included (worst: the request FIFO's read
        pointer)
DR-101  Hold at slow +0.207 ns and at fast +0.053 ns in every mode; 7
        macro input pins buffered at the ECO step and 9 at the fix step
DR-102  Bus port skew 0.292 ns at slow against 0.75 ns (func, 122 port
        registers); bus output hold met at fast; bus tree insertion
        2.900 ns at slow
DR-103  SPI port skew 0.017 ns; spi_sck hold +0.167 ns at fast on the
        flow's report, sign-off slack passes 60 of 60
DR-104  Scan shift passes through all 8 chains of the 2.0 netlist;
        shift hold +0.056 ns at fast
DR-105  1,060 delay cells before scan data pins (869 in 1.3);
        utilization 52.7 % routed
DR-106  BIST run of run 43: clock power 11.69 mW against 13.0, core
        51.57 mW against 53.0, with 2.0's own recorded activity
DR-107  Hold met in every mode and corner after the fix step (sign-off
        slack, run 43)
DR-108  780 hold buffers against 751 in 1.3; core clock skew at fast
        0.218 ns against 0.262
DR-109  Bus output hold at fast +0.056 ns on the fix step's report;
        sign-off hold passes
DR-110  Worst clock cell 3.43 mV (0.286 %) on the workload and 5.61 mV
        (0.467 %) on BIST against 14.4 mV; own clock-cell-drop passes
        on both
DR-111  Setup at slow passes on every GATE pin (worst path +0.067 ns
        elsewhere)
DR-112  Sign-off slew, capacitance and fanout pass at every pin but the
        pad load rows
DR-113  Spare distance on run 43's final layout: worst register 193.9
        um, 0 beyond 200 um; 5 of 5 bad cases caught
DR-114  Open: no spare flop is joined to a leaf in 2.0, and no leaf's
        reserve is checked
DR-115  Own clock-tree check: insertion 3.135 ns at slow with derates,
        skew 0.463 ns (run 43)
DR-116  Sign-off clock slew 119.6 ps at typical (143.0 ps in 1.3);
        electrical slew passes at every corner
DR-117  Worst clock pin 119.6 ps at typical
DR-118  Chip 11.2 gives both counts with their source
DR-119  Chip 11.4 states the corners
DR-120  Clock power record, sections 3 and 4; chip 11 gives the reasons
DR-121  Chip 12.1: chains of 1,112, 1,112, 1,112, 1,113, 880, 880, 880
        and 99 flops
DR-122  Chip 11 cites the record by title
======  ===============================================================

The findings of the tenth review are covered by run 50, ``make signoff``
of the final 2.1 layout from a clean checkout, and by run 49 on the same
GDS, with the results below.

======  ===============================================================
ID      Result of its covering run
======  ===============================================================
DR-123  Partner reset check passes (run 50); bench runs reset_sweep and
        reset_random pass on the RTL and on both netlists (run 50)
DR-124  Partner reset check passes; bench runs reset_alone and
        reset_random pass (run 50)
DR-125  On the final layout the pads' falls reach the status registers'
        data pins in 3.392 ns (``bus_up``) and 4.087 ns (``core_up``) at
        slow, shorter than a reader period (run 49, chip 6.1)
DR-126  Setup slack from ``bus_up`` 0.976 ns and from ``core_up``
        14.198 ns at slow on the final layout (run 49, chip 6.1)
DR-127  Bench runs reset_alone and reset_random pass (run 50)
DR-128  Bench run reset_random passes (run 50)
DR-129  Partner reset check passes on 2.1 and fails on the 2.0
        ``zl_spi`` case; bench run spi passes (run 50)
DR-130  Partner reset check and bench run spi pass (run 50)
DR-131  Own scan shift through all 8 chains and reset-x pass (run 50)
DR-132  Partner reset check passes (run 50)
DR-133  ``make test-partner-reset`` catches 7 of 7 cases (run 50)
======  ===============================================================
