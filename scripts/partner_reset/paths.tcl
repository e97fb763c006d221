# ----------------------------------------------------------------------------
# paths.tcl
# Partner status registers on the final layout at slow
# ----------------------------------------------------------------------------

source flow/common.tcl
set_thread_count 2

set odb_file  [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/pnr/6_final.odb"}]
set spef_file $::env(SPEF)

read_db $odb_file
foreach lib $slow_libs {
  read_liberty $lib
}
# The pads' falls reach the registers through the synchronizers' clear
# arcs, which STA follows only when asked
set sta_preset_clear_arcs_enabled 1
read_sdc constraints/func.sdc
read_spef $spef_file

set failed 0

# A register that the flow renamed or removed stops the report
proc register {name} {
  set cells [get_cells -quiet "u_core.${name}*"]
  if {[llength $cells] != 1} {
    puts "partner_reset_paths: FAIL [llength $cells] cells match u_core.${name}"
    exit 1
  }
  return [lindex $cells 0]
}

# Setup slack of the paths that start at each register. A metastable
# capture has this long to resolve before any of its users sample it.
foreach {name clock} {bus_up core_clk core_up bus_clk} {
  set cell [register $name]
  set paths [find_timing_paths -from $cell -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "partner_reset_paths: FAIL no timed path from [get_full_name $cell]"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "partner_reset_paths: %-8s %s slack %.3f ns at slow (worst endpoint %s)" \
    $name $clock $slack $end]
}

# Latest arrival of each pad's fall at the data pin of the register that
# registers it, through the synchronizer's clear
foreach {pad name} {rst_bus_n bus_up rst_core_n core_up} {
  set cell [register $name]
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set paths [find_timing_paths -from [get_ports $pad] -to $pin -unconstrained -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "partner_reset_paths: FAIL no path from $pad to [get_full_name $pin]"
    set failed 1
    continue
  }
  set arrival [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
  puts [format "partner_reset_paths: %-10s to %-8s data pin %.3f ns at slow" $pad $name $arrival]
}

exit $failed
