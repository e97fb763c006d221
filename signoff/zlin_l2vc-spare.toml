# ----------------------------------------------------------------------------
# zlin_l2vc-spare.toml
# Sign-off configuration of the release 1.2 spare clusters
# ----------------------------------------------------------------------------

include  = ["signoff/zlin_l2vc.limits.toml", "signoff/zlin_l2vc.crossings.toml",
            "signoff/zlin_l2vc.coverage.toml", "signoff/zlin_l2vc.chip.toml"]
name     = "zlin_l2vc-spare-$workload"
design   = "build/eco_count/src/design.json"
patience = 4

[vars]
workload = "workload"
pnr      = "build/eco_spare/pnr"

# No RTL change: the 1.1 patched copy and its synthesis, and the spare
# layout
[files]
synth = "build/eco_count/synth/zlin_l2vc.synth.v"
odb   = "$pnr/6_final.odb"
gds   = "$pnr/zlin_l2vc.gds"

# Modes, the main one first, with the 1.1 constraints
[[mode]]
name = "func"
sdc  = ["eco/count/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/count/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["eco/count/constraints/bist.sdc"]

# The ECO opens the 1.1 final database and only adds cells and tie nets.
# Logic and clock tree both count the added spare flops, whose clock pins
# are tied low, as changes.
[frozen]
start  = "build/eco_count/pnr/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "the spare cells are new, with every input tied and every output open, and their flops are in no clock tree (chip specification section 15)"

# Own targets of the ECO (runs/eco_spare.rst): the 63 clusters of 16 cells,
# no 1.1 cell removed, moved or resized, and rerouted nets within the 252 tie
# nets and two 1.1 nets moved for the pin access of each.
[[goal]]
figure = "cells_added"
max    = 1008

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 756
