# ----------------------------------------------------------------------------
# picture.tcl
# Picture of the fix region with used spares and new wires
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
source eco/irq/patch.tcl

# Region around the used spares, with a margin of 40 um
set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
set used {}
dict for {name master} $fix_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "used spare $name is not in the database"
  }
  lappend used $inst
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [dbu 40]
set region [list [microns [expr {$x_min - $margin}]] [microns [expr {$y_min - $margin}]] \
                 [microns [expr {$x_max + $margin}]] [microns [expr {$y_max + $margin}]]]
puts "fix region (um): $region"

# The changed nets, new ones in the first colour
set changed {}
set handle [open $build_dir/eco/touched.txt]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stage_fail "changed net $name is not in the database"
  }
  lappend changed $net
}
close $handle

proc take_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::clear_highlights -1
  foreach inst $::used {
    gui::highlight_inst [$inst getName] 0
  }
  foreach net $::changed {
    gui::highlight_net [$net getName] [expr {[string match eco_irq_* [$net getName]] ? 1 : 2}]
  }
  set width [expr {[lindex $::region 2] - [lindex $::region 0]}]
  save_image -area $::region -resolution [expr {$width / 1600.0}] $::report_dir/eco_irq_region.png
}

gui::show take_picture false
