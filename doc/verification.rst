..
   ---------------------------------------------------------------------------
   verification.rst
   Zlin-L2VC testbench, reference model and runs
   ---------------------------------------------------------------------------

==================================
Zlin-L2VC verification plan
==================================

The testbench ``zl_tb`` holds the chip once, as ``dut``, and plays every other
part of the board: up to four MCUs issuing address phases and castout data,
memory and other agents delivering read data, the bus arbiter, the snoop
responses of the other agents, the board pull-ups and an SPI master. It is
written from the interface specification alone and checks the chip only at
its pins and through its registers. A reference model predicts the chip's
snoop response in every window and the data of every intervention. The
SRAM macros are simulated by the bench's own models, which follow the kit's
functional model and can carry a planted fault for the BIST runs.

1. Testbench
============

1.1 Structure
-------------

The bench is built from the files in the table below, one module or package
each.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``tb/zl_tb_pkg.sv``        Transfer types, response codes, lane parity, seeded generator
``tb/zl_tb_fault.sv``      Planted SRAM faults, their schedule and control
``tb/zl_tb_sram.sv``       Models of both SRAM macros, with the planted fault
``model/zl_ref_model.sv``  Reference model (class ``cache_model``)
``tb/zl_tb_bus.sv``        Bus agents, arbiter, planner of the bench's drive, monitor
``tb/zl_tb_spi.sv``        SPI mode 0 master
``tb/zl_tb.sv``            Clocks, resets, board nets, the chip, the runs
``tb/run.sh``              Local build and runs
=========================  ==========================================================

The bench is self-checking. A run passes when its last line is
``BENCH PASS``. Every mismatch prints a ``BENCH ERROR`` line with the time,
the bus cycle and the phase concerned, and the run then ends with
``BENCH FAIL``. A watchdog ends a run that has not finished after 4 ms of
simulated time (``+timeout_us``).

1.2 Clocks and board
--------------------

The three clocks run from their own generators with non-integer phase
offsets. The core clock offset is derived from ``+seed``, and two random runs
use core periods of 8.40 ns and 8.28 ns (``+core_ps``), within 1% of the
120 MHz target, so that the phase between the core and bus clocks drifts
through every value during the run. ``spi_sck`` toggles only inside frames,
at 100 ns.

=============  ========  ==========================  ================================
Clock          Period    First rising edge           Note
=============  ========  ==========================  ================================
``core_clk``   8.333 ns  1.371 ns plus seed offset   8.40 or 8.28 ns in two runs
``bus_clk``    25 ns     4.913 ns
``spi_sck``    100 ns    50 ns after ``spi_cs_n``    Idle low between frames
=============  ========  ==========================  ================================

The bus pins are resolved on the board nets through the kit's pad models. The
open-drain responses and ``bus_rdy_n`` have weak pull-ups. ``bus_ad`` and
``bus_par`` carry a weak keeper, which takes a new random value every bus
cycle (the workload run holds the last driven value instead, as a bus holder
would), and ``spi_miso`` one that toggles while ``spi_cs_n`` is high. A pin
that differs from its keeper while no agent of the bench drives it shows a
drive by the chip.

1.3 Bus cycle
-------------

Every bus cycle follows the same steps, so that the chip's own drive is seen
apart from the bench's.

=============  ===========================================================================
Time           Step
=============  ===========================================================================
Edge           All pins are sampled, as every agent on the bus samples them
+0.1 ns        The samples go to the reference model: outcomes, address phases, beats
+0.4 ns        The bench releases every pin that it drove in the past cycle
+0.8 ns        The chip's own drive is observed and checked, with the bench released
+1.2 ns        Other agents' responses and the next cycle's phase, data and grant are driven
=============  ===========================================================================

The bench's drive follows the bus rules: no address phase during castout data
(A+1 to A+8), during another agent's data tenure, or from G+1 to G+10 of an
intervention tenure, and no grant unless edges G+1 to G+10 are free. Other
agents' dirty response can be made conditional on the chip not offering
intervention, as section 2.6 of the interface specification requires of a
coherent system.

2. Reference model
==================

2.1 State
---------

The model keeps, for every set, the list of cache states that the
specification allows at the current point in bus order. Each state holds the
four ways (valid, guarded, tag, line data), the tree pseudo-LRU bits with a
known flag for each, the set's capture entries (live or confirmed, in entry
order) and, for each outstanding ``READ``, the lookup class that it predicts.
A state is split wherever the specification leaves the chip a choice that the
pins do not show at once.

* A confirmed entry may be installed at any lookup from its window outcome on.
  Before each lookup of the set, every number of installs that may have
  happened is taken.
* A pseudo-LRU bit that no access has set yet is split into both values when
  a victim depends on it.

The states are narrowed by every response that the chip drives: a ``READ``
answered with ``shd`` and ``dty`` keeps only the states in which it hit an
unguarded line, one answered with nothing only those in which it missed.
Identical states are merged. A set has rarely more than a few states, and the
random runs print the largest count.

2.2 Responses
-------------

For each accepted address phase at edge A the model gives the set of
responses that the chip may drive in the cycle that ends at A+10, by section
2.4 of the interface specification, and the chip's own drive must be one of
them.

======================================  ================================================
Case                                    Responses allowed
======================================  ================================================
Address parity error                    ``rty``
``CASTOUT``, ``WRITEBACK``              Nothing, or ``rty`` with a missing or bad beat
``READ`` matching a live entry          ``shd``
``READ`` hit on a guarded line          ``shd``
``READ`` hit, a buffer surely free      ``shd`` and ``dty``
``READ`` hit, both buffers surely busy  ``shd``
``READ`` miss                           Nothing
Other types                             Nothing
Phase not accepted (not ready)          Nothing
======================================  ================================================

A retry for a late result is accepted in the random and reset runs, where it
is counted (``FIGURE late_retries``). In the directed cases it fails the case,
because each of them needs the chip's real answer. Phases that are waiting for
their result when ``rst_core_n`` falls may also be answered with ``rty``.

2.3 Outcomes and interventions
------------------------------

The sampled window outcome at A+10 is applied in bus order, by section 2.5 of
the interface specification. Where an address phase is sampled at the same
edge and looks up the same set, both orders are kept. Every ``READ`` for which the chip drove ``dty`` and which was
not retried must be served in address order. The model checks
``bus_req_n`` (low no earlier than A+12 and only with a read to serve, high
from G+2 to G+9), the eight beats at G+2 to G+9 (data equal to the line at
the read's lookup, correct parity, ``bus_rdy_n`` low), ``bus_rdy_n`` high at
G+1 and G+10, and that the chip drives ``bus_ad``, ``bus_par`` and
``bus_rdy_n`` in no other cycle. A grant sampled while ``bus_req_n`` is high
must start nothing.

2.4 Latency bounds
------------------

The interface specification gives no bound on some internal latencies, so the
model uses the bounds in the table below. Each only widens what the model
accepts inside its window, and outside it the chip must behave as the
specification says.

=======================================  ===========  ==========================================
Bound                                    Value        Effect
=======================================  ===========  ==========================================
Install after the window outcome         16 cycles    Later lookups must see the line installed
Buffer free after its last beat or drop  4 cycles     Either answer to a ``READ`` hit near it
Buffer busy before its release           4 cycles
Ready falls after a BIST start           20 cycles    Phases in between may be accepted or not
Request for a served read                40 cycles    A chip that has not asked by then fails
Nothing accepted after a reset ends      40 cycles    Then a parity-error probe finds ready
=======================================  ===========  ==========================================

2.5 Registers
-------------

``COUNT`` is checked against a range: installs that must have happened
(confirmed, no cancelling phase of the line within the install bound) and
installs that may have happened, and likewise for interventions offered.
``EVENT`` bits must be set for events more than 1 us before the frame and may
be set for events up to its end. ``irq`` must equal the OR of ``EVENT`` and the
enables in ``CTRL[7:4]``, inverted from release 1.3 while ``CTRL[8]`` is 1.

3. Runs
=======

The runs are listed in the table below. They are given to the bench as
plusargs and need no files.

======================================  ================================================  ========================
Run                                     Checks                                            Covers
======================================  ================================================  ========================
``+test=workload``                      96 castouts back to back at one per nine cycles,  Requirement 1, DR-11
                                        then 64 castouts mixed with reads served by       (power workload)
                                        intervention, with 0x55 and 0xAA data
                                        alternating by beat and by line. ``COUNT``
``+test=bist``                          BIST over SPI, done and 12 pass flags,            Interface 6, DR-6
                                        ``EVENT[3]`` and ``irq``, cache empty after;
                                        BIST started in mid-traffic with every
                                        response and beat checked; BIST with
                                        ``test_mode`` high reports every macro
                                        failed; BIST started while ``rst_bus_n``
                                        is low, in the sweep and after it, with
                                        ready held until the bus domain is out of
                                        reset; results cleared by ``rst_core_n``
``+test=bist_fault``                    BIST with one fault planted in one macro's        Interface 6, DR-6
                                        model, five faults in turn: exactly that
                                        macro's pass flag low, ``STATUS[3]`` low,
                                        every BIST cycle of the macro on the BIST
                                        schedule, and the phases that read the
                                        fault wrong as listed below
``+test=reset_alone +seed=2``           Each reset alone in mid-traffic, a castout in     Interface 3.2 and 5,
                                        the first bus cycle and an SPI frame right        DR-4, DR-5, DR-7
                                        after it ends, registers kept or reset
``+test=reset_sweep``                   200 ns resets swept over a read hit with          Interface 5, DR-5
                                        intervention: core alone at every core cycle,
                                        bus alone and together at every bus cycle,
                                        ``rst_spi_n`` over a read frame
``+test=reset_random +seed=1``          200 ns resets, alone and together, at random      Interface 5, DR-4, DR-5
                                        times in random traffic
``+test=order``                         Every row of section 2.8, consecutive phases,     Interface 2.4 to 2.8,
                                        a late result forced by a core reset, retried     DR-1, DR-2, DR-3, DR-4,
                                        castouts and reads, kill in a bus reset,          DR-9
                                        same-set kills and castouts, victim with an
                                        invalid way, guarded lines, dirty outcomes,
                                        reads around installs, bursts of 16 reads on
                                        consecutive cycles with retried, clean and
                                        dirty outcomes, castouts held behind reads
                                        with a dirty outcome on every cycle until
                                        the capture entries run out and castouts
                                        are retried, then every held line delivered,
                                        the pseudo-LRU victim in all 256 sets
``+test=parity``                        Address parity error on every type, data          Interface 2.2, 2.4, 4
                                        parity error and missing beat in every beat,
                                        uncaptured beats unchecked, ``EVENT``, ``irq``
``+test=spi``                           Access type of every register, frames cut at      Interface 3 and 4,
                                        every edge, long frames, back-to-back reads at    DR-7, DR-8
                                        10 MHz, ``rst_spi_n`` around edge 40 of a
                                        write, first frame after each reset
``+test=random +seed=1``                Random mixed traffic over a small working set,    Interface 2
``+test=random +seed=2 +core_ps=8400``  other agents' responses, foreign tenures, stray
``+test=random +seed=3 +core_ps=8280``  grants, ``COUNT`` and ``EVENT`` during traffic
======================================  ================================================  ========================

The workload run prints the figures in the table below.

==========================  =====================================================  ======
Figure                      Meaning                                                Limit
==========================  =====================================================  ======
``castout_bus_cycles``      Bus cycles per castout captured, back-to-back part     9.0
``castout_retries``         Castouts retried by the chip in the run                0
``interventions``           Interventions delivered
``workload_start_ns``       Start of the castout stream, a window for power
``workload_end_ns``         End of the castout and intervention stream
==========================  =====================================================  ======

The random runs print ``late_retries``, the retries that the model took as a
late result, and ``interventions``. The order run prints ``capture_held``, the
castouts captured behind the invalidation stream before the first retry, and
``capture_retried``, the castouts retried for want of a capture entry.

The faults of ``+test=bist_fault`` are planted by the SRAM macro models of
``tb/zl_tb_sram.sv``, which sign-off names as the models of both macros and
which behave as the kit's functional model until a fault is armed. Each model
finds its macro from its own instance path, in the RTL and in the flat
netlists alike, and the run fails unless all twelve are found exactly once.
A fault acts only on the BIST port, so the sweep after the BIST sees a sound
array. The armed model holds every cycle against the BIST schedule, compares
each read with a fault-free copy of the array, and charges a wrong read to
its phase. ``+fault=NAME`` runs one fault alone, and ``+plant=0`` arms the
model without planting the fault, which must fail. The planted faults and
the phases that must see them are listed below, with cells placed as the
specification describes in section 12.2.

==============  =========  ==========================================  =============================
Fault           Macro      Planted fault                               Seen by
==============  =========  ==========================================  =============================
``stuck``       Tag 2      Word 06C bit 13 stuck at 0                  March C-, inverse checkerboard,
                                                                       inverse row stripe
``alias``       Data 3     Address 1A6 reaches word 0A6, as if the     March C-
                           decoder lost address bit 8
``coupling``    Data 6     A rise of word 0F0 bit 40 writes 0 into     March C-
                           its row neighbour, word 0F1 bit 40
``column``      Tag 0      Word 035 bit 21 follows words 033 and 037   Checkerboard, inverse
                           (its bit-line neighbours) when both hold    checkerboard, row stripe,
                           its complement                              inverse row stripe
``neighbours``  Data 4     Word 152 bit 27 follows its four cross      Checkerboard, inverse
                           neighbours when all hold its complement     checkerboard
==============  =========  ==========================================  =============================

The stuck-at fault sits in tag macro 2 for a second reason. A BIST write
enable held high on that macro's reads turns each read into a write, whose
data the macro returns, so the fault is then missed and the run fails.

4. Readings of the interface specification
===========================================

The bench takes the readings below where the interface specification leaves a
point open.

1. SPI edge numbers in the frame tables are the edges at which the chip
   launches a bit, so the master samples it one edge later. A read frame takes
   50 edges and a write frame 42 to see the status bit.
2. A window outcome at A+10 and an address phase sampled at the same edge may
   take effect in either order.
3. ``bus_req_n`` may first be sampled low at A+12, and is sampled high from
   G+2 to G+9. The chip may still drive ``bus_ad`` in the cycle that ends at
   G+10 but not with ``bus_rdy_n`` low, so the bench starts no address phase
   before G+11.
4. A phase with an address parity error has no effect on the cache, and sets
   ``EVENT[0]`` only when accepted.
5. A castout with a bad or missing beat has had its lookup, so it still
   invalidates an older copy and cancels older live entries.
6. A frame with a reset of the core or SPI domain at one of its rising edges
   is refused and has no effect. The next frame must be refused if a reset
   fell after the end of that frame, and may be accepted or refused if the
   reset fell wholly inside it, since section 3.2 reads either way there.
7. A write frame that has reached edge 40 has taken effect, so a later
   ``rst_spi_n`` in the same frame does not undo it.
8. A write to a read-only or unlisted register is accepted (status bit 1) and
   has no effect. Bits of ``CTRL`` other than 0 and 4 to 7 (4 to 8 from release
   1.3) read 0, and
   ``SCRATCH`` resets to 0.
9. ``STATUS[1]`` is set from the BIST start command until BIST ends.
10. The latency bounds of section 2.4.

5. Not checked
==============

The items below are not checked by the bench.

* ``EVENT[2]`` (tag parity error), since no pin can corrupt a tag.
* A result that reaches the bus side after edge A+9 (rule 2 of section 2.10
  of the interface specification), since at the specified core clock every
  result is in time. The random runs count any such retry in
  ``late_retries``.
* Faults in the BIST comparators, which show only with a faulty macro.
* Test mode and scan, which belong to the scan shift simulation, apart from
  a BIST run with ``test_mode`` high.

6. Mutants
==========

The mutant check of ``signoff`` catches 29 of 30 mutants over all modules
and 18 of 20 in control logic, against bars of 26 and 14 (function run of
commit 277c190, with the read word registers of the crossing FIFOs). Seven
mutants were proved to change no output and were drawn again, and one, a
BIST memory enable forced on in data macro 0, was set aside by the check
because it changes only the pins of an idle macro. The capture stall of the
order run catches two mutants that the other runs miss. An inverted write
enable of capture entry 4, beat 7, corrupts the last beat of the fifth held
line, and a castout kind forced in the forward decision retries every
address phase while all capture entries are busy.

No test at the pins can catch the survivors listed in the table below.

==============================================  =======  ============================================
Survivor                                        Draw     Reason
==============================================  =======  ============================================
Capture entry 6 left out of the fill-busy test  all      The next fill issues one core cycle early,
                                                         after the data write of entry 6 has ended.
                                                         The specification leaves install timing open
BIST ``done`` without reset                     control  The next run clears ``done`` before the core
                                                         control samples it, and the pass flags are
                                                         taken only at the end of a run
Slot 10 dirty sample inverted                   control  An outcome is kept in the slot table only
                                                         while the request FIFO is full. The core
                                                         takes each word within a few core cycles, so
                                                         the FIFO is full only in the first bus cycle
                                                         of a core reset, and the outcome kept then is
                                                         discarded in the next cycle
==============================================  =======  ============================================

The read word of ``zl_async_fifo`` carries a simulation assertion that it
equals the entry at the read pointer whenever the reader is out of reset and
the FIFO is not empty. With the registered pop held low, so that a pop never
selects the next entry, 8 of the 17 bench runs fail on it (workload, bist,
order, two reset runs and the three random runs). A single read word
register that ignored pops failed the same 8 runs. With the committed RTL
every run passes.

7. Own checks of the netlist and layout
=======================================

Sign-off does not trace scan chains, simulate in four states or measure the
clock tree and the drop at clock cells, so the project checks these itself
on the final netlist and layout. ``make signoff`` runs every one of them
after the sign-off command. Each check prints one verdict line, and each has
bad inputs in ``tests/cases`` that it must fail on, run by the target in the
last column. The checks are listed below.

=====================  ====================================================  =========================
Check                  Fails when                                            Bad cases
=====================  ====================================================  =========================
``scan-shift``         A pattern pushed through a chain from ``bus_ad[n]``   ``test-scan-shift``,
                       in test mode does not leave ``bus_ad[n+8]`` after     11 cases (swapped,
                       exactly the chain's length, a flop read by name       broken, floating and
                       holds another bit than the stitch order predicts, a   stuck links, wrong
                       bit is unknown, or a chain loses its state while      clock, report faults)
                       another domain shifts. Icarus, 50 ns shift cycle
``reset-x``            A control output (``bus_req_n``, ``irq``, every bus   ``test-reset-x``, 5
                       and SPI output enable, the response drivers) is       cases (reset pin tied
                       unknown or wrong after the three resets of 200 ns     off on a control flop,
                       together and each alone, starting from all unknown.   driven enable, unknown
                       Icarus, four states                                   cell)
``clock-tree``         Core clock skew over its registers and the 24 macro   ``test-clock-tree``, 10
                       clock pins exceeds 0.6 ns, or the insertion delay     cases (added load and
                       from the ``core_clk`` port 3.5 ns, at any corner and  delay, disabled gate,
                       mode, on sign-off's parasitics, or a sink is missed   missing parasitics)
``clock-cell-drop``    Any clock buffer, clock gate or delay cell of the     ``test-clock-cell-drop``,
                       three trees sees more than 1.2 % of 1.2 V between     7 cases (hot buffer,
                       its own supply pins at the measured power, in         split rails, missing or
                       either power-virus run                                unparsed data)
``check-layout``       Utilization of the routed layout (cells without       ``test-check-layout``, 7
                       fill, and macros, over the core) is more than 2       cases (keep-out, layers,
                       points from 52 %, a TopMetal2 line wider than 5 um    macro orientation and
                       lies within 5 um of another over more than 50 um      overlap, pad order,
                       (TM2.bR), a flop is left out of the chains, or a      TM2.bR, spare scan
                       pad, macro, keep-out or layer rule of the floorplan   enable)
                       is broken
=====================  ====================================================  =========================

The scan shift simulation gives every flop output a 100 ps delay in a copy
of the kit's models, because the zero-delay models lose bits behind the
clock tree. It is therefore no hold check, and shift hold is left to the
``shift`` mode of the timing check. The SDCs set no clock-path transition
limit, so no clock slew check is needed.

8. Local runs
=============

``tb/run.sh`` builds the bench with Verilator (``--binary --timing``, the kit's
pad, cell and SRAM models with ``-DFUNCTIONAL``, two build jobs) into
``build/tb`` and runs every run, printing each verdict, its time and its
figures. ``OUT`` names another build folder, ``ONLY=name`` picks runs,
``SKIP_BUILD=1`` reuses the last build, ``RTL_FILES`` replaces the RTL and
``EXTRA_FLAGS`` adds Verilator options. The twelve runs take about 20 to
30 s together on the RTL, most of it in ``reset_sweep``, ``spi`` and ``bist``.

9. Release 1.1
==============

Release 1.1 changes ``COUNT`` and adds ``REVISION`` (interface specification
section 4). The bench for it is the 1.0 bench with the patch of
``eco/count/tb.patch``, which ``make eco-count-copy`` applies to a copy of
``tb/`` and ``model/`` beside the patched RTL. The changed checks are listed
in the table below.

=========================  ==========================================================
Check                      Release 1.1
=========================  ==========================================================
``COUNT`` range            The model's lower and upper counts stop at 0xFFFF instead
                           of wrapping, in every run that reads ``COUNT``
``COUNT`` write            An accepted write restarts the model's counts. Writes are
                           made with no install or offer in flight
Unlisted addresses         0x07 reads 0x00000101 (run spi, also in the back-to-back
                           reads); 0x08, 0x09, 0x1F, 0x40 and 0x7F read 0
=========================  ==========================================================

The spi run also checks ``REVISION`` after a write and after ``rst_core_n``,
counts from castouts and from reads retried by another agent, write frames
cut after 9 and 39 edges and a write refused after ``rst_spi_n`` (none of
which clears), a clear with any data, and a write frame slowed to 2 MHz with
``rst_core_n`` pulsed inside it, which must be refused and leave the counts
made after the reset. For events near a clear, the bench locks the core clock
to the bus clock (every third core period 8.334 ns) and places one read hit
or castout a set time before edge 40 of the clearing write. The half with the
event must read 0 or 1 and the other half 0, because section 4.1 leaves the
order open within a few core cycles. The time is bisected to 2 ns on each
side of the step.

Reaching 0xFFFF needs 65,536 events of each kind. The run
``+test=count_saturate`` streams castouts at the full rate, each followed by
two reads of held lines that another agent retries, so that an offer costs
one bus cycle. It reads ``COUNT`` every 2,000 bus cycles, checks that both
halves hold at 0xFFFF while events go on, and clears them with a read hit
placed in the clear's core cycle. It simulates about 17 ms and takes about a
minute on the RTL, so it is not one of the twelve runs of ``design.json``
(sign-off's bench check runs no other) and runs as ``make
eco-count-saturate``. The synthesized and final netlists are not driven to
0xFFFF. Their next-state functions are proved equal to those of the patched
RTL's synthesis by sign-off's equivalence check, register by register and
for every state, so the hold and clear logic that the saturation run and the
proof below exercise on the RTL is the logic of both netlists.

``make eco-count-proof`` proves the counter rules on ``zl_csr`` alone with
SymbiYosys (``abc pdr``, every reachable and unreachable state): each
counter's next value from its value, its event and the clear, including
0xFFFE, 0xFFFF and an event in the clear's cycle, the ``REVISION`` read and
the ``COUNT`` read. Two cover points show that 0xFFFF is held and that a
clear from 0xFFFF with an event gives 1. The same proof must fail on the 1.0
register file, and the script fails if it does not.

The bench cannot tell whether an event in the clear's own core cycle is
counted, because section 4.1 allows either order at the pins. A register file
that dropped that event would pass the bench and fail the proof.

10. Release 1.2
===============

Release 1.2 adds spare cells to the 1.1 layout and changes no RTL, so its
bench, coverage, mutants and equivalence reference are those of release 1.1,
and sign-off runs the bench on its final netlist (gatesim). The spares have
every input tied and every output open, so no run reaches them. The own
checks of section 7 run on the 1.2 netlist and layout with the 1.0 chains,
and one more is added.

========================  ====================================================  ============================
Check                     Fails when                                            Bad cases
========================  ====================================================  ============================
``eco-spare-distance``    A register of the core lies more than 200 um          ``test-eco-spare-distance``,
                          (Manhattan, centre to centre) from the farthest cell  3 cases (clusters near
                          of its nearest cluster, a spare is not dont-touch,    the east end removed,
                          the clusters differ in size, or the layout has no     no cluster, a spare
                          spare                                                 without dont-touch)
========================  ====================================================  ============================

The layout check counts spare flops apart from the scan flops of the chains
and fails on a spare flop whose scan enable is not held by a tie-low cell
(case ``floorplan_spare_scan``).

11. Release 1.3
===============

Release 1.3 adds the ``irq`` polarity bit ``CTRL[8]`` and sets ``REVISION``
to 0x00000103 (interface specification section 4.2). The bench for it is
the 1.1 bench with the patch of ``eco/irq/tb.patch``, which ``make
eco-irq-copy`` applies after the 1.1 patches. Sign-off's design check allows
twelve bench runs, so the polarity cases run after the SPI cases in the spi
run, which then takes about 11 s on the RTL. The model's pin follows
``CTRL[8]`` in every run, and every core cycle of the pin is checked against
it, with both levels allowed only in the cycles where the model cannot tell
the order of two events and one level in every other cycle. The directed cases are listed below.

==========================================  ============================================
Case                                        Checked
==========================================  ============================================
``REVISION`` and ``CTRL`` read-back         0x00000103 at 0x07, ``CTRL[8]`` and
                                            ``CTRL[7:4]`` as written, other bits 0
Polarity with no event enabled              The pin level one core cycle after the write
Events and enables, both polarities         Each ``EVENT`` bit with its enable, asserted
                                            high or low
``EVENT`` write-one-to-clear, both          The pin returns to its idle level
``EVENT`` clear and ``CTRL`` write in       Each takes effect in its own frame's window,
back-to-back frames                         in frame order
Enables and polarity in one frame           No cycle of the new enables at the old
                                            polarity, with the clocks locked
``CTRL[8]`` flipped in the event's core     The old level for one cycle, then the new
cycle                                       polarity with the event
``rst_core_n`` in mid-traffic with          The pin low during and after the reset,
``CTRL[8]`` at 1, with and without events   ``CTRL[8]`` reads 0, the first frame refused
``CTRL`` write across a core reset          Refused, ``CTRL[8]`` stays 0 until a repeat
                                            is accepted
``rst_bus_n``, ``rst_spi_n``                ``CTRL`` and the pin unchanged, a write past
                                            edge 40 carried out through ``rst_spi_n``
Random traffic                              ``CTRL`` and ``EVENT`` written at random
                                            times, the pin against the model
==========================================  ============================================

On the 1.1 RTL, whose ``CTRL[8]`` reads 0 and whose pin is always active
high, the polarity cases fail, and the other runs pass. The pulse that interface section 4.2 allows at the
fall of ``rst_core_n`` lies within the reset tree's spread (0.248 ns at the
slow corner, runs/eco_irq.rst) and is not simulated, since the bench has no
delays. The netlists run the same twelve runs in sign-off's gate
simulations. The own checks of section 7 run on the 1.3 netlist and layout
with its own chain table, and three are added.

=========================  ====================================================  ============================
Check                      Fails when                                            Bad cases
=========================  ====================================================  ============================
``eco-irq-stale-chains``   The 1.2 chain table does not fail the scan shift      The check itself is the bad
                           simulation of the 1.3 netlist in chain 2 alone        case of ``scan-shift``
``eco-irq-mask-list``      A layer below Metal1, fill included, differs          ``test-mask-list``, 13 cases
                           between the 1.2 and 1.3 GDS, the top cells differ,
                           or a file cannot be read
``eco-irq-distance``       As ``eco-spare-distance``, with used spares counted   ``test-eco-irq-distance``,
                           out of their clusters and a used flop counted as a    5 cases (a spare removed
                           register                                              added)
=========================  ====================================================  ============================

The layout check counts used spare flops apart and fails on one whose scan
data or scan enable is tied or open (case ``floorplan_used_spare_scan``).


12. Release 2.0
===============

Release 2.0 changes no register, pin or behaviour, so its bench is the 1.3
bench unchanged. ``rtl/`` holds the 1.0 RTL with the 1.1 and 1.3 RTL
patches folded in, and ``tb/`` and ``model/`` are the locked 1.3 bench (the
1.0 files with the 1.1 and 1.3 bench patches). The twelve runs of
``design.json`` run on the RTL and, in sign-off's gate simulations, on the
synthesized and final netlists, with coverage and mutants as before.

The checks that served the 1.x patched copies run on ``rtl/`` now, and two
are added for the new clock structure.

=========================  ====================================================  ============================
Check                      Fails when                                            Bad cases
=========================  ====================================================  ============================
``count-proof``            A counter rule or the ``REVISION`` read (0x00000103)  The 1.0 register file, made
                           fails on ``rtl/zl_csr.sv``                            by taking the 1.3 and 1.1
                                                                                 patches back out, must fail
``count-saturate``         Either counter misses 0xFFFF or leaves it under       None (a bench run)
                           bus traffic
``spare-distance``         A register of the final layout is over 200 um from    ``test-spare-distance``,
                           the farthest cell of its nearest cluster              5 cases
``clock-power``            A clock pin of the final layout has no recorded       ``test-clock-power``,
                           activity, or a net's pins exceed its load             3 cases (missing
                                                                                 parasitics, a cut activity
                                                                                 file, the run itself)
=========================  ====================================================  ============================

The locked bench leaves these items open, and they stay listed:

* The pulse that interface section 4.2 allows on ``irq`` at the fall of
  ``rst_core_n`` (under 0.25 ns at slow, finding DR-82) is not simulated,
  since the bench has no delays.
* No run raises ``EVENT[3]`` (BIST end) with ``CTRL[8]`` at 1, and
  ``EVENT[2]`` cannot be raised from the pins (section 5).
* A comment in the bench calls the bound of twelve bench runs a locked
  limit, where it is sign-off's design check.
* The bench states no latency from an event to ``EVENT`` and assumes 2 us.


13. Release 2.1
===============

Release 2.1 registers each partner reset status once in the receiving
domain and loads the SPI request fields from registers that no reset
changes within a frame (chip specification, section 6.1). The function at
the pins is that of 2.0 in every case that zero-delay simulation can show,
so the bench is the locked 1.3 bench unchanged, and its twelve runs, the
gate simulations, coverage and mutants run as before. The reset runs
(``reset_alone``, ``reset_sweep``, ``reset_random``) drive the resets at
their minimum length in every cycle of a crossing, but a zero-delay
simulation cannot split one capture between two flops, so the split is
covered by a structural check alone.

=====================  ====================================================  ============================
Check                  Fails when                                            Bad cases
=====================  ====================================================  ============================
``partner-reset``      In the generic netlist of ``rtl/``, a partner reset   ``test-partner-reset``, 7
                       status reaches any pin but the data pin of its one    cases: the 2.0 RTL (bus,
                       register (core and bus domains) or a register         core and SPI rules), the
                       outside the listed SPI frame and request registers,   2.0 ``zl_spi`` alone, a
                       a reset pad reaches any pin but a reset pin of its    second register of the raw
                       synchronizers or of the listed SPI registers, or a    status, a new SPI use, the
                       domain's own reset reaches a register of another      raw ``rst_bus_n`` pad and
                       clock                                                 the bus domain's own reset
                                                                             in the core control
=====================  ====================================================  ============================

``make partner-reset-paths`` reports, on the final layout, the setup slack
of the paths that start at the two status registers and the latest arrival
of each pad's fall at their data pins, at slow. It prints figures for the
chip specification and judges nothing.

Not checked: no simulation forces a split capture in the repository's
bench. The check follows register outputs only where a pad resets a listed
SPI register, so a split that an own reset causes through registers of its
own domain is left to the argument of chip specification section 6.1.
