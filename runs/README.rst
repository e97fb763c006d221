..
   ---------------------------------------------------------------------------
   README.rst
   Layout runs of Zlin-L2VC and their results
   ---------------------------------------------------------------------------

==============
Zlin-L2VC runs
==============

The chip is laid out on a die of 5208 x 1646 um with a core of 4488 x
922.32 um inside the core ring (runs 4 and 5). The bus row of 55 pads sets the
die's width, and the core's height comes from utilization: the synthesized
cell area with scan and the expected growth (0.753 mm2) plus the macros
(1.399 mm2), at 52 %, is 4.14 mm2 of core. Runs 1 to 3 had the same width
and a core of 910.98 um, sized from the netlist of their day. ``make place``
builds the layout up to placement, and ``make congestion`` adds a global
route for the congestion map.

1. Runs
=======

Each row below is one run of the flow. Up to run 5, timing is at the slow
corner with ideal clocks and the func mode's SDC, and hold is not repaired
before the clock tree. DRC is the router's own count of markers.

===  ========================  ================  =============  ==========  ============  ========  ========  ==============
Run  Netlist                   Stage reached     Core WNS (ns)  TNS (ns)    Hold WNS      Overflow  DRC       Cell area
===  ========================  ================  =============  ==========  ============  ========  ========  ==============
1    private, pads and macros  placement         not the chip   --          --            --        --        --
2    full chip                 placement         -0.938         -4.345      not run       not run   --        50.1 % util.
3    full chip                 global route      +0.069         0.000       -0.52 (342)   0         --        0.651 mm2,
                                                 (-0.233 GR)                                                   50.1 % util.
4    SNARF_DEPTH 7, 99e86e7    placement         +0.042         0.000       not read      not run   --        0.685 mm2,
                                                                                                               50.4 % util.
5    3094f93                   placement         +0.028         0.000       not read      not run   --        0.685 mm2,
                                                                                                               50.3 % util.
6    as run 4                  clock tree,       not read       --          not read      not run   --        --
                               stopped
7    as run 4                  global route      -0.977         -84.332     -0.055 fast   0         --        0.793 mm2
                                                                            (13)
8    as run 4                  global route      -0.884         -79.618     -0.054 fast   0         --        0.792 mm2
                                                                            (9)
9    as run 4                  global route      +0.012         0.000       -0.140 fast   0         --        0.792 mm2
                                                                            (12)
10   as run 4                  detailed route,   --             --          --            0         0         0.792 mm2
                               stopped at
                               antennas
11   as run 4                  detailed route    +0.470         0.000       -0.483 fast   0         0         0.792 mm2
                                                 (extracted)                (584),
                                                                            -1.139 slow
                                                                            (563)
12   3094f93, flow 9b1a71e     detailed route    -0.840         -17.894     -0.187 fast   0         0         0.789 mm2
                                                 (SPEF)                     (39)
13   as run 12, gate groups    detailed route    -1.773         -46.678     -0.160 fast   0         0         0.830 mm2
     by span                                     (SPEF)                     (38)
14   as run 11                 ECO, stopped      --             --          --            --        --        --
                                                 (DRT-1010)
15   runs 12 and 13            ECO, stopped      --             --          --            0         322k,     --
                                                 (shorts)                                           402k
16   as run 13                 ECO with          -3.014         -22.184     -0.334 fast   0         0         0.853 mm2
                               balancing,                                   (41)
                               routed again
17   3094f93, flow 7f696d2,    ECO, GDS,         -2.944         -20.426     +0.051 fast   0         0         0.833 mm2,
     clean checkout            sign-off run                                 +0.146 slow                         53.9 % util.
18   run 17's routed           ECO with kept     -0.254         -1.705      +0.058 fast   0         0         0.860 mm2,
     database, flow 14451da    guides                                       (bus +0.074)                        54.6 % util.
19   3094f93, commit bc8612e,  ECO, GDS,         -1.184         -3.297      -0.008 fast   0         0         0.861 mm2,
     clean clone               sign-off run                                 (1), -0.005                         54.6 % util.
                                                                            slow (1)
20   read word register,       global route,     -0.764         -24.066     +0.022 fast   14        --        0.855 mm2
     commit f8ed456, clean     stopped           (tree step)
     clone                     (GRT-0116)
21   two read word registers,  ECO, GDS,         -0.247         -0.801      -0.079 fast   0         0         0.879 mm2,
     commit 10b8dcd, clean     sign-off run                                 (14)                                die 1,653 um
     clone                                                                                                      high
22   commit 5db0404, clean     ECO, stopped      +0.034         0.000       -0.081 fast   --        --        --
     clone                     (die outline)     (tree step)                bus (4)
23   commit 0113675, clean     fix stage, GDS,   -0.141         -1.900      +0.057 fast   0         0         0.868 mm2,
     clone                     sign-off run                                 +0.072 slow                         54.8 % util.
24   region trees, Metal4-5    detailed route    +0.001         0.000       -0.312 fast   0         --        0.799 mm2
     inner nets, leaf                            (SPEF)                     bus (38)
     balancing
24b  run 24's placement,       fix stage         +0.158         0.000       +0.032 fast   0         0         0.793 mm2
     subtree balancing                           (fix stage)
25   as 24b, 90 um gaps        global route,     +0.198         0.000       not read      0         --        0.768 mm2
                               stopped           (GR)
26   gap buffer, commit        fix stage, GDS,   +0.208         0.000       -0.044 fast   0         0         0.792 mm2
     430babe                   sign-off run                                 (1)
27   run 26's ECO, hold        fix stage, GDS,   +0.295         0.000       -0.048 fast   0         0         0.793 mm2,
     margin 0.10, 7ba5108      sign-off run                                 (1)                                 53.0 % util.
28   run 27's ECO, scan data   fix stage,        +0.265         0.000       -0.006 fast   0         --        0.806 mm2
     delay cells, d388192      stopped           (fix stage)                (1)
29   run 27's ECO, commit      fix stage, GDS,   +0.146         0.000       +0.074 fast   0         0         0.809 mm2,
     2c85c93                   sign-off run                                 +0.148 slow                         53.3 % util.
30   commit 6e5f602, clean     fix stage, GDS,   +0.146         0.000       +0.074 fast   0         0         0.809 mm2,
     checkout                  sign-off run                                 +0.148 slow                         53.3 % util.
31   commit 733906a, clean     fix stage, GDS,   +0.146         0.000       +0.074 fast   0         0         0.809 mm2,
     checkout (release 1.0)    sign-off run,                                +0.148 slow                         53.3 % util.
                               release run
32   commit 6cb580b, clean     fix stage, GDS    +0.146         0.000       +0.074 fast   0         0         0.809 mm2,
     checkout                                                               +0.148 slow                         53.3 % util.
33   commit a823db5 on run     1.1 ECO, GDS,     +0.198 (ECO)   --          --            0         --        --
     32's build                stopped
34   commit 0b536aa on run     1.1 ECO, GDS,     +0.289 (ECO)   --          --            0         15,489    --
     32's build                sign-off,                                                            Min_Area
                               stopped
35   commit 07ee495 on run     1.0 sign-off;     +0.098         0.000       +0.074 fast   0         0         0.814 mm2,
     32's build (release 1.1)  1.1 ECO, GDS,                                +0.148 slow                         53.5 % util.
                               sign-off run
36   commit 7508d61, clean     1.0 and 1.1,      +0.098 (1.1)   0.000       +0.074 fast   0         0         0.814 mm2,
     checkout (release 1.1)    GDS, sign-off,                               +0.148 slow                         53.5 % util.
                               release runs
37   commit 5e3d2f9 on run     1.2 spare ECO,    +0.082         0.000       +0.074 fast   0         0         0.826 mm2,
     36's build (release 1.2)  GDS, sign-off,                               +0.148 slow                         53.8 % util.
                               release run
38   commit 4222049, clean     1.0, 1.1 and      +0.082 (1.2)   0.000       +0.074 fast   0         0         0.826 mm2,
     checkout (release 1.2)    1.2, GDS,                                    +0.148 slow                         53.8 % util.
                               sign-off, 1.2
                               release run
39   commit f528a33 on run     1.3 fix (trial    +0.082         0.000       +0.074 fast   0         0         0.826 mm2,
     38's build (release 1.3)  I3), sign-off                                +0.148 slow                         53.8 % util.
                               with --record
40   commit fbf4411, clone     1.3 fix again,    +0.082         0.000       +0.074 fast   0         0         0.826 mm2,
     on a copy of run 38's     GDS, sign-off,                               +0.148 slow                         53.8 % util.
     build (release 1.3)       own checks
41   commit 7068ed3, clean     1.0, 1.1, 1.2     +0.082 (1.3)   0.000       +0.074 fast   0         0         0.826 mm2,
     checkout (release 1.3)    and 1.3, GDS,                                +0.148 slow                         53.8 % util.
                               sign-off, 1.3
                               release run
42   2.0 base with the 2.0     trial T7 of the   +0.045         0.000       +0.051 fast   0         0         0.771 mm2,
     tree (trial T7, no        clock plan, GDS,                             +0.148 slow
     spares)                   sign-off
43   commit 43d7279 (release   2.0 layout, GDS,  +0.067         0.000       +0.053 fast   0         0         0.784 mm2,
     2.0 flow)                 sign-off with                                +0.207 slow                         52.7 % util.
                               --record
44   commit a28f702, clean     2.0 layout, GDS   +0.067         0.000       +0.053 fast   0         0         0.784 mm2,
     checkout (release 2.0)    as run 43's,                                 +0.207 slow                         52.7 % util.
                               sign-off,
                               release run
45   commit 943625d, clean     detailed route,   --             --          --            --        --        --
     clone (first 2.1 RTL      stopped
     step)
46   commit d8e2ed7, clean     2.1 layout, GDS,  +0.058 (fix    0.000       +0.053 fast   0         0         --
     clone (both 2.1 RTL       sign-off (FAIL:   stage)
     steps)                    clock and signal
                               slew, record)
47   run 46's stages to the    fix stage, GDS,   +0.101         0.000       +0.060 fast   0         0         0.789 mm2
     ECO, commit 9b096f8       sign-off with
                               --record
48   commit 9b096f8, clean     2.1 layout, GDS   +0.101         0.000       +0.060 fast   0         0         0.789 mm2
     clone                     as run 47's,
                               sign-off (core
                               clock insertion
                               3.567 ns)
49   commit e9b7c16 (half-     2.1 layout, GDS,  +0.133         0.000       +0.025 fast   0         0         0.785 mm2
     region trees), own        sign-off with
     build folder              --record
50   commit 46c9afb, clean     2.1 layout, GDS,  +0.133         0.000       +0.025 fast   0         0         0.785 mm2
     clone (release 2.1)       sign-off, own
                               checks
===  ========================  ================  =============  ==========  ============  ========  ========  ==============

Runs 6 to 11 continue from a placement of run 4's netlist through scan
stitching, the clock trees, global route and detailed route (records
scan_stitch.rst, cts_balance.rst and route_first.rst). Their timing has
propagated clocks on global-route parasitics (extracted ones in run 11),
leaves out the 39 bus input paths from the bidirectional pins, and gives
hold at the fast corner with the number of failing ends.

From run 12 on, routed timing is read from the extracted parasitics written
to a SPEF and read back, with the capacitance of the kit's interconnect
corners (record route_eco.rst). Run 17 is ``make signoff`` from a clean
checkout: it repeats run 13 exactly up to detailed route, and its ECO stage
keeps only the repairs at fixed pins. Its figures, and those of the
sign-off run on it, are in signoff.rst.

Run 18 is the ECO stage that keeps the route guides, tried on run 17's
routed database. Run 19 is ``make signoff`` of the closure step in a clean
clone, with fitted layer values, reset trees, shared tie cells, the new
clock steps and the new ECO stage, restarted from the stage that changed
after each of its first tries stopped (records rc_correlation.rst,
grid_topvia.rst, pad_load.rst and closure.rst).

Runs 20 to 23 are ``make signoff`` in clean clones with the crossing FIFOs'
read word registers (record closure_23.rst). Run 20 stopped at global route,
and run 21 was restarted once from the tree step with the tree's buffer
distance and the global-route layer values that route it. Run 22 was
stopped in its ECO stage once run 21's sign-off had shown that the die had
grown with the netlist, and run 23 is the full run of commit 9139a52 with
the frozen outline, restarted once from global route at commit 0113675.

Runs 24 to 29 rebuild the core clock tree (record closure_24.rst). Each
is a clone of the repository of its day that takes run 23's synthesized
netlist (same stamp). Runs 24 to 26 start from the floorplan, run 24b from
run 24's placement, and runs 27 to 29 from run 26's ECO database (run 28's
and 29's by way of run 27's copy), so the stages that the commits in between
left unchanged were not run again. Run 29 is the sign-off run of the
closure step.

Runs 30 and 31 are ``make signoff`` from clean checkouts, every stage run
again from the committed files (record signoff_30.rst). Run 30 gave a final
DEF and GDS byte for byte those of run 29; its verdict was SIGNOFF OPEN on
listed rows with 11 of 11 own checks passing, yet the make target exited 1
on a wrong match of the verdict line, fixed in commit 733906a. Run 31, of
that commit, is the build of release 1.0, on which the release run was made.

Run 32 is ``make gds picture-final THREADS=8`` from a clean checkout of
commit 6cb580b, whose final DEF and GDS are byte for byte those of run 31.
Runs 33 to 35 are ``make signoff THREADS=8`` of the release 1.1 commits on
run 32's build folder: every 1.0 stage was up to date by its content stamp
(run 33 ran the GDS step again, whose script had changed, and wrote the same
GDS), then the 1.0 sign-off, the release 1.1 ECO on the 1.0 database and its
sign-off. Runs 33 and 34 were stopped once their ECO showed a fanout miss
and the loss of the router's patches; run 35 is the build of release 1.1.
Trials E1 to E6 of the ECO ran on run 31's database in the project's own
build folder, and E6 gave run 35's ECO database, DEF and GDS byte for byte
(record eco_count.rst).

Run 36 is ``make signoff THREADS=8`` of commit 7508d61 in a clean checkout
with an empty build folder: the 1.0 layout, the 1.1 ECO, both sign-off runs
and both releases' own checks, with both GDS files byte for byte as released
(record signoff_36.rst). Run 37 is ``make signoff RELEASES=1.2 THREADS=8``
of commit 5e3d2f9 on a copy of run 36's build, which built the 1.2 spare ECO
and judged 1.2 alone; its first attempt (37a) was stopped on the spares'
unconnected supply pins. Trials S1 to S6 of the spare ECO ran on the 1.1
database of runs 32 and 36, and S6 gave run 37's DEF and GDS byte for byte
(record eco_spare.rst).

Run 38 is ``make signoff THREADS=8`` of commit 4222049 in a clean checkout
with an empty build folder: the 1.0 layout, the 1.1 and 1.2 ECOs, the three
sign-off runs in that order and each release's own checks (31 of 31), with
the three GDS files byte for byte those of runs 31, 35 and 37 (record
signoff_38.rst).

Run 41 is ``make signoff THREADS=8`` of commit 7068ed3 in a clean checkout
with an empty build folder: the same through release 1.3 (the metal-only
fix on the 1.2 database), the four sign-off runs in order and the own
checks of every release (44 of 44), with the four GDS files byte for byte
those of their releases (record signoff_41.rst).

Runs 42 to 44 built release 2.0 (records clock_power.rst and
signoff_44.rst). Runs 45 to 48 built the first 2.1 layout, with the partner
reset change (record reset_crossing_2_1.rst): run 45 was stopped, run 46
failed on clock and signal slew, which the fix step's new rules mended in
run 47, and run 48, ``make signoff`` of commit 9b096f8 in a fresh clone,
built run 47's GDS again and missed the core clock's insertion (3.567 ns).
Runs 49 and 50 built the final 2.1 layout with the half-region trees of the
tree step (record clock_insertion_2_1.rst).

Runs 4 and 5 are the chip at its chosen size. In run 5 the bus clock is
+4.663 ns on every path that does not start at a bidirectional bus pin, and
-9.136 ns on the 39 that do (record bus_inputs.rst). The spi_sck slack is
+5.236 ns. Run 5 placed 34,044 standard cells from 29,520 at synthesis.

Run 1 built the pad ring, the macro rows and the grid before the RTL existed,
on a netlist with the chip's ports, pads and macros. Its timing says nothing
about the chip. In runs 2 and 3 the bus clock misses by 9.1 ns on the bus
input registers, for the reason given in the record of run 3.

2. Records
==========

The records below give the cause and the fix of each run that decided
something.

==========================  ==========================================================
Record                      Subject
==========================  ==========================================================
pad_ring.rst                Filler rule for the pad ring (run 1)
grid_pad_straps.rst         Ring feeds from the north supply pads (run 1)
scan_inputs.rst             Unstitched scan inputs in the endpoint check (run 1)
flow_checks.rst             Flow checks seen to fail on bad inputs (runs 1 and 3)
place_first.rst             Setup repair and test-pin buffering at placement (runs 2, 3)
scan_stitch.rst             Scan chain order and the scan-in timing gap (run 6)
cts_balance.rst             Clock gate clones, latency balancing, root buffers (6 to 8)
route_first.rst             Global and detailed route of the chip (runs 7 to 11)
route_eco.rst               Routed timing, gate groups and the ECO stage (12 to 16)
signoff.rst                 The first full sign-off run (run 17)
bus_inputs.rst              Bus inputs on the bidirectional pins (runs 2 to 5)
rc_correlation.rst          Estimated and extracted layer values (run 17)
grid_topvia.rst             Top-via arrays of the grid (run 17)
pad_load.rst                Board load on the pad pins (run 19)
closure.rst                 Closure runs 18 and 19, by class
closure_23.rst              Closure runs 20 to 23, by class
closure_24.rst              Closure runs 24 to 29, the core clock's trees
signoff_30.rst              Clean-checkout sign-off runs 30 and 31, release 1.0
sdc_driver_probe.rst        Bus pin edges lost in the written-back constraints (run 31)
liberty_bidirectional.rst   Timing model arcs on the bidirectional pins (run 31)
eco_count.rst               Release 1.1, the counter ECO (trials E1 to E6, runs 33 to 35)
signoff_36.rst              Releases 1.0 and 1.1 from one clean checkout (run 36)
eco_spare.rst               Release 1.2, the spare clusters (trials S1 to S6, run 37)
signoff_38.rst              Releases 1.0, 1.1 and 1.2 from one clean checkout (run 38)
eco_irq.rst                 Release 1.3, the metal-only polarity fix (trials I1 to I3, runs 39, 40)
signoff_41.rst              Releases 1.0 to 1.3 from one clean checkout (run 41)
base_2_0.rst                Release 2.0 base: the 1.3 sources in main
clock_power.rst             Clock network power, 1.3 and 2.0 (trials T0 to T7, runs 42 to 44)
signoff_44.rst              Release 2.0 from one clean checkout (run 44)
reset_crossing_2_1.rst      Release 2.1, the partner reset status (runs 45 to 48)
clock_insertion_2_1.rst     Release 2.1, the core clock's insertion delay (runs 49, 50)
==========================  ==========================================================

3. Pictures
===========

routed.png shows the routed chip of runs 29 to 32 (one GDS), eco_count_region.png
the cells that release 1.1 adds (run 33), eco_spare_core.png the core of
release 1.2 with its spare cells marked (run 37), eco_irq_region.png the
spares and nets of the release 1.3 fix (run 39), and congestion.png the routing
congestion of the first global route of run 17's placement (clock nets left
for their trees), which had no overflow on any layer: Metal2 17.4 %, Metal3
20.4 %, Metal4 3.9 % and Metal5 10.0 % of their capacity in use. The
heaviest use is in the bank channel and the three channels between the data
macros, as DR-10 foresaw. routed_2_0.png and clock_tree_2_0.png show the
2.0 chip and its clock trees (run 43), and routed_2_1.png and
clock_tree_2_1.png the 2.1 chip and its clock trees with the four
half-region roots of the core clock (run 49, the GDS of run 50).

4. Placement
============

The picture place.png shows run 5 after placement. The bus region below the
tag row and the bank channel between the data rows hold the logic, and the
three channels between the data macros stay clear.

The table below gives the macro positions of run 3 (lower-left corner in um).

===========================  ==========  =========  =======  ===================
Macros                       x           y          Orient   Pins
===========================  ==========  =========  =======  ===================
Data 0 to 3 (ways 0, 1)      944.64 +    1082.52    R0       south
                             844.80 k
Data 4 to 7 (ways 2, 3)      944.64 +    738.54     MX       north
                             844.80 k
Tag 0 to 3 (way k)           1128.48 +   616.14     R0       south
                             844.80 k
===========================  ==========  =========  =======  ===================
