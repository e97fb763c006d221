# ----------------------------------------------------------------------------
# zlin_l2vc.coverage.toml
# Coverage exclusions of the Zlin-L2VC RTL
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "zl_core_ctrl"
text   = ["default: begin"]
reason = "the state register holds only the eleven codes that the case lists, and no input leads to another code"

[[coverage.exclude]]
module = "zl_core_ctrl"
text   = ["end else if (sweep_ready) begin"]
reason = "no operation is offered during the sweep: ready is low, so the bus side forwards nothing, and the flush that precedes every sweep has emptied the request FIFO and cancelled every capture entry"
