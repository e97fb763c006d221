# ----------------------------------------------------------------------------
# clock_cell_drop.tcl
# Static supply drop at every clock tree cell
# ----------------------------------------------------------------------------

set odb build/pnr/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
}
set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : ""}]
set report build/clock_cell_drop.rpt
if {$ir_dir ne ""} {
  set report [file join [file dirname [file normalize $ir_dir]] clock_cell_drop.rpt]
}
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}
set cell_table [file rootname $report].tsv

# Clock cells may see 1.5 % of 1.2 V at 1.25 times the power-virus power.
# Static drop scales with current, so the bar at the measured power is 1.2 %.
set supply_v  1.2
set limit_pct 1.2
set limit_mv  [expr {10.0 * $supply_v * $limit_pct}]

set lines {}

proc say {text} {
  puts $text
  lappend ::lines $text
}

proc finish {verdict} {
  say "clock_cell_drop: $verdict"
  if {[catch {
    file mkdir [file dirname $::report]
    set handle [open $::report w]
    puts $handle [join $::lines \n]
    close $handle
  } message]} {
    puts "clock_cell_drop: cannot write $::report: $message"
    exit 1
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc stop {message} {
  say "error: $message"
  finish FAIL
}

say "database    $odb"
say "voltages    $ir_dir"
say [format "limit       %.1f mV (%.1f %% of %.1f V), VDD drop plus VSS rise at each cell's own supply pins" \
       $limit_mv $limit_pct $supply_v]

if {$ir_dir eq "" || ![file isdirectory $ir_dir]} {
  stop "no ir folder (IR_DIR '$ir_dir')"
}
if {![file exists $odb]} {
  stop "no database $odb"
}
if {[catch {read_db $odb} message]} {
  stop "cannot read $odb: $message"
}
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set clock_ports {core_clk bus_clk spi_sck}

# A bad case from tests/cases changes the database here.
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

# ============================================================================
# Clock trees
# ============================================================================

# Every standard cell reached from a clock port through buffers, inverters,
# gates, delay cells and pads counts, up to register and macro clock pins.
# Pads pass the clock on but draw from the pad ring, so they are not judged.
set register_pattern {^sg13g2_(s?dfr|sdfbb|dl[hl])}
set clock_cells {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "clock port $port is missing or unconnected"
  }
  set queue [list [$bterm getNet]]
  set visited([[$bterm getNet] getName]) 1
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$master isBlock] || [regexp $register_pattern $name]} { continue }
      if {![$master isPad] && ![$master isCore]} { continue }
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
      }
      if {[llength $outputs] == 0} { continue }
      if {[$master isCore] && ![info exists clock_of([$inst getName])]} {
        set clock_of([$inst getName]) $port
        lappend clock_cells $inst
      }
      foreach output $outputs {
        if {![info exists visited([$output getName])]} {
          set visited([$output getName]) 1
          lappend queue $output
        }
      }
    }
  }
}
if {[llength $clock_cells] == 0} {
  stop "no clock cell found from [join $clock_ports {, }]"
}

proc kind_of {master} {
  switch -regexp -- $master {
    {^sg13g2_buf_}     { return buffer }
    {^sg13g2_inv_}     { return inverter }
    {^sg13g2_s?lgcp_}  { return gate }
    {^sg13g2_dly}      { return delay }
    default            { return other }
  }
}

# Supply pins wanted from each net's voltage file
set wanted [dict create]
foreach inst $clock_cells {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
    dict set wanted [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" $type
  }
}
foreach net {VDD VSS} {
  if {![dict exists $wanted $net]} {
    stop "no clock cell has a pin on $net"
  }
}

# ============================================================================
# Voltage files
# ============================================================================

# Each file lists every instance supply pin with the solver's voltage there.
# Tcl takes nan for a number, so values must match a plain decimal.
set header         "Instance,Terminal,Layer,X location,Y location,Voltage"
set number_pattern {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
set volts [dict create]
foreach net [lsort [dict keys $wanted]] {
  set path [file join $ir_dir $net.voltage.csv]
  if {![file readable $path]} {
    stop "no voltage file $path"
  }
  set handle [open $path r]
  set first [string trim [gets $handle]]
  if {$first ne $header} {
    close $handle
    stop "$path: unexpected header '$first'"
  }
  set number 1
  set entries 0
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split [string trim $line] ,]
    lassign $fields instance terminal layer x y voltage
    if {[llength $fields] != 6 || ![regexp $number_pattern $x] || ![regexp $number_pattern $y]
        || ![regexp $number_pattern $voltage] || $voltage < -0.001 || $voltage > $supply_v + 0.001} {
      close $handle
      stop "$path:$number: unparsed line '$line'"
    }
    incr entries
    set key $instance/$terminal
    if {![dict exists $wanted $net $key]} { continue }
    if {[dict exists $volts $net $key]} {
      set previous [dict get $volts $net $key]
      set voltage [expr {$net eq "VSS" ? max($previous, $voltage) : min($previous, $voltage)}]
    }
    dict set volts $net $key $voltage
  }
  close $handle
  if {$entries == 0} {
    stop "$path: no entries"
  }
  say [format "%-11s %d pins, %d of them at clock cells" $net.voltage $entries [dict size [dict get $volts $net]]]
}

# ============================================================================
# Drop at each cell
# ============================================================================

set results {}
foreach inst $clock_cells {
  set vdd_mv 0.0
  set vss_mv 0.0
  set rails {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    lappend rails $type
    set net [[$iterm getNet] getName]
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $volts $net $key]} {
      stop "$net.voltage.csv has no entry for $key"
    }
    set voltage [dict get $volts $net $key]
    if {$type eq "POWER"} {
      set vdd_mv [expr {max($vdd_mv, 1000.0 * ($supply_v - $voltage))}]
    } else {
      set vss_mv [expr {max($vss_mv, 1000.0 * $voltage)}]
    }
  }
  if {"POWER" ni $rails || "GROUND" ni $rails} {
    stop "[$inst getName] lacks a power or ground pin"
  }
  set box [$inst getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) * $scale}]
  set y [expr {0.5 * ([$box yMin] + [$box yMax]) * $scale}]
  set master [[$inst getMaster] getName]
  lappend results [list [expr {$vdd_mv + $vss_mv}] $vdd_mv $vss_mv [$inst getName] $master \
                     $clock_of([$inst getName]) [kind_of $master] $x $y]
}
set results [lsort -real -decreasing -index 0 $results]

# Every cell, for maps and bad cases
file mkdir [file dirname $cell_table]
set handle [open $cell_table w]
puts $handle [join {instance cell clock kind x_um y_um vdd_mv vss_mv sum_mv} \t]
foreach result $results {
  lassign $result total vdd vss name master port kind x y
  puts $handle [join [list $name $master $port $kind [format %.3f $x] [format %.3f $y] \
                        [format %.3f $vdd] [format %.3f $vss] [format %.3f $total]] \t]
}
close $handle

# ============================================================================
# Report
# ============================================================================

foreach port $clock_ports {
  foreach kind {buffer inverter gate delay other} { set count($port,$kind) 0 }
}
foreach result $results {
  incr count([lindex $result 5],[lindex $result 6])
}
say "clock cells [llength $results], each listed in $cell_table"
say [format "  %-9s %8s %9s %6s %6s %6s" clock buffers inverters gates delay other]
foreach port $clock_ports {
  say [format "  %-9s %8d %9d %6d %6d %6d" $port $count($port,buffer) $count($port,inverter) \
         $count($port,gate) $count($port,delay) $count($port,other)]
}

proc row {rank result} {
  lassign $result total vdd vss name master port kind x y
  format "%4s  %7.2f %7.2f %7.2f %6.3f  %-9s %-8s %-22s %8.1f %8.1f  %s" $rank $vdd $vss $total \
    [expr {$total / (10.0 * $::supply_v)}] $port $kind $master $x $y $name
}
set heading [format "%4s  %7s %7s %7s %6s  %-9s %-8s %-22s %8s %8s  %s" rank vdd_mv vss_mv sum_mv pct \
               clock kind cell x_um y_um instance]

say ""
say "worst ten"
say $heading
set rank 0
foreach result [lrange $results 0 9] {
  say [row [incr rank] $result]
}

set failures {}
foreach result $results {
  if {[lindex $result 0] > $limit_mv} { lappend failures $result }
}
say ""
say [format "over %.1f mV: %d" $limit_mv [llength $failures]]
if {[llength $failures] > 0} {
  say $heading
  foreach result $failures {
    say [row FAIL $result]
  }
  finish FAIL
}
finish PASS
