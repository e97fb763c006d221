# ----------------------------------------------------------------------------
# spare_distance_far.tcl
# Clusters near the east end of the core taken out
# ----------------------------------------------------------------------------
# expect-text: from its nearest cluster

# Spares and their tie nets are dont-touch, which odb keeps from removal.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Every cluster with a cell within 450 um of the east-most register goes,
# which leaves that register beyond the limit.
set east_x -inf
set east_y 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    if {[$box xMax] > $east_x} {
      set east_x [$box xMax]
      set east_y [$box yMin]
    }
  }
}
set gone {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName]]} {
    set box [$inst getBBox]
    if {(abs([$box xMin] - $east_x) + abs([$box yMin] - $east_y)) / [$block getDbUnitsPerMicron] < 450} {
      regexp {^spare_(\d+)_} [$inst getName] -> index
      lappend gone $index
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index] && $index in $gone} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
