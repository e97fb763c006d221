# ----------------------------------------------------------------------------
# paths.tcl
# Timing of the fix's pins and the joined leaf, one mode and corner
# ----------------------------------------------------------------------------

source flow/common.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_fail "$name is not set"
  }
  return $::env($name)
}
set odb_file  [setting ODB]
set spef_file [setting SPEF]
set mode      [setting MODE]
set corner    [setting CORNER]
set sdc_dir   [setting SDC_DIR]
set report    [setting REPORT]

#                  corner           cells and macros   pads
set corner_views {slow_1p08V_125C  slow_1p08V_125C    slow_1p08V_3p0V_125C
                  typ_1p20V_25C    typ_1p20V_25C      typ_1p2V_3p3V_25C
                  fast_1p32V_m40C  fast_1p32V_m40C    fast_1p32V_3p6V_m40C}
set macro_temps  {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
                  fast_1p32V_m40C fast_1p32V_m55C}
foreach {name cells pads} $corner_views {
  if {$name eq $corner} {
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
    read_liberty $io_dir/lib/sg13g2_io_$pads.lib
    foreach macro [list $tag_macro $data_macro] {
      read_liberty $sram_dir/lib/${macro}_[dict get $macro_temps $corner].lib
    }
  }
}
foreach file [list $odb_file $spef_file $sdc_dir/$mode.sdc] {
  if {![file readable $file]} {
    stage_fail "cannot read $file"
  }
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc

# Data pins of the fix, and the clock and reset pins of the flop's
# neighbours
set data_pins {
  {spare_15_flop_0/D}
  {spare_15_flop_0/SCD}
  {u_core.u_csr.irq$_DFF_PN0_/D}
  {u_core.u_csr.rd_data\[1\]$_DFFE_PN0P_/D}
  {u_core.u_csr.rd_data\[1\]$_DFFE_PN0P_/SCD}
  {u_core.u_csr.rd_data\[8\]$_DFFE_PN0P_/D}
}
set handle [open $report w]
puts $handle [format "%-44s %9s %9s" "pin ($mode, $corner)" setup hold]
foreach name $data_pins {
  set pin [get_pins $name]
  set text {}

  # A path end lives only until the next search, so each is read at once.
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    lappend text [expr {$path eq "" ? "untimed" : [format %.3f [get_property $path slack]]}]
  }
  puts $handle [format "%-44s %9s %9s" $name {*}$text]
}

# Clock arrival at every sink of the joined leaf, and reset arrival at the
# flop, the irq register and the registers of its cone
puts $handle ""
puts $handle [format "%-44s %9s" "clock pin" arrival]
set leaf [[ord::get_db_block] findNet clknet_leaf_55_clock_region_lower_net_regs]
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set path [lindex [find_timing_paths -from [get_pins $name] -path_delay min] 0]
  set arrival [expr {$path eq "" ? "none" : [format %.3f [get_property [get_property $path startpoint] arrival_min_rise]]}]
  puts $handle [format "%-44s %9s" $name $arrival]
}
# Reset arrival at the flop, the irq register and the registers of its cone.
# A core reset that reaches irq_active_low first lets the irq register load
# a 1 at a core edge in between (chip specification, section 15.6).
puts $handle ""
puts $handle [format "%-44s %9s" "reset pin" arrival]
set reset_pins {{spare_15_flop_0/RESET_B} {u_core.u_csr.irq$_DFF_PN0_/RESET_B}}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_core\.u_csr\.(event_flags|irq_enable)\\\[\d\\\]} [$inst getName]]} {
    lappend reset_pins "[$inst getName]/RESET_B"
  }
}
foreach name $reset_pins {
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0]
  set arrival [expr {$path eq "" ? "none" : [format %.3f [get_property [lindex [get_property $path points] end] arrival]]}]
  puts $handle [format "%-44s %9s" $name $arrival]
}
close $handle
puts [exec cat $report]
