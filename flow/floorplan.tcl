# ----------------------------------------------------------------------------
# floorplan.tcl
# Die and core outline from pad row and area
# ----------------------------------------------------------------------------

source flow/common.tcl

read_lefs
read_libs
read_verilog $netlist
link_design $design
read_constraints
check_constrained $report_dir/2_1_unconstrained.rpt

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set cell_count 0
set flop_count 0

# A flop's scan twin is named with an extra s (sg13g2_dfrbpq_1, sg13g2_sdfrbpq_1).
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {![$master isCore]} {
    continue
  }
  set name [$master getName]
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
  if {[regexp {^sg13g2_(df\w+)$} $name -> base]} {
    set twin [$db findMaster sg13g2_s$base]
    if {$twin eq "NULL"} {
      stage_fail "flop $name has no scan twin"
    }
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}

# ----------------------------------------------------------------------------
# Die width from the bus row
# ----------------------------------------------------------------------------

set south_count 0
foreach row [read_pad_list] {
  if {[lindex $row 0] eq "S"} {
    incr south_count
  }
}

# Seal ring margin, bond pad, corner cell, then the bus row with its fillers.
set pad_ring   [expr {$seal_margin + $bondpad_size + $pad_depth}]
set bus_row    [expr {$south_count * $pad_width + ($south_count - 1) * $bus_pad_gap \
                      + 2 * $bus_row_end}]
set die_width  [expr {2 * ($seal_margin + $bondpad_size + $corner_size) + $bus_row}]

# Core edges on the site grid (x) and the row grid (y), which also puts the
# rows on the horizontal tracks
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

set core_left   [snap_up [expr {$pad_ring + $core_margin}] $site_width]
set core_bottom [snap_up [expr {$pad_ring + $core_margin}] $row_height]
set core_right  [expr {$die_width - $core_left}]
set core_width  [expr {$core_right - $core_left}]

# ----------------------------------------------------------------------------
# Core height
# ----------------------------------------------------------------------------

# The first synthesis set the core height from utilization (922.32 um, so a
# die of 5,208 x 1,646 um), and the outline is now frozen. A later netlist
# keeps it: run 21's, with the FIFO read word registers, would have grown
# the die to 1,653 um. Cells grow by scan replacement now and by the clock
# tree and repairs later, and the utilization planned at this height is
# reported.
set core_height 922.32
set layout_area [expr {($cell_area + $scan_area) * $layout_growth}]
set core_area   [expr {$core_width * $core_height}]
set core_top    [expr {$core_bottom + $core_height}]
set die_height  [expr {ceil($core_top + $pad_ring + $core_margin)}]

# The macro rows and bank channel stand above the bus region.
set tag_height  [microns [[$db findMaster $tag_macro] getHeight]]
set data_height [microns [[$db findMaster $data_macro] getHeight]]
set macro_stack [expr {$tag_height + 2 * $data_height + $bank_channel}]
set bus_region  [expr {$core_height - $macro_stack}]
if {$bus_region < $min_bus_region} {
  stage_fail [format "bus region of %.1f um is below %.1f um" $bus_region $min_bus_region]
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_signal_tracks

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_dir/2_1_floorplan.rpt w]
puts $report [format "%-28s %12d"      "standard cells"            $cell_count]
puts $report [format "%-28s %12d"      "flops to scan"             $flop_count]
puts $report [format "%-28s %12.0f um2" "cell area, synthesis"     $cell_area]
puts $report [format "%-28s %12.0f um2" "scan replacement"         $scan_area]
puts $report [format "%-28s %12.0f um2" "cell area, after layout"  $layout_area]
puts $report [format "%-28s %12.0f um2" "macro area"               $macro_area]
puts $report [format "%-28s %12.0f um2" "core area"                $core_area]
puts $report [format "%-28s %12.2f um"  "core width"               $core_width]
puts $report [format "%-28s %12.2f um"  "core height"              $core_height]
puts $report [format "%-28s %12.2f um"  "bus region"               $bus_region]
puts $report [format "%-28s %12.2f um"  "die width"                $die_width]
puts $report [format "%-28s %12.2f um"  "die height"               $die_height]
puts $report [format "%-28s %12.1f %%"  "utilization, planned" \
  [expr {100.0 * ($layout_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $report_dir/2_1_floorplan.rpt]

save_stage 2_1_floorplan
