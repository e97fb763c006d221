# ----------------------------------------------------------------------------
# route.tcl
# Global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl

# ROUTE_STEP is global (6_1_groute), detail (6_2_route) or report
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$step ni {global detail report}} {
  stage_fail "unknown ROUTE_STEP '$step'"
}

# ----------------------------------------------------------------------------
# Design at the slow and fast corners
# ----------------------------------------------------------------------------

read_corners $build_dir/[dict get {global 5_2_cts detail 6_1_groute report 6_2_route} $step].odb
set ::clock_tree_built 1
read_constraints
set_layer_settings

set block [ord::get_db_block]
set_dont_use $dont_use_cells

set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$step eq "global"} {
  # The gate buffers and delay cells of the tree step sit at the mouths of
  # the bank channel, where run 19's first global route kept four gcells one
  # track over on the horizontal layers, run 20's fourteen and run 23's one
  # on Metal3 (26 of 25 tracks at the corner of data macro 6). Those layers
  # keep back less here than at placement.
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal5 0.05

  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/6_1_groute_congestion.rpt
  estimate_parasitics -global_routing

  # Setup reads worse on global-route parasitics, so the repair runs here
  # once more, with the route kept up to date around it. With the fitted
  # layer values the estimate still reads up to 0.6 ns better than the
  # extracted slack on a few of the worst endpoints (runs/rc_correlation.rst),
  # and the ECO stage repairs the rest on the SPEF, so the margin here is
  # 0.2 ns.
  set setup_margin 0.2
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.05

  # The hold repair put a 0.8 ns delay cell on enable paths of the ordering
  # unit (run 8), so setup is repaired once more after it.
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Antennas
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $report_dir/6_1_groute_antennas.rpt
  estimate_parasitics -global_routing

  save_stage 6_1_groute

  set summary $report_dir/6_1_groute.rpt
  timing_summary $summary
  path_excerpts $summary
  puts [exec head -20 $summary]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$step eq "detail"} {
  # Fillers go in before detailed routing, where they route clean. The kit's
  # decap cells are left out.
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fillers
  check_placement -verbose

  # The router may use Metal1 for pin access, and nothing above Metal5
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

  detailed_route \
    -output_drc $report_dir/6_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  check_antennas -report_file $report_dir/6_2_route_antennas.rpt
  save_stage 6_2_route

  # Antenna rounds, each with a fresh detailed route. The fillers make way
  # for the diodes, since legalization cannot move them (DPL-0036).
  for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fillers
    detailed_route \
      -output_drc $report_dir/6_2_route_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
    check_antennas -report_file $report_dir/6_2_route_antennas.rpt
    save_stage 6_2_route
  }
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# In a session of its own, so that it can also read a database whose antenna
# rounds are still running
if {$step eq "report"} {
  load_routed_parasitics $build_dir/6_2_route.spef
  set summary $report_dir/6_2_route.rpt
  timing_summary $summary
  path_excerpts $summary
  puts [exec head -20 $summary]
}
