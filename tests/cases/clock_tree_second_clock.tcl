# ----------------------------------------------------------------------------
# clock_tree_second_clock.tcl
# Bad case: a second clock on the core clock port
# ----------------------------------------------------------------------------

create_clock -name core_clk_copy -period 8.333 -add [get_ports core_clk]
set_propagated_clock [get_clocks core_clk_copy]
