# ----------------------------------------------------------------------------
# clock_tree_partial_spef.tcl
# Bad case: parasitics of a single data net
# ----------------------------------------------------------------------------

# The corner's own file is cut after its first net, which is not a clock net.
set full [open $spef_file]
set spef_file $work_dir/scenes/first_net_$corner.spef
set part [open $spef_file w]
set nets 0
while {[gets $full line] >= 0} {
  if {[string match {\*D_NET*} $line] && [incr nets] > 1} {
    break
  }
  puts $part $line
}
close $full
close $part
