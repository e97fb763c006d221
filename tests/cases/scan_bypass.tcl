# ----------------------------------------------------------------------------
# scan_bypass.tcl
# Bad case: chain 6 one flop shorter than its report
# ----------------------------------------------------------------------------

set_pin [chain_flop 6 51] SCD [pin_net [chain_flop 6 50] SCD]
