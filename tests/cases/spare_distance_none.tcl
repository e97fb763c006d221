# ----------------------------------------------------------------------------
# spare_distance_none.tcl
# Layout without any spare cluster
# ----------------------------------------------------------------------------
# expect-text: no spare cluster

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
