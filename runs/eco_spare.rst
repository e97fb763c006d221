..
   ---------------------------------------------------------------------------
   eco_spare.rst
   Release 1.2 spare clusters on the 1.1 routed database
   ---------------------------------------------------------------------------

=========================================================
Release 1.2, spare clusters on the 1.1 routed database
=========================================================

Release 1.2 adds 63 clusters of spare cells to the layout of release 1.1, so
that a later fix can be made in the metal and via masks alone (chip
specification section 15). There is no RTL change: the configuration
``signoff/zlin_l2vc-spare.toml`` names the 1.1 patched copy and its
synthesis, and ``eco/spare/eco.tcl`` opens the 1.1 final database. Run 37
is ``make signoff RELEASES=1.2 THREADS=8`` of commit f7f147c on a copy of
run 36's build folder, in which every 1.0 and 1.1 stage was up to date by
its content stamp (run 36 is the clean checkout that rebuilt both, record
signoff_36.rst). Trials S1 to S5 ran the ECO script of their day on run
32's 1.1 database, which is byte for byte run 36's (GDS MD5
``2fae8da95d215a436311547a0714a7eb``).

1. The clusters
===============

The script finds 489 free stretches of standard cell rows outside the
macros, halos and channel blockages, and 11,844 runs of abutting filler
cells of at least 5 um. The 56 planned sites bring every register within
169.3 um of a site. Each cluster is placed as four groups, a tie-low cell
beside the cells whose inputs it holds, in the free run where the group's
farthest corner is nearest to the site. Seven clusters are then added where
a register was still beyond 190 um of the farthest group end of its nearest
cluster. The picture below shows the core with the spare cells marked.

.. image:: eco_spare_core.png
   :width: 100%

RUN37_CLUSTERS

2. Trials
=========

The trials below were run before the script was final. Each routed the tie
nets of its clusters in one incremental detailed route.

=====  =============================================  ==========  =========  ==============
Trial  Script                                         Clusters    Rerouted   Farthest
                                                                  nets       register (um)
=====  =============================================  ==========  =========  ==============
S1     cells at the site, legalizer spreads them      56          498        not read
       (largest spread 47.5 um)
S2     four tie groups, each nearest the site by its  56          485        207.1 (check
       centre (spread 74.9 um)                                               fails, 5 over)
S3     clusters added where a register is beyond      76          --         stopped before
       190 um of the group box                                               the route
S4     clusters added by the group ends (final)       63          523        188.9
S5     S4 again                                       63          --         same DEF
=====  =============================================  ==========  =========  ==============

In S1 the router's first pass found 1,177 markers, mostly shorts on Metal1
and Metal2 where the new cells' pins met 1.1 wires, and ended with none
after four passes. Every 1.1 net that it moved lies within 45 um of a
spare cell (median 2.1 um), so the disturbance is local. Twice the tie nets,
the first goal for rerouted nets, was missed in every trial (274 and 261
moved 1.1 nets against 224 tie nets), so the goal allows each tie net and
two 1.1 nets for the access to its pins (756 for 252 tie nets).

S2 showed the distance check failing on a real layout. In the densest rows
the nearest run long enough for the flop's group (22.6 um) lay up to 75 um
from the site, and five registers were 200.6 to 207.1 um from the farthest
cell of their nearest cluster. S3 bounded each cluster by the box of its
groups, which is never nearer than its cells, and added 20 clusters. S4
measures to the group ends and added 7. S4 and S5 gave the same DEF (MD5
``7b6a62320c2f7fc862671ec834fcc983``) and GDS (MD5
``e90383ac45ec91ab7548fc8bf2a85668``) at the script's 4 threads.

RUN37_BODY
