# ----------------------------------------------------------------------------
# zlin_l2vc-irq.toml
# Sign-off configuration of the release 1.3 interrupt polarity fix
# ----------------------------------------------------------------------------

include  = ["signoff/zlin_l2vc.limits.toml", "signoff/zlin_l2vc.crossings.toml",
            "signoff/zlin_l2vc.coverage.toml", "signoff/zlin_l2vc.chip.toml"]
name     = "zlin_l2vc-irq-$workload"
design   = "build/eco_irq/src/design.json"
patience = 4

[vars]
workload = "workload"
pnr      = "build/eco_irq/pnr"

# The 1.3 patched copy and its synthesis, and the metal-only layout
[files]
synth = "build/eco_irq/synth/zlin_l2vc.synth.v"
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

# A metal-only change on the 1.2 final database: no cell is added, removed,
# moved or resized, and the layers below Metal1 stay as they are.
[frozen]
start  = "build/eco_spare/pnr/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_15_flop_0"]
reason = "the used spare flop is the one new sink of the core clock tree, joined to clknet_leaf_55_clock_region_lower_net_regs by metal (chip specification section 15.6)"

# Own targets of the fix (runs/eco_irq.rst): no cell changes, and rerouted
# nets within the eleven new nets, the twelve 1.2 nets whose pins change and
# the seven tie nets that lose a load.
[[goal]]
figure = "cells_added"
max    = 0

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
max    = 30
