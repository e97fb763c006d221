# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees and timing repair at both corners
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl

# CTS_STEP is build, or report for the reports in a fresh session
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "build"}]
if {$step ni {build report}} {
  stage_fail "unknown CTS_STEP '$step'"
}

# ----------------------------------------------------------------------------
# Design at the slow and fast corners
# ----------------------------------------------------------------------------

read_corners $build_dir/[expr {$step eq "build" ? "5_1_stitch" : "5_2_cts"}].odb
if {$step eq "report"} {
  set ::clock_tree_built 1
}
read_constraints
set_layer_settings

set block [ord::get_db_block]
set_dont_use $dont_use_cells

source flow/clock.tcl

if {$step eq "build"} {

  # --------------------------------------------------------------------------
  # Clock gate clones
  # --------------------------------------------------------------------------

  # The line capture and intervention buffers are sliced by bit under the bus
  # pads, so one of their clock gates feeds flops spread over the whole bus
  # row, and the tree below it alone took up to 1.7 ns. Each gate that feeds
  # more than one group of nearby flops is cloned, one clone a group, placed
  # at the group's centre. The clones share the gate's enable, test enable
  # and clock. A group holds at most eight flops within a box of 240 um
  # half-perimeter: the gate has no stronger size, and in run 11 groups of
  # eight that spanned up to 1 mm gave edges of 1.4 to 2.8 ns once routed.
  # Each copy's clock pin toggles on every edge, so 240 um in place of the
  # 1.x flow's 120 um took the gate cells from 1,867 to 1,277 and 1.7 mW of
  # clock power off; 360 um made the buffered copies too slow (trials T4
  # and T6 of the clock power record).
  set gate_group 8
  set gate_span  [dbu 240]

  proc sink_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
  }

  # Halves a set of sinks along its longer side until each part is small
  proc split_sinks {sinks size} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] <= 1 || [llength $sinks] <= $size && $span <= $::gate_span} {
      return [list $sinks]
    }
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_sinks [lrange $sorted $half end] $size]
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clone_count 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [sink_centre $iterm]
      }
    }
    set groups [split_sinks $sinks $gate_group]
    if {[llength $groups] < 2} {
      continue
    }
    set master [$gate getMaster]
    # The first group stays on the gate itself
    foreach group [lrange $groups 1 end] {
      incr clone_count
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone$clone_count"]
      foreach pin {GATE SCE CLK} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$clone_count"]
      [$clone findITerm GCLK] connect $net
      set x 0
      set y 0
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $clone setPlacementStatus PLACED
    }
    set first [lindex $groups 0]
    set x 0
    set y 0
    foreach sink $first {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    $gate setLocation [expr {$x / [llength $first]}] [expr {$y / [llength $first]}]
  }
  puts "clock gates [llength $gates], clones added $clone_count"
  global_connect
  detailed_placement

  # --------------------------------------------------------------------------
  # Core clock regions
  # --------------------------------------------------------------------------

  # The data macros stand in two rows with the bank channel between them, and
  # a wire crosses a row only in the gaps between its macros. Run 23's tree
  # was one H-tree over both sides of the lower row: the latest core sink sat
  # behind three crossings, and one of them, a 300 um hop through the gap
  # under the clock pad, was routed 760 um west to the next gap and back
  # (0.47 pF, a 0.68 ns edge, 0.67 ns for the hop at slow). The core clock's
  # sinks are therefore split at the middle of the lower row. A trunk buffer
  # in the bank channel, straight below the pad and its gap, drives the
  # channel's tree (the data macros' clock pins and the flops there) and,
  # through a buffer in the gap, a buffer below the macros, which drives the
  # tree of the logic below. Each tree stays on its own side. With the trunk
  # driving the lower root straight, global route took it through the next
  # gap west in runs 24 and 25, even with 90 um gaps, so the buffer in the
  # gap holds both of its nets to the gap under the pad.
  proc split_core_clock {} {
    set pad  [$::block findInst u_pad_core_clk]
    set root [[$pad findITerm p2c] getNet]
    set upper_low  ""
    set lower_low  ""
    set lower_high ""
    set lower_row  {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] ne $::data_macro} {
        continue
      }
      set box [$inst getBBox]
      lappend lower_row [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
    set lower_low [lindex [lsort -integer -index 0 $lower_row] 0 0]
    set row {}
    foreach macro $lower_row {
      if {[lindex $macro 0] == $lower_low} {
        lappend row $macro
        set lower_high [lindex $macro 1]
      } elseif {$upper_low eq "" || [lindex $macro 0] < $upper_low} {
        set upper_low [lindex $macro 0]
      }
    }
    if {[llength $row] < 2 || $upper_low eq ""} {
      stage_fail "core clock regions: the data macros do not stand in two rows"
    }
    # The gap of the lower row nearest the pad
    set box  [$pad getBBox]
    set padx [expr {([$box xMin] + [$box xMax]) / 2}]
    set row  [lsort -integer -index 2 $row]
    set gapx ""
    for {set i 1} {$i < [llength $row]} {incr i} {
      set x [expr {([lindex $row [expr {$i - 1}] 3] + [lindex $row $i 2]) / 2}]
      if {$gapx eq "" || abs($x - $padx) < abs($gapx - $padx)} {
        set gapx $x
      }
    }
    set boundary [expr {($lower_low + $lower_high) / 2}]
    set channel_y [expr {($lower_high + $upper_low) / 2}]
    # The tag row stands just below the lower data row, so the lower root
    # goes below the tag macros' pin edge.
    set macro_low $lower_low
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro_low [expr {min($macro_low, [[$inst getBBox] yMin])}]
      }
    }
    set below_y [expr {$macro_low - [dbu 30]}]

    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buf16 [[ord::get_db] findMaster sg13g2_buf_16]
    set cells {}
    foreach {name x y} [list trunk $gapx $channel_y channel $gapx $channel_y gap $gapx $boundary \
                             lower $gapx $below_y] {
      set cell [odb::dbInst_create $::block $buf16 clock_region_$name]
      set net  [odb::dbNet_create $::block clock_region_${name}_net]
      $net setSigType CLOCK
      [$cell findITerm X] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      dict set cells $name [list $cell $net]
    }
    lassign [dict get $cells trunk]   trunk   trunk_net
    lassign [dict get $cells channel] channel channel_net
    lassign [dict get $cells gap]     gap     gap_net
    lassign [dict get $cells lower]   lower   lower_net
    [$trunk findITerm A] connect $root
    [$channel findITerm A] connect $trunk_net
    [$gap findITerm A] connect $trunk_net
    [$lower findITerm A] connect $gap_net
    set counts {channel 0 lower 0}
    set halves [dict create]
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set y [[$iterm getBBox] yMin]
      }
      set side [expr {$y >= $boundary ? "channel" : "lower"}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      dict lappend halves $side,[expr {$x < $gapx ? "west" : "east"}] [list $x $iterm]
      dict incr counts $side
    }
    puts [format "core clock regions: channel %d sinks, lower %d sinks, trunk at x %.1f um" \
      [dict get $counts channel] [dict get $counts lower] [microns $gapx]]

    # Each region spans the die's width, 10 to 15 times its height, and the
    # tree builder's topology does not follow such a band: in run 48 the
    # lower region's gate tree took its sinks east of the trunk through
    # branch buffers up to 1.6 mm west of them, and its latest sink came
    # 0.35 ns later than in 2.0 (3.232 against 2.883 ns before balancing).
    # Each region is therefore halved at the trunk, and each half gets its
    # own tree from a root at the middle of its sinks' span, on the region's
    # own side of the macro row.
    set nets {}
    foreach half [lsort [dict keys $halves]] {
      lassign [split $half ,] side direction
      set sinks [dict get $halves $half]
      set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
      set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
      set y [expr {$side eq "channel" ? $channel_y : $below_y}]
      set cell [odb::dbInst_create $::block $buf16 clock_region_${side}_$direction]
      set net  [odb::dbNet_create $::block clock_region_${side}_${direction}_net]
      $net setSigType CLOCK
      [$cell findITerm A] connect [expr {$side eq "channel" ? $channel_net : $lower_net}]
      [$cell findITerm X] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      foreach sink $sinks {
        [lindex $sink 1] disconnect
        [lindex $sink 1] connect $net
      }
      puts [format "core clock half %s %s: %d sinks from x %.1f to %.1f um" $side $direction \
        [llength $sinks] [microns [lindex $xs 0]] [microns [lindex $xs end]]]
      lappend nets [$net getName]
    }
    return $nets
  }
  set core_clock_nets [split_core_clock]
  global_connect
  detailed_placement

  # --------------------------------------------------------------------------
  # Clock trees
  # --------------------------------------------------------------------------

  # The kit's Liberty limits every pin to a fanout of 8, clock nets included,
  # so leaf clusters hold at most 8 sinks. The trunk from each pad gets a
  # buffer every 600 um. At 200 um the latest core sink came 0.11 ns earlier
  # at the tree step (3.52 against 3.63 ns), but global route then kept 215
  # gcells over at the mouths of the data macro gaps, against 14 (runs 21
  # and 20). Non-default rules stay off the tree nets, because
  # repair_timing stops on them later (ODB-0445). Only the root nets are named,
  # so the gates and their clones drive their eight flops directly. The tree
  # builder counts the gates and the macro clock pins as macro sinks, whose
  # clusters it let span 1,569 um by default: one leaf drove eight of them
  # across the bank channel, and data macro 6's A_CLK had a 2.3 ns edge on
  # global-route parasitics (run 19's first try). They take the registers'
  # diameter. The core clock's trees start at its four half-region roots.
  # Leaves are sg13g2_buf_4 and tree buffers sg13g2_buf_8: the 1.x flow's
  # sg13g2_buf_16 everywhere drew 12.4 of the 17.8 mW of clock power, most
  # of it in leaves of about 75 fF that a sg13g2_buf_4 drives in 107 ps.
  set cluster_size     8
  set cluster_diameter 120
  set buffer_distance  600

  clock_tree_synthesis \
    -clk_nets [concat $core_clock_nets {bus_clk_in spi_sck_in}] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -macro_clustering_size $cluster_size \
    -macro_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers $buffer_distance \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load

  # The tree's two top buffers (macro and register trees) stand near the
  # middle of their sinks, and on global-route parasitics the pad's p2c pin
  # took 1.1 ns of slew into that wire. A root buffer at the core edge
  # beside each clock pad drives it instead.
  set core [$block getCoreArea]
  foreach {clock pad} {core_clk u_pad_core_clk bus_clk u_pad_bus_clk spi_sck u_pad_spi_sck} {
    set root [[[$block findInst $pad] findITerm p2c] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set box [[$block findInst $pad] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 20])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 4])}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clock_root_$clock"]
    set net [odb::dbNet_create $block "clock_root_${clock}_net"]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "clock buffers split for fanout: [split_clock_fanout 8 clock_split]"
  global_connect

  set_placement_padding -global -left 1 -right 1
  detailed_placement

  # The constraints are read again so that the clocks are propagated and the
  # port budgets follow the built tree.
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement

  # The clones joined their gate's test enable net, which the stitch step
  # had buffered for the gates alone. The case analysis on the test pins is
  # lifted for the repair, as there.
  set test_ports [get_ports {test_mode scan_en}]
  unset_case_analysis $test_ports
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_ports
  detailed_placement
  estimate_parasitics -placement

  # Routed tree wires came out up to four times slower than their placement
  # estimate: in run 21 a leaf buffer's input had 0.34 ns estimated and
  # 1.36 ns routed, 0.95 ns on that one wire, which put six sinks over the
  # 3.5 ns insertion limit. Loads over 0.3 ns at slow get a larger driver,
  # or a buffer halfway where that is not enough. The smaller tree buffers
  # put the latest sink 0.4 ns later, so those whose own edge is slow are
  # sized back to sg13g2_buf_16, which recovers most of it (trial T5).
  puts "slow clock drivers sized up: [size_slow_clock_drivers 0.3]"
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "heavy clock drivers sized up: [size_heavy_clock_drivers 0.14]"
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "slow clock wires buffered: [buffer_slow_clock_loads 0.3 sg13g2_buf_8 clock_wire_buffer]"
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Gate outputs over 0.17 ns at the slow corner get a buffer before the
  # balancing sees them, as the ECO stage does on the routed ones. These
  # buffers toggle only with their gate open, which the BIST comparators'
  # gates are for half the edges, so they are sg13g2_buf_4.
  puts "clock gate outputs buffered: [buffer_gate_outputs 0.17 sg13g2_buf_4 clock_gate_buffer]"
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # --------------------------------------------------------------------------
  # Latency balancing
  # --------------------------------------------------------------------------

  # Latency balancing on placement parasitics, see flow/clock.tcl
  set update {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }

  # The core clock must keep its skew within 0.6 ns, and port registers of the
  # bus clock lie within 2% of its period of the mean. Routed arrivals spread
  # 0.1 to 0.4 ns further than these (runs 17 and 18), and the ECO stage
  # trims the core clock again on extracted parasitics.
  balance_tree u_pad_core_clk 0.50 6 $update
  balance_tree u_pad_bus_clk  0.45 6 $update

  # --------------------------------------------------------------------------
  # Clock figures before repair
  # --------------------------------------------------------------------------

  clock_report $report_dir/5_2_cts_clocks_before_repair.rpt

  # --------------------------------------------------------------------------
  # Timing repair
  # --------------------------------------------------------------------------

  repair_timing -setup -repair_tns 100 -verbose
  detailed_placement

  # Hold is repaired at both corners. Most misses are at the SRAM inputs, where
  # one delay cell serves all the pins of a net.
  repair_timing -hold -hold_margin 0.05 -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement

  save_stage 5_2_cts
}

if {$step eq "report"} {
  estimate_parasitics -placement

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------

  set clock_file $report_dir/5_2_cts_clocks.rpt
  clock_report $clock_file

  clock_spread $clock_file

  set summary $report_dir/5_2_cts.rpt
  timing_summary $summary
  path_excerpts $summary
  report_checks -path_group core_clk -scenes slow -fields {capacitance slew fanout} \
    -digits 3 >> $summary
  puts [exec head -20 $summary]

  check_constrained $report_dir/5_2_cts_unconstrained.rpt
}
