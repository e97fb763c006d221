# ----------------------------------------------------------------------------
# clock_tree_clock_as_data.tcl
# Bad case: a macro clock net feeds a logic gate
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tag_macro && ![info exists clock_net]} {
    set clock_net [[$inst findITerm A_CLK] getNet]
  }
  if {$master eq "sg13g2_nand2_1" && ![info exists gate_input]} {
    set gate_input [$inst findITerm B]
  }
}
$gate_input disconnect
$gate_input connect $clock_net
