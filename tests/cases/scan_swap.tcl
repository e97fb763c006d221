# ----------------------------------------------------------------------------
# scan_swap.tcl
# Bad case: two flops of chain 2 change places
# ----------------------------------------------------------------------------

# Each flop takes the other's scan input, and the flops after them take
# each other's too, so the chain keeps its length and only the order changes.
set first        [chain_flop 2 100]
set second       [chain_flop 2 300]
set after_first  [chain_flop 2 101]
set after_second [chain_flop 2 301]

set net_first        [pin_net $first SCD]
set net_second       [pin_net $second SCD]
set net_after_first  [pin_net $after_first SCD]
set net_after_second [pin_net $after_second SCD]

set_pin $first        SCD $net_second
set_pin $second       SCD $net_first
set_pin $after_first  SCD $net_after_second
set_pin $after_second SCD $net_after_first
