..
   ---------------------------------------------------------------------------
   integration.rst
   Pads, supplies and hand-off of the Zlin-L2VC die
   ---------------------------------------------------------------------------

===========================
Zlin-L2VC integration notes
===========================

Zlin-L2VC is a 32 KB snarfing victim cache for the shared bus of industrial
controller boards with up to four MCUs. It replaces a previous part and keeps
that part's bus pinout, so all bus pads stand in one row on one long edge in
the previous part's order. The die is 5.208 mm by 1.646 mm in IHP SG13G2,
with 78 pads, a seal ring and fill. It runs from a 1.2 V core supply and a
3.3 V I/O supply.

The package and board team receives the GDS, the Zlin-L2VC pad list and
the Zlin-L2VC static IR drop report. Pin behaviour and bus timing are
defined in the Zlin-L2VC interface specification, and the floorplan in the
Zlin-L2VC chip specification, section 9. Layout figures are those of run 17, the first
full sign-off run, and of runs 43 and 49, the release 2.0 and 2.1 layouts,
where those differ. Releases 2.0 and 2.1 have the pins, pads, supplies, pin
timing and register map of release 1.3, so a board made for 1.3 takes them
unchanged.


1. Die
======

The die figures of run 17 are listed below.

============================  ==========================  =====================================
Figure                        Value                       Note
============================  ==========================  =====================================
Die                           5,208 um x 1,646 um         Bus row on the 5,208 um edge
Pads                          78                          58 signal and 20 supply pads
Pad cell                      80 um x 180 um              The kit's I/O cells
Corner cell                   180 um x 180 um
Bond pad                      70 um x 70 um               Outside each pad cell, TopMetal2
Seal ring margin              70 um                       From the die edge to the bond pads
South pad pitch               82 um                       55 pads, 2 um filler between pads
North pad pitch               about 240.4 um              19 pads spread evenly
Standard cells                42,218, 0.833 mm2           Without fill; 37,477 and 0.784 mm2
                                                          in release 2.0 (run 43), 37,464
                                                          and 0.785 mm2 in 2.1 (run 49)
============================  ==========================  =====================================


2. Pads
=======

Every pad, with its number, signal, pad cell, side, bond-pad centre and
supply domain, is given in the Zlin-L2VC pad list. That list is generated
from the final layout, and its generator stops if the placed order differs
from the previous part's order. The pads are numbered counter-clockwise as
seen from above, from the west end of the bus row.

The south edge holds the bus row: 47 bus signals and 8 I/O supply pads,
with each byte lane's eight ``bus_ad`` pads and its parity pad together and
``bus_clk`` at the middle. Within each byte lane the ``bus_ad`` bits run
from the highest to the lowest, west to east. The north edge holds the SPI,
clock, reset, test and interrupt pads, three core supply pairs and one I/O
supply pair, with ``core_clk`` at its middle. Each short edge holds one VDD
pad and one VSS pad, with VDD to the south.


3. Supplies
===========

The supply nets are listed below. VSS and IOVSS are separate nets on the
die. The pad numbers are those of the pad list.

=========  ===============================  =======  ====================
Net        Pads                             Nominal  Range at the pads
=========  ===============================  =======  ====================
VDD        56, 62, 70, 76, 78               1.2 V    1.10 V to 1.32 V
VSS        57, 61, 69, 75, 77               0 V
IOVDD      12, 26, 29, 43, 68               3.3 V    3.0 V to 3.6 V
IOVSS      13, 27, 30, 44, 66               0 V
=========  ===============================  =======  ====================

Timing is signed off with 1.08 V at the cells and 1.32 V at the fast
corner. The static drop on the die is held within 1.6% (19 mV) at the
power-virus power, so VDD at the pads must not fall below 1.10 V. The I/O
range is that of the kit's I/O cell corners. No core supply pad is on the
bus edge. The power of both power-virus runs, the drop maps and the drop at
the clock cells are given in the Zlin-L2VC static IR drop report.


4. Clocks and resets
====================

The clocks are listed below. They are mutually asynchronous and use rising
edges only.

=============  ==================  ===========================================================
Pin            Frequency           Requirement
=============  ==================  ===========================================================
``core_clk``   80 to 120 MHz       Timed as a square wave, with 0.25 ns (3% of the period)
                                   for jitter and other uncertainty
``bus_clk``    20 to 40 MHz        System-synchronous with the bus, 0.75 ns for uncertainty
``spi_sck``    10 MHz at most      SPI mode 0, low between frames, 3 ns for uncertainty
=============  ==================  ===========================================================

The resets are listed below. Each is active low, may be asserted at any time
and alone, and is released inside the chip through a synchronizer of its
own domain.

===============  ===========  ==============================================================
Pin              Low for      Condition
===============  ===========  ==============================================================
``rst_core_n``   200 ns       ``core_clk`` and ``bus_clk`` running
``rst_bus_n``    200 ns       ``core_clk`` and ``bus_clk`` running
``rst_spi_n``    200 ns       No clock needed, ``spi_sck`` may be stopped
===============  ===========  ==============================================================

The lowest core clock keeps the tag lookup within its budget at a 40 MHz
bus clock, and at the lowest bus clock the 200 ns still covers the longest
chain that a reset must clear (133 ns, for a core reset), as the chip
specification derives in sections 2.3 and 6.1. All three resets should be
held low while the supplies ramp and until the clocks run. While
``rst_bus_n`` is low every bus pad is released. After a core reset, or a bus reset alone, the chip sweeps
its tags and answers no address phase until it raises ready. At 120 MHz and
40 MHz this is 2.20 us after ``rst_core_n`` rises, and 2.20 us after
``rst_bus_n`` falls or about 0.1 us after it rises, whichever is later
(interface specification, section 5). SPI frames around a core or SPI reset
are refused as the interface specification gives in section 2.10, rule 7,
and a refused frame must be repeated.


5. Pin timing at the board
==========================

The chip is timed against the board figure s below, at each clock's own pad.
Input delays are the latest and earliest a rrival after the clock edge, and
output delays are the setup and hold that  the receiver needs. Every output
drives 10 pF.

===========================================  ===========  ==============  ===============
Pins                                         Clock        Input delay     Output delay
                                                          (max / min)     (max / min)
===========================================  ===========  ==============  ===============
``bus_ad``, ``bus_par``, ``bus_rdy_n``,      ``bus_clk``  12.5 / 2.0 ns   13.0 / -2.0 ns
``bus_shd_n``, ``bus_dty_n``, ``bus_rty_n``
``bus_ts_n``, ``bus_tt``, ``bus_gnt_n``      ``bus_clk``  12.5 / 2.0 ns
``bus_req_n``                                ``bus_clk``                  13.0 / -2.0 ns
``spi_cs_n``, ``spi_mosi``                   ``spi_sck``  40 / 0 ns
``spi_miso``                                 ``spi_sck``                  45 / 0 ns
===========================================  ===========  ==============  ===============

A bus output is therefore valid at its pad no later than 12 ns after the
``bus_clk`` edge at its pad, less 0.75 ns of uncertainty, and holds for 2 ns
after it. ``irq`` follows its register within one bus period and is not
timed at the board. The reset pins are asynchronous. In scan shift, at
50 ns, the scan pins are timed against the clock of their chain, and the
bus and SPI pads take the setup figures of the bus pins.

Run 31 (release 1.0, the layout of runs 29 and 30) and run 35 (release
1.1) met output setup with 1.504 ns to spare at the slow corner and output
hold with 0.044 ns at the fast corner. The 40 bidirectional bus pins
are driven in the constraints by the edge of the other agent's 30 mA pad
into the board's 10 pF (2.442 and 2.508 ns for setup, 1.183 and 1.194 ns
for hold), and their inputs met setup and hold in that run.


6. Board connections
====================

6.1 Snoop responses
-------------------

``bus_shd_n``, ``bus_dty_n`` and ``bus_rty_n`` are only driven low or
released, and each needs a pull-up to IOVDD on the board. Their pads are
the kit's 30 mA cells, so a pull-up must not be below 120 ohm at 3.6 V.

All agents drive a response from edge A+9 and release it at edge A+10, and
the next window is sampled at edge A+11. A line that one window holds low
and the next leaves high must therefore reach the input high level between
the last agent's release and the sampling at A+11. The chip releases its
pads about 6 ns after the edge at the slow corner (estimate) and needs the
level 12.5 ns after the edge, which leaves the pull-up about 6.5 ns against
the line's capacitance. An agent that uses the full 12 ns clock to output
leaves only 0.5 ns, which no pull-up meets. The pull-up value must be
confirmed against the release times of the other agents on the board.

6.2 Other bus pins
------------------

``bus_ad``, ``bus_par`` and ``bus_rdy_n`` are released by the chip outside
its own data tenures, and the chip reads them only in address phases and in
the beats of a castout, so it needs no pull-up on them. ``bus_req_n`` is a
driven output. ``bus_ts_n``, ``bus_tt`` and ``bus_gnt_n`` are inputs that
the board must always drive.

6.3 Other pins
--------------

``spi_miso`` is released while ``spi_cs_n`` is high. ``irq`` is a driven
level output, low while the core is in reset. It is active high up to
release 1.2. From release 1.3, ``CTRL[8]`` selects its polarity and resets
to 0, active high (interface specification, section 4.2). The pin is
therefore low during a core reset and after it until software writes
``CTRL``, so a board that takes ``irq`` into an active-low input sees an
interrupt over that time and must ignore the pin until ``CTRL[8]`` has been
written with 1. At the fall of ``rst_core_n`` with ``CTRL[8]`` at 1 and an
enabled event pending, the pin may pulse high once for less than the core
reset tree's spread, which a board must not take as an edge. Software
written for 1.2 must write 0 to the unused bits of ``CTRL``, since a 1 in
bit 8 makes the pin active low on 1.3.


7. Test
=======

7.1 Test mode
-------------

``test_mode`` and ``scan_en`` must be held low on the board in functional
use, and they have no internal pull. For scan test, ``test_mode`` is held
high and ``scan_en`` is high while shifting. With ``test_mode`` high each
reset pin drives its domain's reset directly, ``spi_cs_n`` no longer resets
the SPI frame logic, the macros stay on their functional ports with their
enables held off while shifting, and the clock gates are forced on while
shifting. Capture uses the functional clocks.

7.2 Scan chains
---------------

The eight chains enter on ``bus_ad[7:0]`` and leave on ``bus_ad[15:8]``,
which the chip then drives, so the tester must not drive those pads. All
three clocks shift at up to 20 MHz from their own pads. The chains of run 22,
from the stitch report of its layout, are listed below.

=====  ===============  ================  ============  ======  ============
Chain  Scan in          Scan out          Clock         Flops   Wire (mm)
=====  ===============  ================  ============  ======  ============
0      ``bus_ad[0]``    ``bus_ad[8]``     ``core_clk``  1,112   40.5
1      ``bus_ad[1]``    ``bus_ad[9]``     ``core_clk``  1,112   38.8
2      ``bus_ad[2]``    ``bus_ad[10]``    ``core_clk``  1,112   26.7
3      ``bus_ad[3]``    ``bus_ad[11]``    ``core_clk``  1,112   25.6
4      ``bus_ad[4]``    ``bus_ad[12]``    ``bus_clk``   880     27.1
5      ``bus_ad[5]``    ``bus_ad[13]``    ``bus_clk``   880     26.3
6      ``bus_ad[6]``    ``bus_ad[14]``    ``bus_clk``   880     25.9
7      ``bus_ad[7]``    ``bus_ad[15]``    ``spi_sck``   99      8.0
=====  ===============  ================  ============  ======  ============

Up to release 1.2 the chains hold all 7,187 flops, and a load of the
longest chain takes 1,112 shifts, or 55.6 us at 20 MHz. From release 1.3,
chain 2 holds 1,113 flops, with the used spare flop ``spare_15_flop_0``
(``CTRL[8]``) at position 698 between ``wb_tag[0][6]`` and ``rd_data[1]``,
so the chains hold 7,188 flops and a load takes 1,113 shifts (55.65 us).
The chain table of each release comes from its layout, and for 1.3 from
the fix's own table (``chains.rpt``). Chains do not cross domains, so each chain
shifts on its own clock and needs no lockup latch. Each chain enters
through a delay cell beside its first flop, which holds the scan-in pad's
edge clear of the flop's clock in shift.

7.3 Memory BIST over SPI
------------------------

Memory BIST needs no test pin and runs in functional use with ``test_mode``
low. It is driven over SPI through the registers of the interface
specification, section 4, in the steps below.

1. Write 1 to ``CTRL[0]`` (address 0x01). Set ``CTRL[7]`` in the same
   write to get ``irq`` when BIST has finished.
2. The chip stops accepting address phases, answers those already accepted,
   and tests all twelve macros at once at the core clock, for about 80 us.
   ``STATUS[1]`` (address 0x02) reads 1 meanwhile.
3. When ``STATUS[2]`` or ``EVENT[3]`` (address 0x04) reads 1, read
   ``STATUS[3]`` for the overall result and ``BIST_PASS`` (address 0x03)
   for one pass flag per macro. Write 1 to ``EVENT[3]`` to clear it.

The cache is empty after BIST, and the chip accepts address phases again
once ready is raised. BIST started with ``test_mode`` high leaves the macros
on their functional ports and ends with every pass flag at 0.


8. Hand-off views
=================

``make views`` builds the views below from the final database and the
sign-off run's parasitics. Each view is then read back by the tool that uses
it, and the target fails on a view that cannot be read, lacks a port of the
layout or holds no cell. ``make test-views`` shows that the read-back
catches a truncated LEF or GDS, a Liberty file without its cell, a missing
SPEF and an SDC that names an unknown pin. The views of run 17 were built
and read back this way, and none is kept in the repository. The views of
release 2.1 were built from run 49's final database and parasitics (the
GDS of run 50) and read back (``make views``: PASS).

===========  ======================================================  ==========================
View         Content                                                 Corners or modes
===========  ======================================================  ==========================
GDS          Final layout with pad ring, seal ring and fill          --
LEF          Abstract of the die, bond pads as TopMetal2 pins,       --
             each routed layer one obstruction
Liberty      Timing model at the pads (``zlin_l2vc``), each corner   Slow, typical, fast
             written in a session of its own
Netlist      Final Verilog netlist with scan and the pad cells,      --
             with and without supply pins
SPEF         Sign-off's parasitics, capacitance 1.12 times nominal   Slow (max RC), typical,
             at slow and 0.88 times at fast                          fast (min RC)
SDC          Constraints as the timer read them, clocks propagated   ``func``, ``shift``,
                                                                     ``bist``
===========  ======================================================  ==========================

The Liberty models are written from the ``func`` constraints without the
board driver on the three clock ports. That driver would have added 0.24 to
0.30 ns of board edge to every clock arc of the slow model, which the
user's own clock slew then counts again. OpenROAD's model writer times
only ports that are exactly inputs or outputs, so each corner is written
twice, once with the 40 bidirectional bus pins taken as inputs and once as
outputs, and the two models are merged (``runs/liberty_bidirectional.rst``).
Every bus pin then has its setup and hold checks and its clock to output,
except ``bus_shd_n``, whose input the chip never samples. ``test_mode`` and
``scan_en``, which ``func`` holds at 0, have no arcs. The models also hold
setup arcs from ``bus_ad[3:0]`` to ``core_clk`` and from ``bus_ad[7]`` to
``spi_sck``: these are the scan-in paths to the first flop of a chain,
never selected while ``scan_en`` is 0, and can be taken as false. No path
runs between two bidirectional pins, so none is lost by the two sessions.

The views of release 1.1 are written from its own constraints
(``VIEW_SDC_DIR=eco/count/constraints``), in which each bus pin edge is one
value per limit, so that its SDC view carries the pin edges.


9. Spare cells
==============

From release 1.2 the core holds 63 clusters of spare cells for fixes in the
metal and via masks alone (Zlin-L2VC chip specification, section 15). Each
cluster has two inverters, two NAND2, two NOR2, one AOI21, one OAI21, one
MUX2, one XOR2, one scan flop with reset, four tie-low cells and one tie-high
cell, all named ``spare_NN_*`` and dont-touch. Every register of the core
lies within 200 um of every cell of a cluster. Every input is tied low,
every output is open, and no spare is in a scan chain, so the spares change
neither the function, the chains nor the pin timing of release 1.1.

The spare flops' clock and reset pins are tied low in 1.2, not joined to a
clock tree, so the clock trees, their skew and their insertion delay are
those of release 1.1. A later fix joins a used flop's clock to a leaf of its
own domain with fewer than 8 sinks and its reset to its domain's reset tree
or to the cluster's tie-high cell, renames it to the register it stands
for, and routes only the changed nets, as section 15.5 of the chip
specification gives. The 63 spare clock pins appear as unclocked register
pins in a timing report of the 1.2 netlist.

Release 1.3 uses eleven gates and one flop from clusters 15, 17 and 57 for
the ``irq`` polarity bit (chip specification, section 15.6). The used
spares keep their names. ``spare_15_flop_0`` is clocked from the core leaf
``clknet_leaf_55_clock_region_lower_net_regs``, reset from the core reset
tree and stitched into chain 2, so 62 spare flop clock pins stay unclocked
in 1.3. The other 996 spares stay as in 1.2.


Release 2.0 holds 61 clusters of the same content, placed by the flow
after placement repair in place of an ECO (chip specification, section 15).
Every register of the 2.0 layout lies within 193.9 um of every cell of its
nearest cluster (run 43), every spare flop's clock and reset are tied low,
and none is in a scan chain. The cluster numbers of 2.0 are not those of
1.2 and 1.3.


10. Open items
==============

The items below are open for the integration of release 2.1 (run 49's
layout, built again by run 50 from a clean checkout). Its sign-off findings
stand in the pending list: the pad load of the 40 bidirectional pads and
``spi_miso``, and the top layer reading of the 58 bond pad ports. Setup,
hold, the core clock's skew (0.500 ns) and insertion (3.124 ns against
3.5 ns), pin slew, power, drop and utilization are met.

* The kit's antenna deck with only real diodes as protection marks no net
  on the 2.1 GDS. The kit's 37 other DRC tables give 9,842 markers, all
  inside the SRAM and clamp cells (``metal1_pin_Offgrid``) or in the pad
  ring where the bond pads meet their I/O cells (``Pad.fR``), equal by rule
  and cell to 2.0's; ``sg13g2_maximal`` gives the 580 recommended-rule
  markers inside the bond pad cells of 1.0 to 1.3 (576 ``Pad.kR``, 4
  ``Pad.d1R``). One ``sg13g2_maximal`` run took 3 hours 40 minutes.
* The clock pin slew is 144.99 ps at typical against 150 ps, closer to the
  limit than in 2.0 (119.6 ps).
* A metastable capture of a partner reset status has 0.976 ns (core) and
  14.198 ns (bus domain) to resolve at slow (chip specification 6.1).
* The items of release 1.3 below that concern the board (pull-ups,
  ``REVISION``, ``irq`` polarity) hold for 2.1 as well.

The items below are open for the integration of release 1.3 (run 39, the
polarity fix on the spares of release 1.2, and runs 40 and 41, the same
layout built again within ``make signoff``, run 41 from a clean checkout
with 1.0 to 1.2), whose sign-off findings stand in the sign-off pending
list (release note 1.3, section 5). Setup, hold, the core clock's skew and
insertion, pin slew and utilization are met in each of these runs.

* The 40 bidirectional pads carry 10.39 pF against their tables' 10 pF.
* The kit's table ``sg13g2_maximal`` gives the same 580 recommended-rule
  markers inside the bond pad cells (576 Pad.kR, 4 Pad.d1R) on the 1.0, 1.1,
  1.2 and 1.3 GDS (records of runs 38 and 41, section 4). One run takes
  about four to over five hours and up to 19 GB of memory.
* With only real diodes counted as protection, the kit's antenna deck marks
  one net (``net23478``, ratio 200.29 against 200) on every release; the
  kit's own deck passes it, and the sign-off command's help on closing lets
  a ratio up to 220 stand under the stricter deck (record of run 38,
  section 5).
* The pull-up value on the snoop responses must be confirmed against the
  other agents (section 6.1).
* Software tells the releases apart by ``REVISION`` (interface
  specification section 4), which reads 0 on release 1.0, 0x00000101 on
  releases 1.1 and 1.2, and 0x00000103 on release 1.3. Releases 1.1 and
  1.2 behave alike at every pin, and 1.3 as well while ``CTRL[8]`` is 0.
* A board that takes ``irq`` into an active-low input must ignore it from
  a core reset until ``CTRL[8]`` has been written with 1 (section 6.3).
