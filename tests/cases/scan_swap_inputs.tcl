# ----------------------------------------------------------------------------
# scan_swap_inputs.tcl
# Bad case: neighbouring flops of chain 3 swap scan inputs
# ----------------------------------------------------------------------------

# Flop 600 then shifts its own output and drops out of the chain.
set first  [chain_flop 3 600]
set second [chain_flop 3 601]

set net_first  [pin_net $first SCD]
set net_second [pin_net $second SCD]

set_pin $first  SCD $net_second
set_pin $second SCD $net_first
