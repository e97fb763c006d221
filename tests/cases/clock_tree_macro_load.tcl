# ----------------------------------------------------------------------------
# clock_tree_macro_load.tcl
# Bad case: heavy load on one macro clock net
# ----------------------------------------------------------------------------

set macro [lindex [get_cells -filter "ref_name == $data_macro"] end]
set_load 2.0 [get_nets -of_objects [pin_named $macro A_BIST_CLK]]
