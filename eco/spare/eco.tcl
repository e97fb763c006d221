# ----------------------------------------------------------------------------
# eco.tcl
# Release 1.2 spare clusters on the 1.1 routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl

# The router's result depends on the thread count, so it is fixed here for
# every run of this ECO.
set_thread_count 4

# ECO_STEP is patch (clusters, placement and route), plan (the cluster
# places alone) or report
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "patch"}]
if {$step ni {patch plan report}} {
  stage_fail "unknown ECO_STEP '$step'"
}
if {![info exists ::env(START_DB)]} {
  stage_fail "START_DB is not set"
}

# Cluster plan (Zlin-L2VC chip specification, sections 15.1 to 15.3)
set cluster_count   56
set plan_radius     170.0
set plan_rounds     30
set row_end_margin  30.0
set tie_loads       7

# Each group is one tie-low cell beside the cells whose inputs it holds, so
# that every tie net stays inside its piece of row.
set cluster_groups {
  {flop sg13g2_sdfrbpq_1 xor2 sg13g2_xor2_1}
  {aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 inv sg13g2_inv_1}
  {mux2 sg13g2_mux2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1}
  {nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 tiehi sg13g2_tiehi}
}

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc is_filler {master} {
  string match sg13g2_fill_* $master
}

# ============================================================================
# Report
# ============================================================================

if {$step eq "report"} {
  read_corners $build_dir/6_final.odb
  set ::clock_tree_built 1
  read_constraints
  set_layer_settings
  load_routed_parasitics $build_dir/6_final.spef
  set summary $report_dir/eco_spare.rpt
  timing_summary $summary
  path_excerpts $summary
  puts [exec head -24 $summary]
  exit
}

# ============================================================================
# 1.1 database
# ============================================================================

read_corners $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_layer_settings
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    stage_fail "the start database already holds spare cells ([$inst getName])"
  }
}

# ============================================================================
# Cluster sites
# ============================================================================

# Register centres in microns, ordered by x, then y
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set registers [lsort -real -index 0 [lsort -real -index 1 $registers]]
puts "ECO: [llength $registers] registers"

# Free stretches of every row: the row less every blockage and macro box,
# kept where they are long enough for the end margin on both sides
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr {$row_end_margin * $dbu}]
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece a b
      if {$b <= $x0 || $a >= $x1} {
        lappend cut $piece
        continue
      }
      if {$a < $x0} {
        lappend cut [list $a $x0]
      }
      if {$b > $x1} {
        lappend cut [list $x1 $b]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece a b
    if {$b - $a >= 2 * $margin} {
      lappend stretches [list [expr {($a + $margin) / double($dbu)}] \
                              [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                              [expr {($b - $margin) / double($dbu)}]]
    }
  }
}
if {[llength $stretches] == 0} {
  stage_fail "no free row stretch for the spare clusters"
}
puts "ECO: [llength $stretches] free row stretches"

proc snap {point} {
  lassign $point x y
  set best inf
  set site {}
  foreach stretch $::stretches {
    lassign $stretch a row_y b
    set site_x [expr {min(max($x, $a), $b)}]
    set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set site [list $site_x $row_y]
    }
  }
  return $site
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {point sites} {
  set best inf
  set best_index 0
  set index 0
  foreach site $sites {
    set d [expr {abs([lindex $site 0] - [lindex $point 0]) + abs([lindex $site 1] - [lindex $point 1])}]
    if {$d < $best} {
      set best $d
      set best_index $index
    }
    incr index
  }
  list $best_index $best
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Farthest-first start
set sites [list [snap [lindex $registers 0]]]
set gaps {}
foreach register $registers {
  lappend gaps [distance $register [lindex $sites 0]]
}
while {[llength $sites] < $cluster_count} {
  set far -1.0
  set far_index 0
  set index 0
  foreach gap $gaps {
    if {$gap > $far} {
      set far $gap
      set far_index $index
    }
    incr index
  }
  set site [snap [lindex $registers $far_index]]
  lappend sites $site
  set updated {}
  foreach register $registers gap $gaps {
    lappend updated [expr {min($gap, [distance $register $site])}]
  }
  set gaps $updated
}

# Median rounds, with the Manhattan centre where the median leaves a
# register beyond the plan radius
for {set round 0} {$round < $plan_rounds} {incr round} {
  array unset members
  foreach register $registers {
    lappend members([lindex [nearest $register $sites] 0]) $register
  }
  set moved {}
  set index 0
  foreach site $sites {
    set group {}
    if {[info exists members($index)]} {
      set group $members($index)
    }
    incr index
    if {[llength $group] == 0} {
      lappend moved $site
      continue
    }
    set candidate [snap [list [median [lmap point $group {lindex $point 0}]] \
                              [median [lmap point $group {lindex $point 1}]]]]
    set reach 0.0
    foreach point $group {
      set reach [expr {max($reach, [distance $point $candidate])}]
    }
    if {$reach > $plan_radius} {
      set sums [lmap point $group {expr {[lindex $point 0] + [lindex $point 1]}}]
      set differences [lmap point $group {expr {[lindex $point 0] - [lindex $point 1]}}]
      set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
      set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
      set candidate [snap [list [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]]]
    }
    lappend moved $candidate
  }
  set sites $moved
}
set planned 0.0
foreach register $registers {
  set planned [expr {max($planned, [lindex [nearest $register $sites] 1])}]
}
puts [format "ECO: %d sites, every register within %.1f um of a site" [llength $sites] $planned]

# ============================================================================
# Free space
# ============================================================================

# Runs of abutting filler cells in each row are the free space of the 1.1
# layout. Rows are keyed by their lower edge, with their orientation.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

array set filler_spans {}
foreach inst [$block getInsts] {
  if {[is_filler [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend filler_spans([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
# Runs shorter than the smallest group (8 um) are left out of the search.
proc keep_run {y start end} {
  if {$end - $start >= 5 * $::dbu} {
    lappend ::free_runs [list $y $start $end]
  }
}
set free_runs {}
foreach y [lsort -integer [array names filler_spans]] {
  set spans [lsort -integer -index 0 $filler_spans($y)]
  lassign [lindex $spans 0] start end
  foreach span [lrange $spans 1 end] {
    lassign $span a b
    if {$a == $end} {
      set end $b
      continue
    }
    keep_run $y $start $end
    set start $a
    set end $b
  }
  keep_run $y $start $end
}
puts "ECO: [llength $free_runs] free runs in the rows"

# ============================================================================
# Clusters
# ============================================================================

# Each group goes into the free run where its farthest corner is nearest to
# the site, as close to the site's x as the run allows, and takes that part
# of the run.
proc place_group {site width} {
  lassign $site site_x site_y
  set x_site [expr {round($site_x * $::dbu)}]
  set y_site [expr {round($site_y * $::dbu)}]
  set best inf
  set best_index -1
  set best_x 0
  set index 0
  foreach run $::free_runs {
    lassign $run y a b
    if {$b - $a >= $width} {
      set x [expr {min(max($x_site - $width / 2, $a), $b - $width)}]
      set x [expr {$a + (($x - $a) / $::site_width) * $::site_width}]
      set cost [expr {max(abs($x - $x_site), abs($x + $width - $x_site)) +
                      max(abs($y - $y_site), abs($y + $::row_height - $y_site))}]
      if {$cost < $best} {
        set best $cost
        set best_index $index
        set best_x $x
      }
    }
    incr index
  }
  if {$best_index < 0} {
    stage_fail "no free run of [expr {$width / double($::dbu)}] um for a spare group"
  }
  lassign [lindex $::free_runs $best_index] y a b
  set pieces {}
  if {$best_x > $a} {
    lappend pieces [list $y $a $best_x]
  }
  if {$best_x + $width < $b} {
    lappend pieces [list $y [expr {$best_x + $width}] $b]
  }
  set ::free_runs [lreplace $::free_runs $best_index $best_index {*}$pieces]
  list $best_x $y
}

# Group widths in database units, the tie-low cell included
set tie_width [[$db findMaster sg13g2_tielo] getWidth]
set group_widths {}
foreach group $cluster_groups {
  set width $tie_width
  foreach {kind master_name} $group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      stage_fail "cell $master_name is not in the libraries"
    }
    incr width [$master getWidth]
  }
  lappend group_widths $width
}

# Places of a cluster's groups, and the ends of each group in microns
proc place_cluster {site} {
  set places {}
  set ends {}
  foreach width $::group_widths {
    lassign [place_group $site $width] x y
    lappend places [list $x $y]
    set row_y [expr {($y + $::row_height / 2.0) / $::dbu}]
    lappend ends [list [expr {$x / double($::dbu)}] $row_y] [list [expr {($x + $width) / double($::dbu)}] $row_y]
  }
  list $places $ends
}

# Distance from a register to the farthest end of a cluster's groups, which
# is never less than the distance to the centre of any of its cells
proc group_reach {point ends} {
  set far 0.0
  foreach end $ends {
    set far [expr {max($far, abs([lindex $point 0] - [lindex $end 0]) + abs([lindex $point 1] - [lindex $end 1]))}]
  }
  return $far
}

set clusters {}
foreach site $sites {
  lappend clusters [place_cluster $site]
}

# Where a register's nearest cluster is still beyond the repair bound, a
# cluster is added at that register, until none is. The bound leaves 10 um
# of the 200 um limit for the legalizer.
set repair_bound 190.0
set reach {}
foreach register $registers {
  set best inf
  foreach cluster $clusters {
    set best [expr {min($best, [group_reach $register [lindex $cluster 1]])}]
  }
  lappend reach $best
}
set planned_count [llength $clusters]
while {1} {
  set worst -1.0
  set worst_index 0
  set index 0
  foreach value $reach {
    if {$value > $worst} {
      set worst $value
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $repair_bound} {
    break
  }
  set site [snap [lindex $registers $worst_index]]
  lappend sites $site
  set cluster [place_cluster $site]
  lappend clusters $cluster
  set updated {}
  foreach register $registers value $reach {
    lappend updated [expr {min($value, [group_reach $register [lindex $cluster 1]])}]
  }
  set reach $updated
}
puts [format "ECO: %d clusters (%d planned), every register within %.1f um of every cell of a cluster" \
        [llength $clusters] $planned_count $worst]
if {$step eq "plan"} {
  exit
}

# ============================================================================
# Clusters
# ============================================================================

global_route -start_incremental

set low_master [$db findMaster sg13g2_tielo]
set power_net  [$block findNet VDD]
set ground_net [$block findNet VSS]
if {$power_net eq "NULL" || $ground_net eq "NULL"} {
  stage_fail "the start database has no VDD or VSS net"
}
set new_cells {}
set tie_nets {}
set index 0
foreach cluster $clusters {
  set prefix [format "spare_%02d" $index]
  set counts [dict create]
  set group_index 0
  foreach group $cluster_groups place [lindex $cluster 0] {
    set tie [odb::dbInst_create $block $low_master ${prefix}_tielo_$group_index]
    set net [odb::dbNet_create $block ${prefix}_low_$group_index]
    $net setSigType SIGNAL
    [$tie findITerm L_LO] connect $net
    lappend tie_nets $net
    set cells [list $tie]
    set loads 0
    foreach {kind master_name} $group {
      set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$n + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $net
          incr loads
        }
      }
      lappend cells $inst
    }
    if {$loads > $tie_loads} {
      stage_fail "tie net [$net getName] would hold $loads inputs"
    }

    # The group's cells abut from the left end of its place. Their supply
    # pins are joined here, since global_connect passes over dont-touch
    # cells.
    lassign $place x y
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER  { $iterm connect $power_net }
          GROUND { $iterm connect $ground_net }
        }
      }
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend new_cells $inst
      incr x [[$inst getMaster] getWidth]
    }
    incr group_index
  }
  incr index
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "ECO: [llength $new_cells] spare cells in [llength $clusters] clusters, [llength $tie_nets] tie nets"

# ============================================================================
# Placement
# ============================================================================

# The groups sit in filler space already. Every 1.1 cell is held while the
# placement is checked and legalized, and the fillers are put back around
# the spares.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fillers
check_placement -verbose
global_connect

# ============================================================================
# Route of the tie nets
# ============================================================================

global_route -end_incremental -congestion_report_file $report_dir/eco_spare_congestion.rpt
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
detailed_route \
  -output_drc $report_dir/eco_spare_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
if {[check_antennas -report_file $report_dir/eco_spare_antennas.rpt] > 0} {
  stage_fail "antenna violations, listed in $report_dir/eco_spare_antennas.rpt"
}
check_placement -verbose

# ============================================================================
# Outputs
# ============================================================================

global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] ne [expr {$type eq "POWER" ? $power_net : $ground_net}]} {
      stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its net"
    }
  }
}
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/zlin_l2vc.v
write_verilog -include_pwr_gnd $build_dir/zlin_l2vc.pwr.v

# Cell changes against the 1.1 database, fillers counted apart, and the
# spread of each cluster's cells around its site
set added 0
set fillers_added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    if {[is_filler $master]} {
      incr fillers_added
    } else {
      incr added
    }
    continue
  }
  lassign [dict get $start_cells $name] start_master location
  if {[is_filler $master] || [is_filler $start_master]} {
    continue
  }
  if {$start_master ne $master} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set gone 0
set fillers_gone 0
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    if {[is_filler [lindex $cell 0]]} {
      incr fillers_gone
    } else {
      incr gone
    }
  }
}
set spread 0.0
foreach inst $new_cells {
  regexp {^spare_(\d+)_} [$inst getName] -> index
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set spread [expr {max($spread, [distance $center [lindex $sites [scan $index %d]]])}]
}

set report [open $report_dir/eco_spare_changes.rpt w]
puts $report [format "%-32s %8d" "clusters planned" $planned_count]
puts $report [format "%-32s %8d" "clusters" [llength $sites]]
puts $report [format "%-32s %8.1f" "plan reach to a site (um)" $planned]
puts $report [format "%-32s %8.1f" "reach to every cell (um)" $worst]
puts $report [format "%-32s %8.1f" "largest cell spread (um)" $spread]
puts $report [format "%-32s %8d" "cells added" $added]
puts $report [format "%-32s %8d" "cells removed" $gone]
puts $report [format "%-32s %8d" "cells resized" $resized]
puts $report [format "%-32s %8d" "cells moved" $moved]
puts $report [format "%-32s %8d" "fillers removed" $fillers_gone]
puts $report [format "%-32s %8d" "fillers added" $fillers_added]
puts $report [format "%-32s %8d" "tie nets routed" [llength $tie_nets]]
puts $report ""
set index 0
foreach site $sites {
  puts $report [format "site spare_%02d %9.2f %9.2f" $index {*}$site]
  incr index
}
close $report
puts [exec head -10 $report_dir/eco_spare_changes.rpt]
