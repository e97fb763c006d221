# ----------------------------------------------------------------------------
# clock_tree_missing_spef.tcl
# Bad case: no parasitics for the corner
# ----------------------------------------------------------------------------

set spef_file $spef_dir/missing_$corner.spef
