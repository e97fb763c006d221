# ----------------------------------------------------------------------------
# clock_tree_pad_open.tcl
# Bad case: core clock port not connected to its pad
# ----------------------------------------------------------------------------

[[$block findInst u_pad_core_clk] findITerm pad] disconnect
