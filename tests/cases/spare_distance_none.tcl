# ----------------------------------------------------------------------------
# spare_distance_none.tcl
# Layout without any spare cluster
# ----------------------------------------------------------------------------
# expect-text: no spare cluster

# Spares and their tie nets are dont-touch, which odb keeps from removal.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
