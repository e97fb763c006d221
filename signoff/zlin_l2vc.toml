# ----------------------------------------------------------------------------
# zlin_l2vc.toml
# Sign-off configuration of the Zlin-L2VC chip
# ----------------------------------------------------------------------------

include  = ["signoff/zlin_l2vc.limits.toml", "signoff/zlin_l2vc.crossings.toml",
            "signoff/zlin_l2vc.coverage.toml", "signoff/zlin_l2vc.chip.toml"]
name     = "zlin_l2vc-$workload"
design   = "design.json"
patience = 4

# The power virus is the worse of two bench runs, each a variant of this
# configuration: -D workload=bist gives the BIST run.
[vars]
workload = "workload"
pnr      = "build/pnr"

[files]
synth = "build/synth/zlin_l2vc.synth.v"
odb   = "$pnr/6_final.odb"
gds   = "$pnr/zlin_l2vc.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
