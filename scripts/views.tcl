# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views of the final layout, read back
# ----------------------------------------------------------------------------

source flow/common.tcl
set_thread_count 2

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set views_dir   [setting VIEWS       build/views]
set sdc_dir     [setting VIEW_SDC_DIR constraints]
set signoff_dir [setting SIGNOFF_OUT build/signoff/zlin_l2vc]
set step        [setting VIEW_STEP   all]
set odb_file    $build_dir/6_final.odb
set check_dir   $views_dir/check

set modes       {func shift bist}
set corners     {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set clocks      {core_clk bus_clk spi_sck}

#                  corner           cells and macros   pads
set corner_views {slow_1p08V_125C  slow_1p08V_125C    slow_1p08V_3p0V_125C
                  typ_1p20V_25C    typ_1p20V_25C      typ_1p2V_3p3V_25C
                  fast_1p32V_m40C  fast_1p32V_m40C    fast_1p32V_3p6V_m40C}

# The SRAMs have no view at -40 C, so the fast corner takes their -55 C one.
set macro_temps  {slow_1p08V_125C slow_1p08V_125C
                  typ_1p20V_25C   typ_1p20V_25C
                  fast_1p32V_m40C fast_1p32V_m55C}

# Capacitance of the kit's max and min interconnect corners against nominal,
# for parasitics extracted here with the platform's one rules file
set spef_scale   {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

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

# View files, relative to the views folder
proc view_file {kind {name ""}} {
  switch $kind {
    gds     {return gds/$::design.gds}
    lef     {return lef/$::design.lef}
    lib     {return lib/${::design}_$name.lib}
    model   {return lib/model_func.sdc}
    netlist {return netlist/$::design.v}
    power   {return netlist/$::design.pwr.v}
    spef    {return spef/${::design}_$name.spef}
    sdc     {return sdc/${::design}_$name.sdc}
  }
}

proc view_path {kind {name ""}} {
  file join $::views_dir [view_file $kind $name]
}

# ============================================================================
# One step in a session of its own
# ============================================================================

# Each step writes its result file last, so a session that stops early
# leaves none. A message that matters goes to the result as a fault.
proc result_path {name} {
  file join $::check_dir results $name.result
}

proc step_begin {name} {
  set ::result_name $name
  set ::faults {}
  set ::figures {}
}

proc fault {message} {
  lappend ::faults $message
  puts "views: $::result_name: $message"
}

proc figure {name value} {
  dict set ::figures $name $value
}

proc step_end {} {
  set file [open [result_path $::result_name] w]
  puts $file [list faults $::faults]
  puts $file [list figures $::figures]
  puts $file [list done 1]
  close $file
  exit 0
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fault "missing or empty $path"
    step_end
  }
}

# Messages of a command, kept, with its warnings and errors counted. Those
# matching the pattern are expected and not counted.
proc quiet_read {command {expected {^$}}} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    append text "\n\[ERROR\] $message"
  }
  set kept {}
  foreach line [split $text \n] {
    if {![regexp $expected $line]} {
      lappend kept $line
    }
  }
  set text [join $kept \n]
  list [regexp -all -line {^\[?(WARNING|ERROR)} $text] $text
}

proc first_problems {text} {
  set lines [regexp -all -line -inline {^\[?(?:WARNING|ERROR).*$} $text]
  join [lrange $lines 0 2] " | "
}

if {$step ne "all" && $step ne "cases"} {
  file mkdir [file join $check_dir results]
}

# ----------------------------------------------------------------------------
# Constraints of one mode as the timer read them
# ----------------------------------------------------------------------------

if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  step_begin sdc_$mode
  foreach lib [corner_libs slow_1p08V_125C] {
    need_file $lib
    read_liberty $lib
  }
  need_file $odb_file
  read_db $odb_file

  set ::clock_tree_built 1
  lassign [quiet_read {read_sdc $::sdc_dir/$mode.sdc}] problems text
  if {$problems} {
    fault "$::sdc_dir/$mode.sdc: $problems warnings or errors: [first_problems $text]"
  }
  write_sdc -no_timestamp [view_path sdc $mode]
  step_end
}

# ----------------------------------------------------------------------------
# Abstract of the die
# ----------------------------------------------------------------------------

# Every routed layer is one obstruction over the die, so the abstract holds
# the outline and the bond pads and nothing of the core.
if {$step eq "lef"} {
  step_begin lef
  need_file $odb_file
  read_db $odb_file
  write_abstract_lef -bloat_occupied_layers [view_path lef]
  step_end
}

# ----------------------------------------------------------------------------
# Parasitics, where sign-off has none
# ----------------------------------------------------------------------------

# The corners differ only in the capacitance unit, as in sign-off's own
# parasitics.
if {$step eq "extract"} {
  step_begin extract
  need_file $odb_file
  read_db $odb_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set nominal [file join $check_dir nominal.spef]
  write_spef $nominal
  foreach corner $corners {
    set in  [open $nominal]
    set out [open [view_path spef $corner] w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * [dict get $spef_scale $corner]}] $unit"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      fault "the extracted SPEF has no *C_UNIT line"
    }
  }
  file delete $nominal
  step_end
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# Only this corner's views are loaded. With several corners in one session
# the fast model took the slow corner's clock to output.
#
# write_timing_model times only ports whose direction is exactly input or
# output, so it gives the bidirectional bus pins no arc at all. Each corner
# is therefore written twice, once with those ports turned to inputs and
# once to outputs, and the two are merged. The ports are turned before the
# SDC is read, because turning a port after the timing graph exists crashes
# the timer.
proc side_model {corner side} {
  file join $::check_dir models ${::design}_${corner}_$side.lib
}

# Objects named by the -from or -to list of an exception, ports by their
# names and other objects by their kind
proc exception_objects {command option} {
  set objects {}
  set start [string first " $option " $command]
  if {$start < 0} {
    return {}
  }
  set rest [string range $command [expr {$start + [string length $option] + 2}] end]
  regexp {^(.*?)(\s-(from|to|through|rise_from|fall_from|rise_to|fall_to)\s.*)?$} $rest -> list
  foreach {-> kind name} [regexp -all -inline {get_(\w+) \{([^\}]+)\}} $list] {
    lappend objects [expr {$kind eq "ports" ? $name : "$kind:$name"}]
  }
  return $objects
}

# The model's SDC for one side. The other side's port delays on the turned
# ports are left out, as the timer refuses them (STA-0440). On the output
# side the exceptions from turned ports are left out too. With the scan-in
# bounds from bus_ad[7:0] kept, those ports, once outputs, showed no path
# at all, not even unconstrained.
proc side_sdc {path side turned} {
  set other [dict get {input output output input} $side]
  set option [dict get {input -to output -from} $side]
  set in [open [view_path model]]
  set out [open $path w]
  set dropped 0
  set command ""
  while {[gets $in line] >= 0} {
    append command $line \n
    if {[string index $line end] eq "\\"} {
      continue
    }
    set drop 0
    if {[string match "set_${other}_delay *" $command] &&
        [regexp {\[get_ports \{([^\}]+)\}\]\s*$} $command -> port]} {
      set drop [expr {$port in $turned}]
    } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $command]} {
      set named [exception_objects [string map [list \\\n " "] $command] $option]
      set inside [lmap name $named {expr {$name in $turned ? $name : [continue]}}]
      if {[llength $inside] && [llength $inside] == [llength $named]} {
        set drop 1
      } elseif {[llength $inside]} {
        fault "an exception names turned and other ports in its $option list"
      }
    }
    if {$drop} {
      incr dropped
    } else {
      puts -nonewline $out $command
    }
    set command ""
  }
  close $in
  close $out
  return $dropped
}

if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  set side   $::env(VIEW_SIDE)
  step_begin model_${corner}_$side
  foreach lib [corner_libs $corner] {
    need_file $lib
    read_liberty $lib
  }
  need_file $odb_file
  read_db $odb_file

  set turned {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INOUT" && [$bterm getSigType] ni {POWER GROUND}} {
      $bterm setIoType [string toupper $side]
      lappend turned [$bterm getName]
    }
  }
  foreach name $turned {
    if {[get_property [get_ports $name] direction] ne $side} {
      fault "port $name is [get_property [get_ports $name] direction] to the timer, not $side"
    }
  }
  set turned [lsort -dictionary $turned]
  figure bidirectional $turned

  need_file [view_path model]
  file mkdir [file join $check_dir models]
  set sdc [file join $check_dir models model_func_$side.sdc]
  figure dropped [side_sdc $sdc $side $turned]
  lassign [quiet_read {read_sdc $sdc}] problems text
  if {$problems} {
    fault "[view_file model] on the $side side: $problems warnings or errors: [first_problems $text]"
  }
  need_file [view_path spef $corner]
  lassign [quiet_read {read_spef [view_path spef $corner]}] problems text
  if {$problems} {
    fault "[view_file spef $corner]: $problems warnings or errors: [first_problems $text]"
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design [side_model $corner $side]

  # Pads whose input reaches no flop or port, so the model has no check there.
  # The fanout's endpoints also hold the open pad outputs and the bond pads.
  if {$side eq "input"} {
    set sinks {}
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
      dict set sinks [get_full_name $pin] 1
    }
    set unread {}
    foreach name $turned {
      set reached 0
      foreach pin [get_fanout -from [get_ports $name] -endpoints_only] {
        incr reached [dict exists $sinks [get_full_name $pin]]
      }
      if {!$reached} {
        lappend unread $name
      }
    }
    figure unread $unread
  }
  step_end
}

# ----------------------------------------------------------------------------
# Merge of the two sides of one corner
# ----------------------------------------------------------------------------

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# First and last line of every pin and bus group, keyed kind:name
proc liberty_groups {lines} {
  set groups {}
  set open {}
  set depth 0
  set index 0
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> kind name]} {
      lappend open [list $kind:$name $index $depth]
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    while {[llength $open] && $depth <= [lindex $open end 2]} {
      lassign [lindex $open end] key first
      dict set groups $key [list $first $index]
      set open [lrange $open 0 end-1]
    }
    incr index
  }
  return $groups
}

# Timing groups inside one pin group
proc timing_lines {lines groups name} {
  if {![dict exists $groups pin:$name]} {
    return {}
  }
  lassign [dict get $groups pin:$name] first last
  set start [lsearch -regexp [lrange $lines $first $last] {^\s*timing\s*\(\s*\)}]
  if {$start < 0} {
    return {}
  }
  lrange $lines [expr {$first + $start}] [expr {$last - 1}]
}

# The input side's model takes the output side's arcs of every
# bidirectional pin, and those pins and their buses become inout again.
proc merge_model {corner} {
  set bidirectional [result_figure model_${corner}_input bidirectional]
  if {$bidirectional eq "--" || $bidirectional ne [result_figure model_${corner}_output bidirectional]} {
    return [list "model_$corner: the two sides list different bidirectional ports"]
  }
  foreach side {input output} {
    set path [side_model $corner $side]
    if {![file readable $path] || [file size $path] == 0} {
      return [list "model_$corner: missing or empty $path"]
    }
  }
  set unread        [result_figure model_${corner}_input unread]
  set inputs        [read_lines [side_model $corner input]]
  set outputs       [read_lines [side_model $corner output]]
  set input_groups  [liberty_groups $inputs]
  set output_groups [liberty_groups $outputs]

  set faults {}
  set insert {}
  set turn {}
  foreach name $bidirectional {
    if {![dict exists $input_groups pin:$name]} {
      lappend faults "model_$corner: the input side's model has no pin $name"
      continue
    }
    if {$name ni $unread && ![llength [timing_lines $inputs $input_groups $name]]} {
      lappend faults "model_$corner: $name has no arc as an input"
    }
    set arcs [timing_lines $outputs $output_groups $name]
    if {![llength $arcs]} {
      lappend faults "model_$corner: $name has no arc as an output"
    }
    lassign [dict get $input_groups pin:$name] first last
    dict set insert $last $arcs
    lappend turn [list $first $last pin]
    set bus [regsub {\[\d+\]$} $name ""]
    if {$bus ne $name && [dict exists $input_groups bus:$bus]} {
      set first [lindex [dict get $input_groups bus:$bus] 0]
      lappend turn [list $first [lsearch -start $first -regexp $inputs {^\s*pin\s*\(}] bus]
    }
  }
  set turn [lsort -unique $turn]

  set merged {}
  set turned 0
  set index 0
  foreach line $inputs {
    if {[dict exists $insert $index]} {
      lappend merged {*}[dict get $insert $index]
    }
    foreach range $turn {
      lassign $range first last kind
      if {$index > $first && $index < $last && [regsub {^(\s*direction\s*:\s*)(input|inout)\s*;} $line {\1inout;} line]} {
        incr turned [expr {$kind eq "pin"}]
        break
      }
    }
    lappend merged $line
    incr index
  }
  if {$turned != [llength $bidirectional]} {
    lappend faults "model_$corner: $turned of [llength $bidirectional] bidirectional pins made inout"
  }
  set file [open [view_path lib $corner] w]
  puts -nonewline $file [join $merged \n]
  close $file
  return $faults
}

# ============================================================================
# Read-back
# ============================================================================

# Ports, die and cells of the final database, against which the views are
# read
if {$step eq "facts"} {
  step_begin facts
  need_file $odb_file
  read_db $odb_file
  set block [ord::get_db_block]
  set signals {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    } else {
      lappend signals [$bterm getName]
    }
  }
  set die [$block getDieArea]
  figure width    [microns [$die dx]]
  figure height   [microns [$die dy]]
  figure signals  [lsort $signals]
  figure supplies [lsort $supplies]
  step_end
}

proc read_facts {} {
  set file [open [result_path facts]]
  set ::facts [dict get [read $file] figures]
  close $file
}

# Ports of the layout that a view lacks. The check is a command that finds
# one port by name, so buses count bit by bit.
proc missing_ports {view check {kinds {signals supplies}}} {
  set missing {}
  foreach name [concat {*}[lmap kind $kinds {dict get $::facts $kind}]] {
    if {![{*}$check $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fault "$view lacks [llength $missing] ports of the layout: [lrange $missing 0 4]"
  }
}

# ----------------------------------------------------------------------------
# LEF, on the kit's technology LEF alone
# ----------------------------------------------------------------------------

if {$step eq "read_lef"} {
  step_begin read_lef
  read_facts
  read_lef $tech_lef
  need_file [view_path lef]
  lassign [quiet_read {read_lef [view_path lef]}] problems text
  if {$problems} {
    fault "[view_file lef]: $problems warnings or errors: [first_problems $text]"
  }
  set master NULL
  foreach library [[ord::get_db] getLibs] {
    if {[$library findMaster $design] ne "NULL"} {
      set master [$library findMaster $design]
    }
  }
  if {$master eq "NULL"} {
    fault "[view_file lef] has no macro $design"
    step_end
  }
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {$width != [dict get $facts width] || $height != [dict get $facts height]} {
    fault "macro $design is $width x $height um, the die [dict get $facts width] x [dict get $facts height] um"
  }
  set pins {}
  set shapes 0
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
    set boxes 0
    foreach mpin [$mterm getMPins] {
      incr boxes [llength [$mpin getGeometry]]
    }
    if {$boxes == 0} {
      fault "pin [$mterm getName] has no shape"
    }
    incr shapes $boxes
  }
  missing_ports [view_file lef] [list apply {{pins name} {expr {$name in $pins}}} $pins]
  set expected [concat [dict get $facts signals] [dict get $facts supplies]]
  set extra [lmap name $pins {expr {$name in $expected ? [continue] : $name}}]
  if {[llength $extra]} {
    fault "[view_file lef] has [llength $extra] pins that the layout lacks: [lrange $extra 0 4]"
  }
  if {[llength [$master getObstructions]] == 0} {
    fault "macro $design has no obstruction"
  }
  figure pins $pins
  figure shapes $shapes
  figure size "$width x $height um"
  step_end
}

# ----------------------------------------------------------------------------
# Liberty of every corner
# ----------------------------------------------------------------------------

# Arcs per pin are read from the text, because OpenSTA gives the arcs of a
# library cell only as one list. Each pin gets its direction and the timing
# types of its arcs.
proc pin_arcs {path} {
  set file [open $path]
  set pin ""
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      dict set found $pin types {}
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)"?\s*;} $line -> direction]} {
      dict set found $pin direction $direction
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
      set types [dict get $found $pin types]
      lappend types $type
      dict set found $pin types $types
    }
  }
  close $file
  return $found
}

if {$step eq "read_lib"} {
  step_begin read_lib
  read_facts
  foreach corner $corners {
    set path [view_path lib $corner]
    need_file $path
    lassign [quiet_read {read_liberty $path}] problems text
    if {$problems} {
      fault "[view_file lib $corner]: $problems warnings or errors: [first_problems $text]"
      continue
    }
    set cells [get_lib_cells -quiet ${design}_$corner/*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
      fault "[view_file lib $corner] holds [llength $cells] cells, not the one cell $design"
      continue
    }
    set pins [llength [get_lib_pins -quiet ${design}_$corner/$design/*]]
    missing_ports [view_file lib $corner] \
      [list apply {{cell name} {expr {[llength [get_lib_pins -quiet $cell/$name]] == 1}}} ${design}_$corner/$design]
    set arcs [llength [concat {*}[get_timing_edges -of_objects [lindex $cells 0]]]]
    if {$arcs == 0} {
      fault "[view_file lib $corner] has no timing arc"
    }
    set pin_arcs [pin_arcs $path]
    set untimed {}
    foreach name [dict get $facts signals] {
      if {![dict exists $pin_arcs $name] || ![llength [dict get $pin_arcs $name types]]} {
        lappend untimed $name
      }
    }

    # The chip drives every bidirectional pin, but it samples not all of them
    # (bus_shd_n), so a check as an input is not required here.
    set half_timed {}
    dict for {name pin} $pin_arcs {
      if {![dict exists $pin direction] || [dict get $pin direction] ne "inout"} {
        continue
      }
      set types [dict get $pin types]
      if {![llength [lsearch -all -regexp $types {^(rising_edge|falling_edge|combinational)}]]} {
        lappend half_timed $name
      }
    }
    if {[llength $half_timed]} {
      fault "[view_file lib $corner]: [llength $half_timed] bidirectional pins lack an output arc: [lrange [lsort -dictionary $half_timed] 0 4]"
    }
    figure $corner [list arcs $arcs pins $pins untimed $untimed]
  }
  step_end
}

# ----------------------------------------------------------------------------
# SPEF of every corner, on the final database
# ----------------------------------------------------------------------------

# A port, a pad pin on a port net, a pin on no net, or a driver whose net
# has no load (a tie cell that a metal-only fix left without one), which has
# no wire to annotate
proc port_or_open {name} {
  if {[llength [get_ports -quiet $name]]} {
    return 1
  }
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  expr {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] == 1}
}

if {$step eq "read_spef"} {
  step_begin read_spef
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      need_file $lib
      read_liberty -corner $corner $lib
    }
  }
  need_file $odb_file
  read_db $odb_file
  foreach corner $corners {
    set path [view_path spef $corner]
    need_file $path
    lassign [quiet_read {read_spef -name $corner -corner $corner $path}] problems text
    if {$problems} {
      fault "[view_file spef $corner]: $problems warnings or errors: [first_problems $text]"
    }
  }

  # Every driven net must be annotated, except the wire from a port to its
  # pad, which has no routing of its own, and an output that drives nothing.
  foreach corner $corners {
    utl::redirectStringBegin
    report_parasitic_annotation -name $corner -report_unannotated
    set text [utl::redirectStringEnd]
    set file [open [file join $check_dir annotation_$corner.rpt] w]
    puts $file $text
    close $file
    if {![regexp {Found (\d+) unannotated} $text -> reported]} {
      fault "[view_file spef $corner]: no annotation report"
      continue
    }
    set listed 0
    set unannotated 0
    foreach line [split [lindex [regexp -inline {Found \d+ unannotated drivers[^\n]*\n(.*)$} $text] 1] \n] {
      if {[string match Found* [string trim $line]]} {
        break
      }
      if {![regexp {^\s*(\S+)\s*$} $line -> name]} {
        continue
      }
      incr listed
      if {![port_or_open $name]} {
        incr unannotated
        fault "[view_file spef $corner]: driver $name unannotated"
      }
    }
    if {![regexp {Found (\d+) partially unannotated} $text -> partial] || $partial > 0} {
      fault "[view_file spef $corner]: drivers partially annotated, or no count of them"
    }
    if {$listed != $reported} {
      fault "[view_file spef $corner]: $reported unannotated drivers reported, $listed listed"
    }
    figure $corner [list unannotated $reported inside $unannotated]
  }
  step_end
}

# ----------------------------------------------------------------------------
# SDC of one mode, on the final netlist
# ----------------------------------------------------------------------------

# Fill, corner and bond pad cells have no Liberty view (ORD-2011). The
# netlist with supplies is linked on the LEF views alone, because the kit's
# Liberty gives some cells no supply pins.
proc link_netlist {kind} {
  read_lefs
  if {$kind eq "netlist"} {
    foreach lib [corner_libs slow_1p08V_125C] {
      need_file $lib
      read_liberty $lib
    }
  }
  set path [view_path $kind]
  need_file $path
  lassign [quiet_read {read_verilog $path}] problems text
  if {$problems} {
    fault "[view_file $kind]: $problems warnings or errors: [first_problems $text]"
    step_end
  }
  lassign [quiet_read {link_design $::design} {ORD-2011}] problems text
  if {$problems} {
    fault "[view_file $kind] does not link: [first_problems $text]"
    step_end
  }
  figure cells [llength [get_cells *]]
}

if {$step eq "read_sdc"} {
  set mode $::env(VIEW_MODE)
  step_begin read_sdc_$mode
  read_facts
  link_netlist netlist
  missing_ports [view_file netlist] [list apply {{name} {expr {[llength [get_ports -quiet $name]] == 1}}}] signals
  set path [view_path sdc $mode]
  need_file $path
  lassign [quiet_read {read_sdc $path}] problems text
  if {$problems} {
    fault "[view_file sdc $mode]: $problems warnings or errors: [first_problems $text]"
  }
  set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$defined ne [lsort $clocks]} {
    fault "[view_file sdc $mode] defines the clocks {$defined}, not {$clocks}"
  }
  figure clocks $defined
  step_end
}

# The netlist with supplies links with its supply ports as well
if {$step eq "read_power"} {
  step_begin read_power
  read_facts
  link_netlist power
  missing_ports [view_file power] [list apply {{name} {expr {[llength [get_ports -quiet $name]] == 1}}}]
  step_end
}

# ----------------------------------------------------------------------------
# GDS, in KLayout
# ----------------------------------------------------------------------------

set gds_check {
import sys
import klayout.db as db

path, design, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
faults = []
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    print("fault " + str(error).splitlines()[0])
    sys.exit(0)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    faults.append("top cells %s, not %s alone" % (tops, design))
else:
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        faults.append("top cell %.3f x %.3f um, the die %.3f x %.3f um" % (box.width(), box.height(), width, height))
    if not any("sealring" in cell.name.lower() for cell in layout.each_cell()):
        faults.append("no seal ring cell")
    fill = 0
    for number in (1, 8, 10, 30, 50, 67, 126, 134):
        index = layout.find_layer(number, 22)
        if index is not None:
            fill += top.shapes(index).size()
    if fill == 0:
        faults.append("no fill shapes")
    print("figure cells %d" % layout.cells())
    print("figure instances %d" % top.child_instances())
    print("figure fill %d" % fill)
for fault in faults:
    print("fault " + fault)
}

# ============================================================================
# Every step
# ============================================================================

if {$step ni {all cases}} {
  puts "views: FAIL unknown VIEW_STEP '$step'"
  exit 1
}

set ::env(QT_QPA_PLATFORM) offscreen
set openroad [info nameofexecutable]

# A step in a fresh session, with its log and result; its faults come back
proc run_step {name environment} {
  set result [result_path $name]
  set log    [file join $::check_dir logs $name.log]
  file delete $result
  foreach {key value} $environment {
    set ::env($key) $value
  }
  set began [clock seconds]
  if {[catch {exec timeout 1800 $::openroad -no_init -exit [info script] >& $log}]} {
    puts "views: $name session ended with an error, log in $log"
  }
  puts "views: $name [expr {[clock seconds] - $began}] s"
  if {![file readable $result]} {
    return [list "$name: the session stopped before its end, log in $log"]
  }
  set file [open $result]
  set content [read $file]
  close $file
  dict set ::results $name [dict get $content figures]
  lmap message [dict get $content faults] {string cat "$name: " $message}
}

proc copy_view {source kind} {
  if {![file readable $source] || [file size $source] == 0} {
    return [list "missing or empty $source"]
  }
  file copy -force $source [view_path $kind]
  return {}
}

# The read-back of a views folder, its faults returned
proc read_back {} {
  file mkdir [file join $::check_dir results] [file join $::check_dir logs]
  set ::results {}
  set faults [run_step facts {VIEW_STEP facts}]
  if {[llength $faults]} {
    return $faults
  }
  lappend faults {*}[run_step read_lef   {VIEW_STEP read_lef}]
  lappend faults {*}[run_step read_lib   {VIEW_STEP read_lib}]
  lappend faults {*}[run_step read_spef  {VIEW_STEP read_spef}]
  lappend faults {*}[run_step read_power {VIEW_STEP read_power}]
  foreach mode $::modes {
    lappend faults {*}[run_step read_sdc_$mode [list VIEW_STEP read_sdc VIEW_MODE $mode]]
  }

  set facts [dict get $::results facts]
  set gds [view_path gds]
  if {![file readable $gds] || [file size $gds] == 0} {
    lappend faults "read_gds: missing or empty $gds"
  } else {
    set began [clock seconds]
    set script [file join $::check_dir read_gds.py]
    set file [open $script w]
    puts $file $::gds_check
    close $file
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    if {[catch {exec timeout 1800 $python $script $gds $::design \
                  [dict get $facts width] [dict get $facts height] 2>@1} output]} {
      lappend faults "read_gds: KLayout stopped: [lindex [split $output \n] end]"
    } else {
      set figures {}
      set count 0
      foreach line [split $output \n] {
        if {[regexp {^fault (.*)$} $line -> message]} {
          lappend faults "read_gds: $message"
        } elseif {[regexp {^figure (\S+) (\S+)$} $line -> name value]} {
          dict set figures $name $value
          incr count
        }
      }
      if {$count == 0 && ![llength [lsearch -all -glob $faults read_gds:*]]} {
        lappend faults "read_gds: KLayout gave no figures"
      }
      dict set ::results read_gds $figures
    }
    puts "views: read_gds [expr {[clock seconds] - $began}] s"
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc result_figure {step args} {
  if {![dict exists $::results $step {*}$args]} {
    return --
  }
  dict get $::results $step {*}$args
}

proc write_report {path faults} {
  set file [open $path w]
  puts $file "Hand-off views of $::odb_file"
  puts $file ""
  puts $file [format "%-36s %14s  %s" view bytes "read back by"]
  set rows [list [list gds {} KLayout] [list lef {} "OpenROAD read_lef"]]
  foreach corner $::corners {
    lappend rows [list lib $corner "OpenROAD read_liberty"]
  }
  foreach corner $::corners {
    lappend rows [list spef $corner "OpenROAD read_spef"]
  }
  foreach mode $::modes {
    lappend rows [list sdc $mode "OpenROAD read_sdc"]
  }
  lappend rows [list netlist {} "OpenROAD link_design"] [list power {} "OpenROAD link_design"]
  lappend rows [list model {} "timing models only"]
  foreach row $rows {
    lassign $row kind name reader
    set path [view_path $kind $name]
    set size [expr {[file exists $path] ? [file size $path] : "missing"}]
    puts $file [format "%-36s %14s  %s" [view_file $kind $name] $size $reader]
  }
  puts $file ""
  puts $file "LEF: macro [result_figure read_lef size], [llength [result_figure read_lef pins]] pins,\
    [result_figure read_lef shapes] pin shapes"
  foreach corner $::corners {
    set untimed [result_figure read_lib $corner untimed]
    puts $file "Liberty $corner: [result_figure read_lib $corner pins] pins,\
      [result_figure read_lib $corner arcs] arc sets, [llength $untimed] signal pins without an arc"
    if {$untimed ne "--" && [llength $untimed]} {
      puts $file "  without an arc: $untimed"
    }
  }
  foreach corner $::corners {
    puts $file "SPEF $corner: [result_figure read_spef $corner unannotated] unannotated drivers,\
      [result_figure read_spef $corner inside] of them inside the chip"
  }
  foreach mode $::modes {
    puts $file "SDC $mode: clocks [result_figure read_sdc_$mode clocks] on the netlist of\
      [result_figure read_sdc_$mode cells] cells"
  }
  puts $file "Netlist with supplies: [result_figure read_power cells] cells linked"
  puts $file "GDS: [result_figure read_gds cells] cells, [result_figure read_gds instances] instances\
    in the top, [result_figure read_gds fill] fill shapes"
  puts $file ""
  foreach message $faults {
    puts $file "VIEWS-FAIL $message"
  }
  puts $file [expr {[llength $faults] ? "VIEWS FAIL ([llength $faults] faults)" : "VIEWS PASS"}]
  close $file
}

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each case damages one view in a folder of links to the good views, and the
# read-back must then fail on that view.
if {$step eq "cases"} {
  set good_dir  $views_dir
  set cases_dir [setting VIEW_CASES build/viewsdev/cases]
  set missed 0
  foreach case [lsort [glob -nocomplain tests/cases/views_*.tcl]] {
    set name [file rootname [file tail $case]]
    set views_dir [file join $cases_dir $name]
    set check_dir [file join $views_dir check]
    file delete -force $views_dir
    foreach path [glob -nocomplain -directory $good_dir */*] {
      set kind [file tail [file dirname $path]]
      if {$kind eq "check"} {
        continue
      }
      file mkdir [file join $views_dir $kind]
      file link -symbolic [file join $views_dir $kind [file tail $path]] [file normalize $path]
    }
    set expect ""
    source $case
    set ::env(VIEWS) $views_dir
    set faults [read_back]
    set hits [lsearch -all -inline -glob $faults "$expect*"]
    if {[llength $hits]} {
      puts "views: $case: [lindex $hits 0]"
    } else {
      puts "views: FAIL $case: no fault on $expect, the read-back missed a bad view"
      foreach message $faults {
        puts "  $message"
      }
      incr missed
    }
  }
  exit [expr {$missed > 0}]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

foreach folder {gds lef lib netlist spef sdc} {
  file mkdir [file join $views_dir $folder]
}
file delete -force $check_dir
file mkdir [file join $check_dir results] [file join $check_dir logs]
set ::env(VIEWS) $views_dir
set ::results {}
set faults {}

lappend faults {*}[copy_view $build_dir/$design.gds gds]
lappend faults {*}[copy_view $build_dir/$design.v netlist]
lappend faults {*}[copy_view $build_dir/$design.pwr.v power]

# Sign-off's parasitics where they are complete, else an extraction here
set signoff_spefs {}
set complete 1
foreach corner $corners {
  set path [file join $signoff_dir parasitics $corner.spef]
  lappend signoff_spefs $path
  if {![file readable $path] || [file size $path] == 0} {
    set complete 0
  }
}
if {$complete} {
  foreach corner $corners path $signoff_spefs {
    file copy -force $path [view_path spef $corner]
  }
  set spef_source "sign-off's parasitics in $signoff_dir/parasitics"
} else {
  lappend faults {*}[run_step extract {VIEW_STEP extract}]
  set spef_source "extracted here, capacitance scaled by corner"
}
puts "views: SPEF $spef_source"

foreach mode $modes {
  lappend faults {*}[run_step sdc_$mode [list VIEW_STEP sdc VIEW_MODE $mode]]
}
lappend faults {*}[run_step lef {VIEW_STEP lef}]

# The models are written from the functional constraints without the board
# driver on the clock ports. That driver charges the pad input and put 0.24
# to 0.30 ns of board edge into every clock arc of the model, which the
# user's own clock slew would then add again.
set func_sdc [view_path sdc func]
if {[file readable $func_sdc]} {
  set in [open $func_sdc]
  set out [open [view_path model] w]
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clocks} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$dropped != [llength $clocks]} {
    lappend faults "model: $dropped board drivers on clock ports in [view_file sdc func], not [llength $clocks]"
  }
  foreach corner $corners {
    foreach side {input output} {
      lappend faults {*}[run_step model_${corner}_$side [list VIEW_STEP model VIEW_CORNER $corner VIEW_SIDE $side]]
    }
    lappend faults {*}[merge_model $corner]
  }
} else {
  lappend faults "model: no [view_file sdc func] to write the models from"
}

lappend faults {*}[read_back]
write_report $views_dir/views.rpt $faults
puts "views: report in $views_dir/views.rpt"
foreach message $faults {
  puts "VIEWS-FAIL $message"
}
if {[llength $faults]} {
  puts "views: FAIL [llength $faults] faults"
  exit 1
}
puts "views: PASS, SPEF from $spef_source"
