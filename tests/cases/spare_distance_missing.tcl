# ----------------------------------------------------------------------------
# spare_distance_missing.tcl
# Bad case: a cluster short of one spare that no fix uses
# ----------------------------------------------------------------------------
# expect-text: clusters differ in size

set spare [$block findInst spare_00_nor2_0]
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $spare
