# ----------------------------------------------------------------------------
# clock_tree_pad_delay.tcl
# Bad case: slow core clock input pad
# ----------------------------------------------------------------------------

set pad [get_cells u_pad_core_clk]
set_assigned_delay -cell -from [pin_named $pad pad] -to [pin_named $pad p2c] 2.0
