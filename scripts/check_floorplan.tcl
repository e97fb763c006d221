# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout and flow settings against floorplan targets
# ----------------------------------------------------------------------------

source flow/common.tcl
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set db     [ord::get_db]
set faults 0

proc fault {message} {
  puts "CHECK-FAIL $message"
  incr ::faults
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# CHECK_STAGE is placed (4_place) or final (6_final)
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$check_stage ni {placed final}} {
  fault "unknown CHECK_STAGE '$check_stage'"
}

# A bad case from tests/cases changes the settings or the database here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cells      {}
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100.0 * ($cell_area * $placed_growth + $macro_area) / $core_area}]
set target    [expr {100.0 * $target_utilization}]

# CHECK_STAGE final judges the routed layout itself, fill cells left out,
# with the same 2 point band that the placed projection has.
if {$check_stage eq "final"} {
  puts [format "utilization %.1f %% routed (%d cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f %%" \
          $placed [llength $cells] $cell_area $macro_area $core_area $target]
  if {abs($placed - $target) > 2.0} {
    fault [format "utilization %.1f %% routed, target %.1f %%" $placed $target]
  }
} else {
  puts [format "utilization %.1f %% placed, %.1f %% after the tree and repairs, target %.1f %%" \
          $placed $projected $target]
  if {$placed > $target + 1.0 || abs($projected - $target) > 2.0} {
    fault [format "utilization %.1f %% placed, %.1f %% projected, target %.1f %%" $placed $projected $target]
  }
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

proc pad_side {inst} {
  set box [$inst getBBox]
  set die [$::block getDieArea]
  set depth [dbu [expr {$::seal_margin + $::bondpad_size + $::pad_depth}]]
  if {[$box yMax] <= [$die yMin] + $depth} { return S }
  if {[$box yMin] >= [$die yMax] - $depth} { return N }
  if {[$box xMax] <= [$die xMin] + $depth} { return W }
  if {[$box xMin] >= [$die xMax] - $depth} { return E }
  return ?
}

set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
foreach side {S N W E} {
  set listed {}
  foreach row [read_pad_list] {
    lassign $row row_side order name cell
    if {$row_side ne $side} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "pad $name is missing"
      continue
    }
    if {[pad_side $inst] ne $side} {
      fault "pad $name is on side [pad_side $inst], listed on $side"
    }
    set along [expr {$side in {N S} ? [[$inst getBBox] xMin] : [[$inst getBBox] yMin]}]
    lappend listed [list $along $name [[$inst getMaster] getName]]
  }
  set names {}
  foreach entry $listed {
    lappend names [lindex $entry 1]
  }
  set sorted [lsort -integer -index 0 $listed]
  set placed_names {}
  foreach entry $sorted {
    lappend placed_names [lindex $entry 1]
  }
  if {$placed_names ne $names} {
    fault "pads on side $side are out of the listed order"
  }
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    lassign [lindex $sorted [expr {$index - 1}]] - west_name west_master
    lassign [lindex $sorted $index] - east_name east_master
    set gap [expr {[[[$block findInst $east_name] getBBox] xMin] - [[[$block findInst $west_name] getBBox] xMax]}]
    if {$side in {W E}} {
      set gap [expr {[[[$block findInst $east_name] getBBox] yMin] - [[[$block findInst $west_name] getBBox] yMax]}]
    }
    if {$gap <= 0 && ($west_master in $supply_masters || $east_master in $supply_masters)} {
      fault "supply pad abuts another pad: $west_name $east_name"
    }
  }
}

# Bus signals and their I/O supplies on the south edge, core supplies on the
# other three
set supplies(S,core) 0
set supplies(S,io)   0
foreach side {N W E} {
  set supplies($side,vdd) 0
  set supplies($side,vss) 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isPad] || ![string match sg13g2_IOPad* $master]} {
    continue
  }
  set side [pad_side $inst]
  if {[string match u_pad_bus_* [$inst getName]] && $side ne "S"} {
    fault "bus pad [$inst getName] is not on the bus edge"
  }
  if {$master in {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} && $side eq "S"} {
    incr supplies(S,io)
  }
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    if {$side eq "S"} {
      incr supplies(S,core)
    } else {
      incr supplies($side,[expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}])
    }
  }
}
if {$supplies(S,core) || $supplies(N,vdd) != 3 || $supplies(N,vss) != 3 ||
    $supplies(W,vdd) != 1 || $supplies(W,vss) != 1 || $supplies(E,vdd) != 1 || $supplies(E,vss) != 1} {
  fault "core supply pads are not three pairs north and one pair on each short edge"
}
if {$supplies(S,io) != 8} {
  fault "the bus edge holds $supplies(S,io) I/O supply pads, not 8"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Pins face the side of the macro that holds the mean of its signal pins.
proc pin_side {inst} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set box [$inst getBBox]
  expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2 ? "S" : "N"}
}

set tags {}
set data {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq $tag_macro} {
    lappend tags $inst
  } elseif {$master eq $data_macro} {
    lappend data $inst
  }
}
if {[llength $tags] != 4 || [llength $data] != 8} {
  fault "expected 4 tag and 8 data macros, found [llength $tags] and [llength $data]"
}

set upper {}
set lower {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $data {
  if {[[$inst getBBox] yMin] > $middle} {
    lappend upper $inst
  } else {
    lappend lower $inst
  }
}

proc check_row {row name orient facing} {
  if {[llength $row] != 4} {
    fault "$name row holds [llength $row] macros"
    return
  }
  set bottom [[[lindex $row 0] getBBox] yMin]
  foreach inst $row {
    if {[$inst getOrient] ne $orient || [pin_side $inst] ne $facing} {
      fault "[$inst getName] is [$inst getOrient] with pins [pin_side $inst], expected $orient with pins $facing"
    }
    if {[[$inst getBBox] yMin] != $bottom} {
      fault "[$inst getName] is out of the $name row"
    }
  }
}
check_row $upper upper $upper_orient S
check_row $lower lower $lower_orient N
check_row $tags  tag   $tag_orient   S

# Upper row flush with the core top, the rows stacked tag under lower, and the
# data gaps near 60 um with equal free ends
foreach inst $upper {
  if {[[$inst getBBox] yMax] != [$core yMax]} {
    fault "[$inst getName] is not flush with the core's north edge"
  }
}
foreach row [list $upper $lower] {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  for {set slot 1} {$slot < [llength $sorted]} {incr slot} {
    set gap [microns [expr {[[[lindex $sorted $slot] getBBox] xMin] - [[[lindex $sorted [expr {$slot - 1}]] getBBox] xMax]}]]
    if {abs($gap - $data_gap) > 1.0} {
      fault [format "data macro gap of %.2f um" $gap]
    }
  }
  set west [microns [expr {[[[lindex $sorted 0] getBBox] xMin] - [$core xMin]}]]
  set east [microns [expr {[$core xMax] - [[[lindex $sorted end] getBBox] xMax]}]]
  if {abs($west - $east) > 1.0} {
    fault [format "row ends of %.2f and %.2f um differ" $west $east]
  }
}
foreach tag $tags {
  set above {}
  foreach inst $lower {
    if {[[$inst getBBox] xMin] <= [[$tag getBBox] xMin] && [[$inst getBBox] xMax] >= [[$tag getBBox] xMax]} {
      set above $inst
    }
  }
  if {$above eq "" || [[$tag getBBox] yMax] > [[$above getBBox] yMin]} {
    fault "[$tag getName] is not under a lower-row data macro"
    continue
  }
  set tag_box   [$tag getBBox]
  set above_box [$above getBBox]
  set offset [expr {([$tag_box xMin] + [$tag_box xMax] - [$above_box xMin] - [$above_box xMax]) / 2}]
  if {abs([microns $offset]) > 1.0} {
    fault "[$tag getName] is [microns $offset] um off the centre of [$above getName]"
  }
}

# Inside the core, on the grid, overlapping nothing
set grid [[$db getTech] getManufacturingGrid]
set checked {}
foreach inst $macros {
  set box [box_of $inst]
  if {[lindex $box 0] < [lindex $core_box 0] || [lindex $box 1] < [lindex $core_box 1] ||
      [lindex $box 2] > [lindex $core_box 2] || [lindex $box 3] > [lindex $core_box 3]} {
    fault "[$inst getName] lies outside the core"
  }
  if {[lindex $box 0] % $grid || [lindex $box 1] % $grid} {
    fault "[$inst getName] is off the manufacturing grid"
  }
  foreach other $checked {
    if {[overlap $box [box_of $other]]} {
      fault "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend checked $inst
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend soft $entry
  } else {
    lappend hard $entry
  }
}

# Each macro sits in a hard blockage with its halos, and no cell enters one
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set covered 0
  foreach entry $hard {
    lassign $entry bx0 by0 bx1 by1
    if {$bx0 <= $x0 - [dbu $pin_halo] && $by0 <= $y0 - [dbu $pin_halo] &&
        $bx1 >= $x1 + [dbu $pin_halo] && $by1 >= $y1 + [dbu $pin_halo]} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "[$inst getName] has no keep-out"
  }
}
foreach inst $cells {
  set box [box_of $inst]
  foreach entry $hard {
    if {[overlap $box $entry]} {
      fault "cell [$inst getName] lies in a keep-out"
      break
    }
  }
}

# Each channel between data macros is covered by a soft blockage
foreach row [list $upper $lower] {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  for {set slot 1} {$slot < [llength $sorted]} {incr slot} {
    set west [[lindex $sorted [expr {$slot - 1}]] getBBox]
    set east [[lindex $sorted $slot] getBBox]
    set covered 0
    foreach entry $soft {
      lassign $entry bx0 by0 bx1 by1
      if {$bx0 <= [$west xMax] && $bx1 >= [$east xMin] && $by0 <= [$west yMin] && $by1 >= [$west yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fault "channel east of [[lindex $sorted [expr {$slot - 1}]] getName] has no soft blockage"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Spare flops have their scan pins tied and are in no chain. A spare flop
# that a fix uses has its clock joined and must be stitched into a chain.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[$other getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_tielo]} {
      return 1
    }
  }
  return 0
}
set plain 0
set scan  0
set spare 0
set used  0
set stitched 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[string match sg13g2_*df* $master]} {
      set clock [$inst findITerm CLK]
      if {[$clock getNet] ne "NULL" && ![tied_low $clock]} {
        incr used
        foreach pin {SCD SCE} {
          set iterm [$inst findITerm $pin]
          if {[$iterm getNet] eq "NULL" || [tied_low $iterm]} {
            fault "used spare flop [$inst getName] has $pin tied or open, so it is in no chain"
          }
        }
        continue
      }
      incr spare
      if {![tied_low [$inst findITerm SCE]]} {
        fault "spare flop [$inst getName] has its scan enable not tied low"
      }
    }
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "scan flops $scan, plain flops $plain, with scan data connected $stitched, spare flops $spare, used spare flops $used"
if {$plain > 0} {
  fault "$plain flops are not scan flops"
}
if {($stitched > 0 || $check_stage eq "final") && $stitched < $scan} {
  fault "[expr {$scan - $stitched}] scan flops are left out of the chains"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set tech [$db getTech]
proc level {name} {
  [$::tech findLayer $name] getRoutingLevel
}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  foreach layer $layers {
    if {[level $layer] < [level Metal1] || [level $layer] > [level Metal5]} {
      fault "$kind routing reaches $layer"
    }
  }
}
if {[lsort $power_layers] ne {TopMetal1 TopMetal2}} {
  fault "the grid's top layers are $power_layers"
}

# The database's routing range, and no wire of a signal net on the top metals
set top_level [$block getMaxRoutingLayer]
if {$top_level > [level Metal5]} {
  fault "the database routes signals up to level $top_level"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer in $power_layers} {
      fault "signal net [$net getName] has a wire on $layer"
    }
  }
}

# TopMetal2 supply lines wider than 5 um keep 5 um from their neighbours
# over a parallel run of more than 50 um (TM2.bR)
set lines {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set wide [dbu 5.0]
set space [dbu 5.0]
set run [dbu 50.0]
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $lines $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $lines $j] bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
      continue
    }
    set x_run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$x_run > $run && $y_run < 0 && -$y_run < $space ||
        $y_run > $run && $x_run < 0 && -$x_run < $space} {
      fault "TopMetal2 lines at ([microns $ax0], [microns $ay0]) and ([microns $bx0], [microns $by0]) break TM2.bR"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$faults > 0} {
  puts "CHECK-FAIL $faults faults"
  exit 1
}
puts "CHECK-PASS $check_stage: utilization, pads, macros, keep-outs, scan, layers and TM2.bR"
