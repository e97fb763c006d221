# ----------------------------------------------------------------------------
# scan_domain.tcl
# Bad case: a flop of chain 1 clocked from the bus domain
# ----------------------------------------------------------------------------

set_pin [chain_flop 1 500] CLK [pin_net [chain_flop 4 1] CLK]
