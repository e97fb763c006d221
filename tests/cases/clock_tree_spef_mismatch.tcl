# ----------------------------------------------------------------------------
# clock_tree_spef_mismatch.tcl
# Bad case: layout changed after its extraction
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    [$inst findITerm B] disconnect
    break
  }
}
