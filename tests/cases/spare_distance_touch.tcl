# ----------------------------------------------------------------------------
# spare_distance_touch.tcl
# One spare without dont-touch
# ----------------------------------------------------------------------------
# expect-text: is not dont-touch

foreach inst [$block getInsts] {
  if {[string match spare_*_flop_0 [$inst getName]]} {
    $inst setDoNotTouch 0
    break
  }
}
