# ----------------------------------------------------------------------------
# eco.tcl
# Release 1.1 counter ECO on the 1.0 routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl

# ECO_STEP is patch (the edit, repair and route), extract or report
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "patch"}]
if {$step ni {patch extract report}} {
  stage_fail "unknown ECO_STEP '$step'"
}

# ============================================================================
# Extraction of a routed round
# ============================================================================

# extract_parasitics takes the router's patches off every wire of its
# session, so each routed round is extracted from its saved database in a
# session of its own.
if {$step eq "extract"} {
  read_db $::env(EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  exit
}

foreach name {START_DB EDITS} {
  if {![info exists ::env($name)]} {
    stage_fail "$name is not set"
  }
}

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Names in the database escape the brackets of bus bits
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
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
  set summary $report_dir/eco_count.rpt
  timing_summary $summary
  path_excerpts $summary
  puts [exec head -24 $summary]
  exit
}

# ============================================================================
# 1.0 database
# ============================================================================

read_corners $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_layer_settings
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells

# Connections of every net before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK RESET}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Registers by output net, as the cone list names them
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    set name [plain_name [$inst getName]]
    dict set registers [lindex [split $name \$] 0] $inst
  }
}

global_route -start_incremental

# ============================================================================
# Copied cones
# ============================================================================

source $::env(EDITS)

proc source_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    register {
      if {![dict exists $::registers $name]} {
        stage_fail "register $name of the patched netlist is not in the 1.0 database"
      }
      set iterm [[dict get $::registers $name] findITerm $pin]
    }
    instance {
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        stage_fail "instance $name of the patched netlist is not in the 1.0 database"
      }
      set iterm [$inst findITerm $pin]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        stage_fail "port $name is not in the 1.0 database"
      }
      return [$bterm getNet]
    }
    default {
      stage_fail "source '$reference' cannot be found"
    }
  }
  if {$iterm eq "NULL"} {
    stage_fail "pin $pin of $name is not in the 1.0 database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_count_source_[llength [$::block getNets]]]
    $iterm connect $net
  }
  return $net
}

# Every 1.0 net that feeds the copied cones does so through one new buffer
# beside its driver, and every changed input is driven by a new buffer beside
# it. The copied logic then lies between new cells only, and its repair
# cannot reach a 1.0 cell or net.
set buffer_master [$db findMaster sg13g2_buf_2]
set source_buffers [dict create]
set anchors [dict create]

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_center $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  stage_fail "net [$net getName] has no driver"
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc buffered_source {reference} {
  set net [source_net $reference]
  if {[lindex $reference 0] eq "new"} {
    return $net
  }
  set key [$net getName]
  if {![dict exists $::source_buffers $key]} {
    set count [dict size $::source_buffers]
    set buffer [odb::dbInst_create $::block $::buffer_master eco_count_source_$count]
    set output [odb::dbNet_create $::block eco_count_source_net_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend ::new_cells $buffer

    # A source net may drive 8 loads. Where the buffer is the ninth, it takes
    # over a scan data input of the net, whose shift path only gains a buffer.
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 8} {
      set moved 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          $iterm disconnect
          $iterm connect $output
          set moved 1
          break
        }
      }
      if {!$moved} {
        stage_fail "net [$net getName] would drive $loads loads and has no scan data input to hand over"
      }
    }
    dict set ::anchors [$buffer getName] [driver_location $net]
    dict set ::source_buffers $key $output
  }
  dict get $::source_buffers $key
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stage_fail "cell $master_name is not in the libraries"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach connection $eco_pins {
  lassign $connection name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect [buffered_source $reference]
}

# Inputs whose cone changed move to the copied cone. Their old nets are kept
# to sweep what drove them.
set old_nets {}
set moved_inputs 0
foreach sink $eco_sinks {
  lassign $sink kind name pin reference
  switch $kind {
    register { set inst [dict get $registers $name] }
    instance { set inst [$block findInst [db_name $name]] }
    default  { stage_fail "a changed output port ($name) is not handled by this ECO" }
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  $iterm disconnect
  set buffer [odb::dbInst_create $block $buffer_master eco_count_sink_$moved_inputs]
  set output [odb::dbNet_create $block eco_count_sink_net_$moved_inputs]
  [$buffer findITerm A] connect [buffered_source $reference]
  [$buffer findITerm X] connect $output
  $iterm connect $output
  lappend new_cells $buffer
  dict set anchors [$buffer getName] [pin_center $iterm]
  incr moved_inputs
}
puts "ECO: [llength $new_cells] cells copied, $moved_inputs inputs moved"

# ============================================================================
# Dead gates
# ============================================================================

# A gate is dead when none of its outputs has a load. Registers, macros,
# pads, clock gates and the clock tree are never removed.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_load $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dl|lgcp|slgcp|IOPad)|^RM_IHPSG13} $master] || [$driver isDoNotTouch]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [plain_name [$driver getName]]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    lappend queue $input
  }
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set removed [lsort $removed]
puts "ECO: [llength $removed] dead gates removed"

# ============================================================================
# Placement of the new cells
# ============================================================================

# The buffers start beside the pin they serve. Each other new cell starts
# at the mean of the placed pins on its nets, which settles in a few passes
# for gates behind other new gates.
dict for {name location} $anchors {
  set inst [$block findInst $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $anchors [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]] &&
            ![dict exists $anchors [$other_inst getName]]} {
          continue
        }
        lassign [pin_center $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]] && ![dict exists $anchors [$inst getName]]} {
    stage_fail "new cell [$inst getName] has no placed neighbour"
  }
}

# Every 1.0 cell is held while the new ones are legalized in the space of
# the filler cells.
proc legalize_new {} {
  remove_fillers
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::fillers
  check_placement -verbose
}
legalize_new
global_connect

# ============================================================================
# Repair on the sign-off parasitics
# ============================================================================

# Every 1.0 cell and net is held, so the repair works on the new cells and
# nets alone. A delay cell for hold goes in front of a sink buffer.
proc hold_new {state} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch $state
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::pins_before [$net getName]]} {
      $net setDoNotTouch $state
    }
  }
}

set endpoints {}
set sink_buffers [dict create]
set index 0
foreach sink $eco_sinks {
  lassign $sink kind name pin
  set inst [dict get $registers $name]
  set endpoint [get_pins [string map {\\ {}} "[$inst getName]/$pin"]]
  lappend endpoints $endpoint
  dict set sink_buffers $endpoint eco_count_sink_$index
  incr index
}

# One path for each path group that ends at the pin
proc endpoint_slack {pin delay scene} {
  set worst inf
  foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_slack {pins delay scene} {
  set worst inf
  foreach pin $pins {
    set slack [endpoint_slack $pin $delay $scene]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_endpoints {label} {
  foreach {delay scene} {max slow min fast} {
    puts [format "ECO: %s, worst %s slack at %s over the changed inputs %.3f ns" $label \
      [dict get {max setup min hold} $delay] $scene [worst_slack $::endpoints $delay $scene]]
  }
}

set hold_margin  0.10
set hold_cells   0
# The margin of 0.5 ns leaves room for the routed rounds below.
proc repair_new {} {
  hold_new 1
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.5 -repair_tns 100
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach pin $::endpoints {
      if {[endpoint_slack $pin min fast] >= $::hold_margin} {
        continue
      }
      set buffer [$::block findInst [dict get $::sink_buffers $pin]]
      set location [$buffer getLocation]
      incr ::hold_cells
      incr added
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
        -load_pins [get_pins [$buffer getName]/A] \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name eco_count_hold_$::hold_cells
    }
    if {$added == 0} {
      break
    }
  }
  hold_new 0
}

# First repair on placement estimates of the new nets
estimate_parasitics -placement
set summary $report_dir/eco_count_before_repair.rpt
timing_summary $summary
puts [exec head -16 $summary]
report_endpoints "placed, before repair"
repair_new
report_endpoints "placed, after repair"
puts "ECO: $hold_cells delay cells for hold"

legalize_new
global_connect

# ============================================================================
# Route of the changed nets, and sizing on the routed extraction
# ============================================================================

# Nets whose pins differ from the 1.0 database, and the nets of new cells
# that moved or changed size since the last route, lose their wires and are
# routed again. Every other wire is kept.
proc new_cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      dict set places $name [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $places
}

proc route_changed {before} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set names $name 1
    }
  }
  dict for {name place} [new_cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      continue
    }
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
        dict set names [$net getName] 1
      }
    }
  }
  set routed 0
  foreach name [dict keys $names] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr routed
    }
  }
  puts "ECO: [dict size $names] nets changed, $routed wires removed"

  global_route -end_incremental -congestion_report_file $::report_dir/eco_count_congestion.rpt
  set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
  detailed_route \
    -output_drc $::report_dir/eco_count_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

  # Antenna rounds, each with a detailed route
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $::fillers
    detailed_route \
      -output_drc $::report_dir/eco_count_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  }
  if {[check_antennas -report_file $::report_dir/eco_count_antennas.rpt] > 0} {
    stage_fail "antenna violations remain, listed in $::report_dir/eco_count_antennas.rpt"
  }
  check_placement -verbose
  return [dict keys $names]
}

# The counter flops of 1.0 lie up to 800 um apart, and the routed delay of
# the new nets can exceed their placement estimate. Each routed round
# repairs the new cells on the extraction of the layout, and their nets are
# routed again.
# The repair's own buffers are sized on placement estimates, and the
# routed rounds size up on the extraction: every new cell on the worst path
# of a changed input that misses setup by the margin takes the next drive
# strength of its function, up to four passes a round.
proc next_size {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> base drive]} {
    return ""
  }
  foreach size {2 4 8 16} {
    if {$size > $drive} {
      set larger [$::db findMaster ${base}_$size]
      if {$larger ne "NULL"} {
        return $larger
      }
    }
  }
  return ""
}

set drive_buffers 0
proc size_up_new {margin} {
  set resized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set cells [dict create]
    foreach endpoint $::endpoints {
      if {[endpoint_slack $endpoint max slow] >= $margin} {
        continue
      }
      foreach path [find_timing_paths -to $endpoint -path_delay max -scenes slow -group_path_count 1] {
        foreach point [get_property $path points] {
          set full [get_full_name [get_property $point pin]]
          set slash [string last / $full]
          if {$slash < 0} {
            continue
          }
          set name [string range $full 0 [expr {$slash - 1}]]
          if {![dict exists $::start_cells $name] && ![string match eco_count_drive_* $name]} {
            dict set cells $name 1
          }
        }
      }
    }

    # A cell that has no larger size gets a buffer on its output, once
    set count 0
    foreach name [lsort [dict keys $cells]] {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [dict exists $::start_cells $name]} {
        continue
      }
      set larger [next_size [[$inst getMaster] getName]]
      if {$larger ne ""} {
        $inst swapMaster $larger
        incr count
        continue
      }
      if {[dict exists $::driven $name] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set location [$inst getLocation]
          incr ::drive_buffers
          insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [string map {\\ {}} [[$iterm getNet] getName]]] \
            -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
            -buffer_name eco_count_drive_$::drive_buffers
          dict set ::driven $name 1
          incr count
        }
      }
    }
    incr resized $count
    if {$count == 0} {
      break
    }
  }
  return $resized
}
set driven [dict create]

set eco_script [info script]
proc routed_parasitics {name} {
  save_stage $name
  set spef $::build_dir/$name.spef
  if {[catch {exec env ECO_STEP=extract EXTRACT_DB=$::build_dir/$name.odb EXTRACT_SPEF=$spef \
                [info nameofexecutable] -no_init -exit $::eco_script >& $::build_dir/logs/${name}_extract.log}] ||
      ![file readable $spef]} {
    stage_fail "extraction of $name failed, log in $::build_dir/logs/${name}_extract.log"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [file rootname $spef]_$corner.spef
    scale_spef_capacitance $spef $copy $scale
    read_spef -corner $corner $copy
  }
}

set changed_nets [route_changed [dict create]]
for {set round 1} {1} {incr round} {
  routed_parasitics eco_count_routed_$round
  report_endpoints "routed, round $round"
  if {[worst_slack $endpoints max slow] >= 0.0 && [worst_slack $endpoints min fast] >= 0.0} {
    break
  }
  if {$round == 3} {
    save_stage eco_count_failed
    stage_fail "a changed input misses setup or hold after $round routed rounds (database eco_count_failed)"
  }
  set before [new_cell_places]
  global_route -start_incremental
  set resized [size_up_new 0.20]
  puts "ECO: routed round $round, $resized new cells sized up"
  if {$resized == 0} {
    save_stage eco_count_failed
    stage_fail "a changed input misses setup and no new cell on its path can be sized up (database eco_count_failed)"
  }
  legalize_new
  global_connect
  set changed_nets [lsort -unique [concat $changed_nets [route_changed $before]]]
}

# ============================================================================
# Outputs
# ============================================================================

global_connect
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/zlin_l2vc.v
write_verilog -include_pwr_gnd $build_dir/zlin_l2vc.pwr.v

# Cell and net changes against the 1.0 database. Filler cells are counted
# apart, since they are taken out and put back around the new cells.
proc is_filler {master} {
  string match sg13g2_fill_* $master
}
set added {}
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
      lappend added $name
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
set report [open $report_dir/eco_count_changes.rpt w]
puts $report [format "%-24s %8d" "cells copied" [llength $new_cells]]
puts $report [format "%-24s %8d" "cells added" [llength $added]]
puts $report [format "%-24s %8d" "cells removed" $gone]
puts $report [format "%-24s %8d" "dead gates removed" [llength $removed]]
puts $report [format "%-24s %8d" "cells resized" $resized]
puts $report [format "%-24s %8d" "cells moved" $moved]
puts $report [format "%-24s %8d" "fillers removed" $fillers_gone]
puts $report [format "%-24s %8d" "fillers added" $fillers_added]
puts $report [format "%-24s %8d" "nets routed" [llength $changed_nets]]
puts $report ""
foreach name $removed {
  puts $report "removed $name"
}
foreach name [lsort $added] {
  puts $report "added $name"
}
foreach name [lsort $changed_nets] {
  puts $report "routed $name"
}
close $report
set handle [open $report_dir/eco_count_new_cells.txt w]
puts $handle [join [lsort $added] "\n"]
close $handle
puts [exec head -9 $report_dir/eco_count_changes.rpt]
