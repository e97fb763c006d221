# ----------------------------------------------------------------------------
# clock_cell_drop_no_tree.tcl
# Bad case: clock pads that drive no tree
# ----------------------------------------------------------------------------

# expect-text: no clock cell found

foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} { continue }
    foreach pin [$pad getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} { continue }
      foreach load [[$pin getNet] getITerms] {
        if {[$load isInputSignal]} { $load disconnect }
      }
    }
  }
}
