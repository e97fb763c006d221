# ----------------------------------------------------------------------------
# clock_tree_macro_delay.tcl
# Bad case: late wire into one macro clock pin
# ----------------------------------------------------------------------------

set macro  [lindex [get_cells -filter "ref_name == $tag_macro"] 0]
set sink   [pin_named $macro A_CLK]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $sink 3.0
