# ----------------------------------------------------------------------------
# picture.tcl
# Picture of the core with the spare clusters marked
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  stage_fail "no spare cell in $build_dir/6_final.odb"
}

set core [$block getCoreArea]
set region [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# Cells and macros without wires, so that the marked spares stand out
proc take_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::clear_highlights -1
  foreach inst $::spares {
    gui::highlight_inst [$inst getName] 0
  }
  set width [expr {[lindex $::region 2] - [lindex $::region 0]}]
  save_image -area $::region -resolution [expr {$width / 2000.0}] $::report_dir/eco_spare_core.png
}

gui::show take_picture false
