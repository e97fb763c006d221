# ----------------------------------------------------------------------------
# picture.tcl
# Picture of the ECO region with the new cells marked
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

set handle [open $report_dir/eco_count_new_cells.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $names] == 0} {
  stage_fail "no new cells listed in $report_dir/eco_count_new_cells.txt"
}

# Region around the copied gates and the buffers at the changed inputs, with
# a margin of 40 um. The buffers at the cones' sources sit beside their 1.0
# drivers across the core and are marked but left out of the region.
set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
set new_cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "new cell $name is not in the ECO database"
  }
  lappend new_cells $inst
  if {[string match eco_count_source_* $name]} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [dbu 40]
set region [list [microns [expr {$x_min - $margin}]] [microns [expr {$y_min - $margin}]] \
                 [microns [expr {$x_max + $margin}]] [microns [expr {$y_max + $margin}]]]
puts "ECO region (um): $region"

proc take_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::clear_highlights -1
  foreach inst $::new_cells {
    gui::highlight_inst [$inst getName] 0
  }
  set width [expr {[lindex $::region 2] - [lindex $::region 0]}]
  save_image -area $::region -resolution [expr {$width / 1600.0}] $::report_dir/eco_count_region.png
}

gui::show take_picture false
