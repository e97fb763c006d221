# ----------------------------------------------------------------------------
# clock_tree_gate_disabled.tcl
# Bad case: one clock gate passes no clock
# ----------------------------------------------------------------------------

set_disable_timing -from CLK -to GCLK [lindex [get_cells -filter "ref_name == sg13g2_slgcp_1"] 0]
