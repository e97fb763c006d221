# ----------------------------------------------------------------------------
# views_unannotated_net.tcl
# Typical parasitics without one loaded net, the read strobe
# ----------------------------------------------------------------------------

set expect read_spef

set path [file join $views_dir spef zlin_l2vc_typ_1p20V_25C.spef]
set source [open [file readlink $path]]
set text [read $source]
close $source
if {![regexp -line {^(\*\d+) net17474$} $text -> index]} {
  error "views_unannotated_net: net17474 is not in the name map of the typical parasitics"
}
file delete $path
set out [open $path w]
set skip 0
foreach line [split $text \n] {
  if {[string match "*D_NET $index *" $line]} {
    set skip 1
  }
  if {!$skip} {
    puts $out $line
  }
  if {$skip && $line eq "*END"} {
    set skip 0
  }
}
close $out
