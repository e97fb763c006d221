# ----------------------------------------------------------------------------
# fix.tcl
# Last timing fixes on the routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/clock.tcl

# FIX_STEP is repair (6_4_fix) or report
set step [expr {[info exists ::env(FIX_STEP)] ? $::env(FIX_STEP) : "repair"}]
if {$step ni {repair report}} {
  stage_fail "unknown FIX_STEP '$step'"
}

# ----------------------------------------------------------------------------
# Design at the slow and fast corners
# ----------------------------------------------------------------------------

set start [dict get {repair 6_3_eco report 6_4_fix} $step]
read_corners $build_dir/$start.odb
set ::clock_tree_built 1
read_constraints
set_layer_settings

set block [ord::get_db_block]
set_dont_use $dont_use_cells

load_routed_parasitics $build_dir/$start.spef

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Delay cells in front of the data and enable pins of every bus pad whose
# output hold at fast lies within the margin
proc delay_bus_pads {margin prefix} {
  set count 0
  foreach port [get_ports bus_*] {
    if {[get_property $port direction] eq "input"} {
      continue
    }
    set paths [find_timing_paths -to $port -path_delay min -scenes fast -group_path_count 1]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $margin} {
      continue
    }
    set bterm [$::block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      foreach pin {c2p c2p_en} {
        set input [$pad findITerm $pin]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          continue
        }
        set location [$pad getLocation]
        foreach other [[$input getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set location [[$other getInst] getLocation]
          }
        }
        incr count
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
          -load_pins [get_pins [string map {\\ {}} "[$pad getName]/$pin"]] \
          -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
          -buffer_name ${prefix}_$count
      }
    }
  }
  return $count
}

if {$step eq "repair"} {
  set summary $report_dir/6_4_fix_before.rpt
  timing_summary $summary
  path_excerpts $summary
  puts [exec head -16 $summary]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers

  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal5 0.05
  global_route -start_incremental

  # --------------------------------------------------------------------------
  # Clock sinks and slow buffer outputs
  # --------------------------------------------------------------------------

  # The clock pins allow 150 ps at typical, about 0.17 ns at slow. In run 21
  # 46 pins were over, behind balancing buffers (sg13g2_buf_4 into eight
  # routed flops) and at the far end of an SPI tree buffer's net. A buffer
  # driver below sg13g2_buf_16 is sized up one step, which keeps its routed
  # net, and the slow sinks of any other driver move behind a sg13g2_buf_8
  # at their centre. A larger driver does not help a sink whose edge is set
  # by the wire: in run 46 an SPI tree buffer 320 um above its sinks, which
  # lay in two groups 500 um apart, was sized to sg13g2_buf_16 and left six
  # pins at 0.31 ns. Slow sinks over 200 um from a driver therefore move
  # behind a sg13g2_buf_8 for each group of them within 100 um, and the
  # nearer ones are served as before.
  set next_size {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set far_sink   [dbu 200]
  set group_span [dbu 100]
  set clock_resized 0
  set clock_buffers 0

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  proc buffer_sinks {net sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    incr ::clock_buffers
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_sink_buffer_$::clock_buffers]
    set next [odb::dbNet_create $block clock_sink_buffer_net_$::clock_buffers]
    $next setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $next
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {[get_property $pin slew_max] > 0.17} {
          lappend slow $iterm
        }
      }
    }
    if {$driver eq "" || [llength $slow] == 0} {
      continue
    }
    set far {}
    foreach iterm $slow {
      if {[distance [centre [$iterm getInst]] [centre $driver]] > $far_sink} {
        lappend far $iterm
      }
    }
    set master [[$driver getMaster] getName]
    set near {}
    foreach iterm $slow {
      if {$iterm ni $far} {
        lappend near $iterm
      }
    }
    if {[llength $far] > 0} {
      set groups {}
      foreach iterm $far {
        set here [centre [$iterm getInst]]
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
          set group [lindex $groups $index]
          if {[distance $here [centre [[lindex $group 0] getInst]]] <= $group_span} {
            lset groups $index [concat $group [list $iterm]]
            set placed 1
            break
          }
        }
        if {!$placed} {
          lappend groups [list $iterm]
        }
      }
      foreach group $groups {
        buffer_sinks $net $group
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    if {[dict exists $next_size $master]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
      incr clock_resized
    } else {
      buffer_sinks $net $near
    }
  }
  puts "clock sink drivers sized up: $clock_resized, sink buffers added: $clock_buffers"

  # The ECO's buffers on long nets that still have a slow edge once routed
  # (run 21: 13 pins over the cells' 2.5 ns limit at slow) are sized up to
  # sg13g2_buf_8.
  set buffer_8 [[ord::get_db] findMaster sg13g2_buf_8]
  set slow_resized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[get_property [get_pins [string map {\\ {}} "[$inst getName]/X"]] slew_max] > 1.5} {
      $inst swapMaster $buffer_8
      incr slow_resized
    }
  }
  puts "slow buffers sized up: $slow_resized"

  # The ECO's buffer beside a long net's driver does not serve loads spread
  # along the die. In run 46 a BIST address net ran 1.8 mm from its
  # sg13g2_buf_8 to four fanout buffers and left 2.71 ns at slow against
  # the cells' 2.51 ns. The input pins of a signal net still over 2.0 ns at
  # slow move behind a sg13g2_buf_8 half way between the driver and their
  # centre, which halves the wire on each side.
  set far_loads 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isCore]
                && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        if {[get_property [sink_pin $iterm] slew_max] > 2.0} {
          lappend slow $iterm
        }
      }
    }
    if {$driver eq "" || [llength $slow] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $slow {
      lassign [centre [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    lassign [centre $driver] driver_x driver_y
    set x [expr {($driver_x + $x / [llength $slow]) / 2}]
    set y [expr {($driver_y + $y / [llength $slow]) / 2}]
    incr far_loads
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $slow {sink_pin $iterm}] \
      -location [list [microns $x] [microns $y]] -buffer_name far_load_buffer_$far_loads
  }
  puts "slow signal loads moved behind a buffer: $far_loads nets"

  # The SRAM inputs allow 0.595 ns at slow. The ECO buffers those over
  # 0.55 ns on its own extraction, and run 23's second detailed route here
  # left tag macro 1's A_DIN[15] at 0.598 ns. Every macro input still over
  # 0.50 ns on the ECO's layout gets a sg13g2_buf_4 beside the pin, whose
  # new wire is a few microns long.
  set macro_pin_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if {[get_property $pin slew_max] <= 0.50} {
        continue
      }
      set box [$iterm getBBox]
      incr macro_pin_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -buffer_name fix_macro_pin_buffer_$macro_pin_buffers
    }
  }
  puts "macro input pins buffered: $macro_pin_buffers"

  # The ECO balanced the core clock before its own cells had wires, and in
  # run 24b its second route took the spread from 0.47 to 0.61 ns at slow.
  # Early leaves are delayed once more on this extraction, below the latest.
  # Only leaves: a chain in front of an inner net's driver sits on a routed
  # wire that the extraction has no node for, and run 27 read such chains up
  # to 0.17 ns early, so its spread of 0.461 ns here was 0.600 ns routed.
  set delay_prefix fix_clock_delay
  for {set pass 0} {$pass < 3} {incr pass} {
    set leaves [leaf_nets u_pad_core_clk]
    lassign [arrival_range $leaves] first last
    set delayed 0
    dict for {net sinks} $leaves {
      set arrivals [lsort -real [lmap sink $sinks {lindex $sink 1}]]
      lassign [delay_choice [expr {$last - 0.45 - [lindex $arrivals 0]}] \
                            [expr {$last - [lindex $arrivals end]}]] step cells
      if {[llength $cells]} {
        delay_leaf $net $sinks $cells
        incr delayed
      }
    }
    puts [format "core clock sinks from %.3f to %.3f ns, %d leaves delayed" $first $last $delayed]
  }

  # --------------------------------------------------------------------------
  # Repair on the extracted parasitics
  # --------------------------------------------------------------------------

  # The ECO stage buffers nets on the SPEF, where its new nets have no wire,
  # and some of its buffers came out too small once routed: run 21 kept a
  # sg13g2_buf_1 into 0.41 pF (2.0 ns) on a BIST comparator's input, and its
  # macro input hold moved by up to 0.18 ns. Here every net is extracted, so
  # setup is repaired by sizing alone, which keeps each wire's load, and hold
  # by delay cells.
  # Run 23 met setup here with 0.050 ns to spare and lost 0.19 ns on the
  # clock gating checks of the order unit in the second detailed route, so
  # the sizing aims 0.15 ns above. The balancing above leaves its new leaf
  # nets without wires on this extraction, and in run 26 one scan hop into
  # such a leaf lost 0.09 ns of hold at fast in the route, so hold is
  # repaired to 0.10 ns.
  set setup_moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
  repair_timing -setup -repair_tns 100 -setup_margin 0.15 {*}$setup_moves
  repair_timing -hold -hold_margin 0.10
  puts "delay cells before bus pads: [delay_bus_pads 0.05 pad_fix_hold]"

  # Scan data pins within 0.15 ns of their hold get a delay cell of their
  # own. In runs 26 and 27 a chain hop into a leaf delayed above missed by
  # 0.044 and 0.048 ns at fast after the route: the chain's input sits on a
  # routed net whose extraction has no node for it, so its capture edge read
  # early here. A sg13g2_dlygate4sd1_1 there still left -0.006 ns in run 28.
  # The cell costs only shift setup, which has half a 20 MHz period.
  set scan_delays 0
  set scan_pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.15 -group_path_count 20000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![string match */SCD $name] || $name in $scan_pins} {
      continue
    }
    lappend scan_pins $name
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    incr scan_delays
    insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $pin \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
      -buffer_name fix_scan_hold_$scan_delays
  }
  puts "delay cells before scan data pins: $scan_delays"
  repair_timing -setup -repair_tns 100 -setup_margin 0.15 {*}$setup_moves

  # Only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/6_4_fix_congestion.rpt
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose

  # --------------------------------------------------------------------------
  # Route again on the kept guides
  # --------------------------------------------------------------------------

  # As in the ECO stage, the wires are removed and every net keeps its
  # guide, so only the changed nets take new paths.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement $fillers
  check_placement -verbose
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  detailed_route \
    -output_drc $report_dir/6_4_fix_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fillers
    detailed_route \
      -output_drc $report_dir/6_4_fix_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  }
  check_antennas -report_file $report_dir/6_4_fix_antennas.rpt
  global_connect
  save_stage 6_4_fix
}

# ----------------------------------------------------------------------------
# Fixed timing
# ----------------------------------------------------------------------------

if {$step eq "report"} {
  set summary $report_dir/6_4_fix.rpt
  timing_summary $summary
  path_excerpts $summary
  puts [exec head -24 $summary]
}
