# ----------------------------------------------------------------------------
# eco.tcl
# Release 1.3 metal-only fix on the 1.2 spares
# ----------------------------------------------------------------------------

source flow/common.tcl

# The router's result depends on the thread count, so it is fixed here for
# every run of this ECO.
set_thread_count 4

# ECO_STEP is patch (connections on the 1.2 database), route (the changed
# nets, with every other net held as special wiring) or finish (the spliced
# DEF as the final database)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "patch"}]
if {$step ni {patch route finish}} {
  stage_fail "unknown ECO_STEP '$step'"
}
set work_dir $build_dir/eco
file mkdir $work_dir

# Limits of the chip specification, section 15
set reach_limit   200.0
set fanout_limit  8
set buf4_branch   150.0
set strong_leaf   {sg13g2_buf_8 sg13g2_buf_16}

proc center {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ============================================================================
# Route: the changed nets in a session read from the DEF
# ============================================================================

if {$step eq "route"} {
  read_lefs
  read_def $work_dir/held.def
  set block [ord::get_db_block]

  set touched {}
  set file [open $work_dir/touched.txt]
  while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
      stage_fail "changed net $name is missing, special or still routed in held.def"
    }
    lappend touched $net
  }
  close $file
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      stage_fail "net [$net getName] is routed but not held"
    }
  }

  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  foreach {layer adjust} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjust
  }
  global_route -verbose -congestion_report_file $report_dir/eco_irq_congestion.rpt
  detailed_route \
    -output_drc $report_dir/eco_irq_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  write_def $work_dir/routed.def
  set markers [llength [lsearch -all [split [exec cat $report_dir/eco_irq_drc.rpt] \n] "violation type*"]]
  if {$markers > 0} {
    stage_fail "$markers routing violations, listed in $report_dir/eco_irq_drc.rpt"
  }
  if {[check_antennas -report_file $report_dir/eco_irq_antennas.rpt] > 0} {
    stage_fail "antenna violations, listed in $report_dir/eco_irq_antennas.rpt"
  }
  foreach net $touched {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
      stage_fail "changed net [$net getName] has no wire after the route"
    }
  }
  puts "ECO: [llength $touched] changed nets routed"
  exit
}

# ============================================================================
# Finish: the spliced DEF as the final database
# ============================================================================

if {$step eq "finish"} {
  read_lefs
  read_def $work_dir/spliced.def
  set block [ord::get_db_block]

  # The DEF keeps no dont-touch, so the unused spares and their tie nets
  # get it again.
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match eco_irq_* [$net getName]]} {
          set used 1
        }
      }
      if {!$used} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  check_placement -verbose

  save_stage 6_final
  file copy -force $work_dir/spliced.def $build_dir/6_final.def
  write_verilog $build_dir/zlin_l2vc.v
  write_verilog -include_pwr_gnd $build_dir/zlin_l2vc.pwr.v
  exit
}

# ============================================================================
# Patch: the 1.2 database
# ============================================================================

if {![info exists ::env(START_DB)]} {
  stage_fail "START_DB is not set"
}
read_db $::env(START_DB)
set block [ord::get_db_block]
source eco/irq/patch.tcl

# Used spares
dict for {name master} $fix_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    stage_fail "spare $name is missing or not a $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      stage_fail "spare $name pin [[$iterm getMTerm] getName] is not on a tie net, so it is in use"
    }
  }
  $inst setDoNotTouch 0
}

# Reach of each used spare
set report [open $report_dir/eco_irq_map.rpt w]
puts $report [format "%-18s %-18s %8s  %s" spare master reach register]
dict for {name register} $fix_reach {
  set inst [$block findInst $name]
  set other [$block findInst $register]
  if {$other eq "NULL"} {
    stage_fail "reach register $register is missing"
  }
  set reach [distance [center $inst] [center $other]]
  puts $report [format "%-18s %-18s %8.1f  %s" $name [dict get $fix_cells $name] $reach $register]
  if {$reach > $reach_limit} {
    stage_fail "spare $name lies $reach um from $register, beyond the reach of $reach_limit um"
  }
}

# Clock leaf and reset net of the flop, before they take it
set flop [$block findInst spare_15_flop_0]
proc pin_net {inst pin} {
  foreach {name pin_name net} $::fix_pins {
    if {$name eq $inst && $pin_name eq $pin} {
      return $net
    }
  }
  stage_fail "no connection for $inst/$pin in the gate map"
}
set leaf [$block findNet [pin_net spare_15_flop_0 CLK]]
set leaf_driver [driver $leaf]
set leaf_master [[[$leaf_driver getInst] getMaster] getName]
set branch 1e9
foreach iterm [$leaf getITerms] {
  set branch [expr {min($branch, [distance [center $flop] [center [$iterm getInst]]])}]
}
puts $report ""
puts $report [format "clock leaf %s: %d sinks, driver %s, branch %.1f um" \
                [$leaf getName] [loads $leaf] $leaf_master $branch]
if {[loads $leaf] >= $fanout_limit} {
  stage_fail "clock leaf [$leaf getName] already drives [loads $leaf] sinks"
}
if {$leaf_master ni $strong_leaf && !($leaf_master eq "sg13g2_buf_4" && $branch <= $buf4_branch)} {
  stage_fail "clock leaf [$leaf getName] is driven by $leaf_master with a branch of $branch um"
}
foreach iterm [$leaf getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
    stage_fail "clock leaf [$leaf getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
# Up the leaf to the clock pad, through buffers only
set net $leaf
set path {}
while 1 {
  set inst [[driver $net] getInst]
  set master [[$inst getMaster] getName]
  lappend path $master
  if {[string match sg13g2_IOPad* $master]} {
    break
  }
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    stage_fail "clock leaf [$leaf getName] is behind $master ([$inst getName]), not an ungated leaf"
  }
  set net [[$inst findITerm A] getNet]
}
if {[$inst getName] ne "u_pad_core_clk"} {
  stage_fail "clock leaf [$leaf getName] comes from [$inst getName], not the core clock pad"
}
puts $report "clock leaf path from the pad: [join [lreverse $path] {, }]"

set reset [$block findNet [pin_net spare_15_flop_0 RESET_B]]
set reset_reach [distance [center $flop] [center [[driver $reset] getInst]]]
puts $report [format "reset net %s: %d loads, driver at %.1f um" [$reset getName] [loads $reset] $reset_reach]
if {[loads $reset] >= $fanout_limit || $reset_reach > $reach_limit} {
  stage_fail "reset net [$reset getName] has [loads $reset] loads, driver at $reset_reach um"
}

# The stitch goes between two neighbours of one chain
set after [$block findInst $fix_chain_after]
set stitch_net [[$after findITerm Q] getNet]
if {[pin_net spare_15_flop_0 SCD] ne [$stitch_net getName]} {
  stage_fail "the flop's scan input is not the output of $fix_chain_after"
}

# Loads of each 1.2 net before the fix
set before [dict create]
foreach {name pin_name net_name} $fix_pins {
  set iterm [[$block findInst $name] findITerm $pin_name]
  foreach net [list [$iterm getNet] [$block findNet $net_name]] {
    if {$net ne "NULL" && ![dict exists $before [$net getName]]} {
      dict set before [$net getName] [loads $net]
    }
  }
}

# Connections. Each pin leaves its tie net or its 1.2 net.
set touched [dict create]
set new_nets {}
foreach {name pin_name net_name} $fix_pins {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "instance $name is missing"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    stage_fail "instance $name has no pin $pin_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $old setDoNotTouch 0
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_irq_* $net_name]} {
      stage_fail "1.2 net $net_name is missing"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend new_nets $net
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched $net_name 1
}

# Every changed net: one driver, some load, within the fanout limit
puts $report ""
puts $report [format "%-52s %6s %6s %6s" net before loads wire]
dict for {name _} $touched {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    stage_fail "net $name has $drivers drivers"
  }
  if {[loads $net] == 0 && ![string match spare_*_low_* $name]} {
    stage_fail "net $name is left without a load"
  }
  if {[loads $net] > $fanout_limit} {
    stage_fail "net $name drives [loads $net] pins, over the limit of $fanout_limit"
  }
  set wire [$net getWire]
  puts $report [format "%-52s %6s %6d %6s" $name [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}] \
                  [loads $net] [expr {$wire eq "NULL" ? "none" : "old"}]]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $report

# Chain table with the flop after its neighbour, positions counted again
if {![info exists ::env(CHAINS_IN)]} {
  stage_fail "CHAINS_IN is not set"
}
set in [open $::env(CHAINS_IN)]
set out [open $report_dir/chains.rpt w]
set chain -1
set inserted 0
while {[gets $in line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set position 0
    puts $out $line
    continue
  }
  if {![regexp {^\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> x y name]} {
    stage_fail "unparsed chain table line: $line"
  }
  puts $out [format "%7d %10s %10s  %s" [incr position] $x $y $name]
  if {$chain == $fix_chain && $name eq $fix_chain_after} {
    lassign [center $flop] fx fy
    puts $out [format "%7d %10.2f %10.2f  %s" [incr position] $fx $fy [$flop getName]]
    incr inserted
  }
}
close $in
close $out
if {$inserted != 1} {
  stage_fail "$fix_chain_after is not in chain $fix_chain of $::env(CHAINS_IN)"
}

set file [open $work_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
write_def $work_dir/patched.def
puts "ECO: [dict size $fix_cells] spares used, [llength $new_nets] new nets, [dict size $touched] nets to route"
puts [exec cat $report_dir/eco_irq_map.rpt]
