# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock skew and insertion delay on the final layout
# ----------------------------------------------------------------------------

source flow/common.tcl
set_thread_count 2

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set odb_file    [setting ODB      build/pnr/6_final.odb]
set spef_dir    [setting SPEF_DIR build/signoff/zlin_l2vc-workload/parasitics]
set report_file [setting REPORT   build/clock_tree/clock_tree.rpt]
set work_dir    [file dirname $report_file]
set step        [setting CLOCK_TREE_STEP measure]

set modes       {func shift bist}
set corners     {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set clocks      {core_clk bus_clk spi_sck}

# Limits on the core clock (ns)
set skew_limit      0.6
set insertion_limit 3.5

#                  corner           cells and macros   pads
set corner_views {slow_1p08V_125C  slow_1p08V_125C    slow_1p08V_3p0V_125C
                  typ_1p20V_25C    typ_1p20V_25C      typ_1p2V_3p3V_25C
                  fast_1p32V_m40C  fast_1p32V_m40C    fast_1p32V_3p6V_m40C}

# The SRAMs have no view at -40 C, so the fast corner takes their -55 C one.
set macro_temps  {slow_1p08V_125C slow_1p08V_125C
                  typ_1p20V_25C   typ_1p20V_25C
                  fast_1p32V_m40C fast_1p32V_m55C}

set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

proc corner_libs {corner} {
  foreach {name cells pads} $::corner_views {
    if {$name ne $corner} {
      continue
    }
    set macros [dict get $::macro_temps $corner]
    return [list $::platform_dir/lib/sg13g2_stdcell_$cells.lib \
                 $::io_dir/lib/sg13g2_io_$pads.lib \
                 $::sram_dir/lib/${::tag_macro}_$macros.lib \
                 $::sram_dir/lib/${::data_macro}_$macros.lib]
  }
  error "unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Parasitics for development
# ----------------------------------------------------------------------------

# The platform has one rule set, so every corner gets the same nominal
# extraction. Sign-off's own parasitics scale it by corner.
if {$step eq "extract"} {
  set spef_out $work_dir/spef
  file mkdir $spef_out
  read_db $odb_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef_out/[lindex $corners 0].spef
  foreach corner [lrange $corners 1 end] {
    file copy -force $spef_out/[lindex $corners 0].spef $spef_out/$corner.spef
  }
  puts "clock_tree: parasitics in $spef_out"
  exit 0
}

# ============================================================================
# One mode and corner
# ============================================================================

if {$step eq "scene"} {
  set mode      $::env(CLOCK_TREE_MODE)
  set corner    $::env(CLOCK_TREE_CORNER)
  set sdc_file  constraints/$mode.sdc
  set spef_file $spef_dir/$corner.spef
  set result    [open $work_dir/scenes/${mode}_$corner.result w]

  proc need_file {path} {
    if {![file readable $path]} {
      puts $::result [list missing $path]
      close $::result
      puts "clock_tree: missing $path"
      exit 1
    }
  }

  # --------------------------------------------------------------------------
  # Clock networks in the netlist
  # --------------------------------------------------------------------------

  proc pin_named {inst port} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq $port} {
        return $pin
      }
    }
    return ""
  }

  # Clock pins reached from a port through the input pad, buffers, inverters
  # and clock gates, each with its inversion. Antenna diodes are passed over.
  proc trace_clock {port_name} {
    set sinks   {}
    set others  {}
    set drivers {}
    set pads    {}
    set bterm  [$::block findBTerm $port_name]
    set queue  [list [list [get_nets [[$bterm getNet] getName]] 0]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net inverted
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} {
          continue
        }
        set cell_name [get_name $cell]
        if {[string match sg13g2_antenna* $cell_name]} {
          continue
        }
        set port      [get_property $pin lib_pin_name]
        set next      ""
        set flip      0
        if {[get_property $cell is_buffer]} {
          set next [get_pins -of_objects $inst -filter "direction == output"]
        } elseif {[get_property $cell is_inverter]} {
          set next [get_pins -of_objects $inst -filter "direction == output"]
          set flip 1
        } elseif {[string match sg13g2_IOPadIn* $cell_name] && $port eq "pad"} {
          lappend pads $pin
          set next [pin_named $inst p2c]
        } elseif {$cell_name in $::clock_gates && $port eq "CLK"} {
          set next [pin_named $inst GCLK]
        } elseif {[get_property [$pin liberty_port] is_clock]} {
          lappend sinks [list $pin $inverted]
          continue
        } else {
          lappend others $pin
          continue
        }
        set next_net [get_nets -quiet -of_objects $next]
        if {[llength $next_net]} {
          lappend drivers $next
          lappend queue [list $next_net [expr {$inverted ^ $flip}]]
        }
      }
    }
    list $sinks $others $drivers $pads
  }

  # --------------------------------------------------------------------------
  # Arrivals at the sinks
  # --------------------------------------------------------------------------

  proc reached {value} {
    expr {[string is double -strict $value] && abs($value) < 1e10}
  }

  # Arrival of the clock's rising edge at each sink, late (max) and early (min)
  proc measure_clock {clock} {
    lassign [trace_clock $clock] sinks others drivers pads
    set timed   0
    set missed  {}
    set mixed   0
    set late    {}
    set early   {}
    set latest  ""
    foreach sink $sinks {
      lassign $sink pin inverted
      set edge [expr {$inverted ? "fall" : "rise"}]
      set names [lmap seen [get_property $pin clocks] {get_name $seen}]
      set max [get_property $pin arrival_max_$edge]
      set min [get_property $pin arrival_min_$edge]
      if {$clock ni $names || ![reached $max] || ![reached $min]} {
        lappend missed [get_full_name $pin]
        continue
      }
      if {[llength $names] > 1} {
        incr mixed
      }
      incr timed
      lappend late  $max
      lappend early $min
      if {$latest eq "" || $max > [lindex $latest 0]} {
        set latest [list $max [get_full_name $pin]]
      }
    }

    # The wire from the port to its pad has no parasitics of its own.
    set unannotated 0
    foreach driver $drivers {
      if {![sta::parasitics_annotated $driver [sta::cmd_scene]]} {
        incr unannotated
      }
    }

    set figures [dict create netlist [llength $sinks] timed $timed mixed $mixed \
                   others [llength $others] nets [llength $drivers] \
                   unannotated $unannotated missed [lrange $missed 0 9] \
                   other_pins [lmap pin [lrange $others 0 19] {get_full_name $pin}]]

    # The SDC's board driver is timed ahead of the pad.
    if {[llength $pads] == 1} {
      dict set figures pad_arrival [get_property [lindex $pads 0] arrival_max_rise]
    }
    if {$timed > 0} {
      set late  [lsort -real $late]
      set early [lsort -real $early]
      dict set figures max_latest   [lindex $late end]
      dict set figures max_earliest [lindex $late 0]
      dict set figures min_latest   [lindex $early end]
      dict set figures min_earliest [lindex $early 0]
      dict set figures latest_pin   [lindex $latest 1]
    }
    return $figures
  }

  # --------------------------------------------------------------------------
  # Design, constraints and parasitics
  # --------------------------------------------------------------------------

  foreach lib [corner_libs $corner] {
    need_file $lib
    read_liberty $lib
  }
  need_file $odb_file
  read_db $odb_file
  need_file $sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  set block [ord::get_db_block]

  # A bad case from tests/cases changes the constraints or the design here.
  if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    need_file $::env(CLOCK_CASE)
    source $::env(CLOCK_CASE)
  }

  # Loads set above are timed only once the parasitics are read after them.
  # A warning here means parasitics of another layout.
  need_file $spef_file
  utl::teeStringBegin
  read_spef $spef_file
  set spef_warnings [regexp -all -line {^\[(WARNING|ERROR)} [utl::teeStringEnd]]

  # --------------------------------------------------------------------------
  # Figures
  # --------------------------------------------------------------------------

  # The first arrival asked for before the timer has run crashes it, so
  # OpenSTA's own latency report comes first.
  report_clock_latency -clocks [all_clocks] > $work_dir/scenes/${mode}_$corner.latency

  foreach clock $clocks {
    puts $result [list $clock [measure_clock $clock]]
  }
  puts $result [list spef_warnings $spef_warnings]
  puts $result [list done 1]
  close $result
  exit 0
}

# ============================================================================
# Every mode and corner, each in a session of its own
# ============================================================================

if {$step ne "measure"} {
  puts "clock_tree: FAIL unknown CLOCK_TREE_STEP '$step'"
  exit 1
}

# A list of MODE:CORNER in CLOCK_SCENES limits the run while working.
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    lappend scenes $mode:$corner
  }
}
set chosen [setting CLOCK_SCENES $scenes]
foreach scene $chosen {
  if {$scene ni $scenes} {
    puts "clock_tree: FAIL unknown scene '$scene'"
    exit 1
  }
}

file mkdir $work_dir/scenes
set ::env(QT_QPA_PLATFORM) offscreen
set ::env(CLOCK_TREE_STEP) scene
set openroad [info nameofexecutable]
set faults {}
set rows   {}
set start  [clock seconds]

proc fault {message} {
  lappend ::faults $message
  puts "clock_tree: $message"
}

foreach scene $chosen {
  lassign [split $scene :] mode corner
  set ::env(CLOCK_TREE_MODE)   $mode
  set ::env(CLOCK_TREE_CORNER) $corner
  set result $work_dir/scenes/${mode}_$corner.result
  set log    $work_dir/scenes/${mode}_$corner.log
  file delete $result
  set began [clock seconds]
  if {[catch {exec timeout 1800 $openroad -no_init -exit [info script] >& $log} message]} {
    puts "clock_tree: $mode $corner session ended with an error, log in $log"
  }
  puts "clock_tree: $mode $corner [expr {[clock seconds] - $began}] s"

  set figures {}
  if {[file readable $result]} {
    set file [open $result]
    set figures [read $file]
    close $file
  }
  if {[dict exists $figures missing]} {
    fault "FAIL $mode $corner missing [dict get $figures missing]"
    continue
  }
  if {![dict exists $figures done]} {
    fault "FAIL $mode $corner gave no result, log in $log"
    continue
  }
  if {[dict get $figures spef_warnings] > 0} {
    fault "FAIL $mode $corner parasitics do not match the layout ([dict get $figures spef_warnings] warnings, log in $log)"
  }

  # --------------------------------------------------------------------------
  # Limits
  # --------------------------------------------------------------------------

  foreach clock $clocks {
    set data [dict get $figures $clock]
    set netlist [dict get $data netlist]
    set timed   [dict get $data timed]
    if {$timed == 0 || $timed < $netlist} {
      set missed [dict get $data missed]
      fault "FAIL $mode $corner $clock timed $timed of $netlist sinks in the netlist[expr {[llength $missed] ? " (first missed: [join $missed { }])" : ""}]"
    }
    if {[dict get $data unannotated] > 0} {
      fault "FAIL $mode $corner $clock [dict get $data unannotated] clock nets have no parasitics"
    }
    if {[dict get $data others] > 0} {
      fault "FAIL $mode $corner $clock drives [dict get $data others] pins that are neither sinks nor tree cells (first: [join [dict get $data other_pins] { }])"
    }
    if {[dict get $data mixed] > 0} {
      fault "FAIL $mode $corner $clock [dict get $data mixed] sinks are reached by other clocks too"
    }
    if {$timed == 0} {
      continue
    }
    set late_skew  [expr {[dict get $data max_latest] - [dict get $data max_earliest]}]
    set early_skew [expr {[dict get $data min_latest] - [dict get $data min_earliest]}]
    dict set data skew      [expr {max($late_skew, $early_skew)}]
    dict set data ocv_skew  [expr {[dict get $data max_latest] - [dict get $data min_earliest]}]
    dict set data insertion [dict get $data max_latest]
    dict set figures $clock $data
  }

  set core [dict get $figures core_clk]
  if {[dict exists $core skew]} {
    if {[dict get $core skew] > $skew_limit} {
      fault [format "FAIL %s %s core_clk skew %.3f ns over %.1f ns" $mode $corner [dict get $core skew] $skew_limit]
    }
    if {[dict get $core insertion] > $insertion_limit} {
      fault [format "FAIL %s %s core_clk insertion %.3f ns over %.1f ns at %s" $mode $corner \
               [dict get $core insertion] $insertion_limit [dict get $core latest_pin]]
    }
  }
  lappend rows [list $mode $corner $figures]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc ns {data key} {
  if {![dict exists $data $key]} {
    return --
  }
  format %.3f [dict get $data $key]
}

set report [open $report_file w]
puts $report "Core clock tree of $odb_file"
puts $report "Parasitics from $spef_dir"
puts $report ""
puts $report "Arrivals of each clock's rising edge from its port, in ns. Late arrivals come"
puts $report "from the corner's max analysis and early ones from its min analysis, both with"
puts $report "the SDC's derates. Skew is the wider spread of arrivals within one analysis, and"
puts $report "insertion is the latest late arrival. OCV is the latest late arrival less the"
puts $report "earliest early one, for information. Pad is the late arrival at the input"
puts $report "pad's own pin, which the SDC's board driver sets. The core clock must keep its"
puts $report "skew within $skew_limit ns and its insertion within $insertion_limit ns."
puts $report ""
set format "%-6s %-16s %6s %7s %7s %8s %8s %8s %8s %7s %7s %9s"
puts $report [string trimright [format $format "" "" "" "" "" late late early early "" "" ""]]
puts $report [format $format mode corner sinks netlist pad latest earliest latest earliest skew OCV insertion]
foreach row $rows {
  lassign $row mode corner figures
  set data [dict get $figures core_clk]
  puts $report [format $format $mode $corner [dict get $data timed] [dict get $data netlist] \
                  [ns $data pad_arrival] [ns $data max_latest] [ns $data max_earliest] [ns $data min_latest] \
                  [ns $data min_earliest] [ns $data skew] [ns $data ocv_skew] [ns $data insertion]]
}
puts $report ""
puts $report "The bus and SPI clocks are measured alike, for information."
puts $report ""
set format "%-6s %-16s %-8s %6s %7s %8s %8s %7s %9s"
puts $report [string trimright [format $format "" "" "" "" "" late early "" ""]]
puts $report [format $format mode corner clock sinks netlist latest earliest skew insertion]
foreach row $rows {
  lassign $row mode corner figures
  foreach clock {bus_clk spi_sck} {
    set data [dict get $figures $clock]
    puts $report [format $format $mode $corner $clock [dict get $data timed] [dict get $data netlist] \
                    [ns $data max_latest] [ns $data min_earliest] [ns $data skew] [ns $data insertion]]
  }
}

# Clock-path slew limits in the SDC would need a check of their own.
set slew_limits {}
foreach sdc [glob -nocomplain constraints/*.sdc] {
  set file [open $sdc]
  if {[regexp {set_max_transition[^\n]*-clock_path} [read $file]]} {
    lappend slew_limits [file tail $sdc]
  }
  close $file
}
puts $report ""
if {[llength $slew_limits]} {
  puts $report "Clock-path max transition set in: [join $slew_limits {, }] (not judged here)"
} else {
  puts $report "No SDC sets a clock-path max transition."
}
if {$chosen ne $scenes} {
  puts $report "Only these scenes were run: [join $chosen {, }]"
}
puts $report ""
foreach message $faults {
  puts $report "clock_tree: $message"
}
close $report

set file [open $report_file]
foreach line [split [string trimright [read $file]] \n] {
  puts $line
}
close $file
puts "clock_tree: [expr {[clock seconds] - $start}] s, report in $report_file"

if {[llength $faults]} {
  puts "clock_tree: FAIL [llength $faults] faults"
  exit 1
}
if {$chosen ne $scenes} {
  puts "clock_tree: PARTIAL, [llength $chosen] of [llength $scenes] scenes"
  exit 2
}
puts "clock_tree: PASS"
exit 0
