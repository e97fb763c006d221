# ----------------------------------------------------------------------------
# bus_transition_missing_spef.tcl
# Bad case: no parasitics for the corner
# ----------------------------------------------------------------------------

# Fault names: missing
set spef_file $spef_dir/missing_$corner.spef
