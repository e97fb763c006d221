# ----------------------------------------------------------------------------
# mutate.tcl
# Bad-input case applied to netlist and chain report copies
# ----------------------------------------------------------------------------

lassign $argv case_file netlist report out

proc fail {message} {
  puts stderr "mutate: $message"
  exit 1
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set netlist_text [read_text $netlist]
set report_lines [split [read_text $report] \n]
set write_report 1

# ============================================================================
# Chain report
# ============================================================================

# Index of the report line of a chain position
proc report_index {chain position} {
  set inside 0
  set index 0
  foreach line $::report_lines {
    if {[regexp {^chain (\d+) \S+ scan_in } $line -> number]} {
      set inside [expr {$number == $chain}]
    } elseif {$inside && [regexp {^\s+(\d+)\s} $line -> found] && $found == $position} {
      return $index
    }
    incr index
  }
  fail "chain $chain has no position $position"
}

# Instance name of a chain position as the netlist spells it
proc chain_flop {chain position} {
  set name [lindex [lindex $::report_lines [report_index $chain $position]] end]
  regsub -all {\\(.)} $name {\1} name
  return $name
}

# Exchange the flops named at two positions, keeping the position numbers
proc report_swap {chain first second} {
  set one [report_index $chain $first]
  set two [report_index $chain $second]
  set line_one [lindex $::report_lines $one]
  set line_two [lindex $::report_lines $two]
  regexp {^(.*\s)(\S+)$} $line_one -> head_one name_one
  regexp {^(.*\s)(\S+)$} $line_two -> head_two name_two
  lset ::report_lines $one $head_one$name_two
  lset ::report_lines $two $head_two$name_one
}

proc report_drop {chain position} {
  set index [report_index $chain $position]
  set ::report_lines [lreplace $::report_lines $index $index]
  while {[regexp {^(\s+)(\d+)(\s.*)$} [lindex $::report_lines $index] -> lead number rest]} {
    lset ::report_lines $index [format "%s%*d%s" $lead [string length $number] [expr {$number - 1}] $rest]
    incr index
  }
}

proc drop_report {} {
  set ::write_report 0
}

# ============================================================================
# Netlist
# ============================================================================

# Start and end of the statement of an instance in the netlist text
proc instance_span {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    set key " $name ("
  } else {
    set key " \\$name  ("
  }
  set start [string first $key $::netlist_text]
  if {$start < 0 || [string first $key $::netlist_text [expr {$start + 1}]] >= 0} {
    fail "instance $name not found once in the netlist"
  }
  set start [string last \n $::netlist_text $start]
  set end [string first ";\n" $::netlist_text $start]
  list [expr {$start + 1}] $end
}

# Start and end of the net inside .PIN( ) of an instance
proc pin_span {name pin} {
  lassign [instance_span $name] start end
  set open [string first ".$pin\(" $::netlist_text $start]
  if {$open < 0 || $open > $end} {
    fail "instance $name has no pin $pin"
  }
  set first [expr {$open + [string length $pin] + 2}]
  set close [string first ")" $::netlist_text $first]
  list $first [expr {$close - 1}]
}

proc pin_net {name pin} {
  lassign [pin_span $name $pin] first last
  string range $::netlist_text $first $last
}

proc set_pin {name pin net} {
  lassign [pin_span $name $pin] first last
  set ::netlist_text [string replace $::netlist_text $first $last $net]
}

proc set_cell {name cell} {
  lassign [instance_span $name] start end
  regexp -start $start -indices {\S+} $::netlist_text span
  set ::netlist_text [string replace $::netlist_text {*}$span $cell]
}

# First instance of a cell type
proc instance_of {cell} {
  if {![regexp -line "^ $cell (\\S+) " $::netlist_text -> name]} {
    fail "netlist has no $cell"
  }
  string trimleft $name \\
}

# ============================================================================
# Case
# ============================================================================

source $case_file

file mkdir $out
set channel [open $out/zlin_l2vc.v w]
puts -nonewline $channel $netlist_text
close $channel

file delete $out/5_1_stitch_chains.rpt
if {$write_report} {
  set channel [open $out/5_1_stitch_chains.rpt w]
  puts -nonewline $channel [join $report_lines \n]
  close $channel
}
