# ----------------------------------------------------------------------------
# zlin_l2vc-count.toml
# Sign-off configuration of the release 1.1 counter ECO
# ----------------------------------------------------------------------------

include  = ["signoff/zlin_l2vc.limits.toml", "signoff/zlin_l2vc.crossings.toml",
            "signoff/zlin_l2vc.coverage.toml", "signoff/zlin_l2vc.chip.toml"]
name     = "zlin_l2vc-count-$workload"
design   = "build/eco_count/src/design.json"
patience = 4

[vars]
workload = "workload"
pnr      = "build/eco_count/pnr"

# The patched copy synthesized with the 1.0 script, and the ECO's layout
[files]
synth = "build/eco_count/synth/zlin_l2vc.synth.v"
odb   = "$pnr/6_final.odb"
gds   = "$pnr/zlin_l2vc.gds"

# Modes, the main one first. The 1.0 constraints with each bus pin edge
# bounded by one value per limit.
[[mode]]
name = "func"
sdc  = ["eco/count/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/count/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["eco/count/constraints/bist.sdc"]

# The ECO opens the 1.0 final database. The gates that it removes drove only
# the changed inputs (the 1.0 cones of the counters and of rd_data[0] and
# rd_data[8]) and are dead once the copied cones drive those inputs.
[frozen]
start  = "build/pnr/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_32361_", "_32362_", "_32363_", "_32364_", "_32365_", "_32366_", "_32367_", "_32368_",
    "_32369_", "_32370_", "_32371_", "_32372_", "_32373_", "_32374_", "_32375_", "_32376_",
    "_32377_", "_32378_", "_32379_", "_32380_", "_32381_", "_32382_", "_32383_", "_32384_",
    "_32385_", "_32386_", "_32387_", "_32388_", "_32389_", "_32390_", "_32392_", "_32394_",
    "_32395_", "_32396_", "_32397_", "_32398_", "_32399_", "_32400_", "_32401_", "_32402_",
    "_32403_", "_32404_", "_32405_", "_32406_", "_32407_", "_32408_", "_32409_", "_32410_",
    "_32411_", "_32412_", "_32413_", "_32414_", "_32415_", "_32416_", "_32417_", "_32418_",
    "_32419_", "_32420_", "_32421_", "_32422_", "_32423_", "_32424_", "_33040_", "_33041_",
    "_33042_", "_33043_", "_33093_", "_33094_", "_33095_", "_33096_", "_33097_", "_33098_",
    "_35270_", "_35271_", "_35272_", "_35273_", "place16851", "place16860", "place16902", "place16967",
    "place17088", "place17089", "place17090", "place17098", "place17123", "place17124", "place17159", "place17160",
    "place17206", "place17207", "wire21344",
]
reason = "the removed cells are the dead gates of the changed cones, swept by the ECO (runs/eco_count.rst)"

# Own targets of the ECO (runs/eco_count.rst): cells added and removed within
# twice the changed cones of the two syntheses (244 gates in the patched
# netlist, 161 in the 1.0 netlist), no 1.0 cell moved or resized, and
# rerouted nets within twice the 553 nets whose pins the ECO changes before
# its first route.
[[goal]]
figure = "cells_added"
max    = 488

[[goal]]
figure = "cells_removed"
max    = 322

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1106
