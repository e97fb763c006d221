# ----------------------------------------------------------------------------
# edit_netlist.tcl
# Applies a bad case to a netlist copy
# ----------------------------------------------------------------------------

lassign $argv netlist output case
if {$case eq ""} {
  puts stderr "usage: edit_netlist.tcl NETLIST OUTPUT CASE"
  exit 2
}

# ============================================================================
# Netlist and queries
# ============================================================================

# Statements end at semicolons. An instance is "TYPE NAME (.PIN(NET), ...)",
# where NAME and NET may be escaped identifiers that end in a space.
set handle [open $netlist r]
set statements [split [read $handle] ";"]
close $handle
puts "edit: [llength $statements] statements in $netlist"

set output_pins {X Y Q Q_N GCLK L_HI L_LO Z p2c A_DOUT}
set pin_pattern {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)}

proc fail {message} {
  puts stderr "edit: $message"
  exit 1
}

proc quote_regexp {text} {
  regsub -all {[^A-Za-z0-9_]} $text {\\&}
}

proc quote_glob {text} {
  string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $text
}

proc find_instance {name} {
  global statements found_instances
  if {[info exists found_instances($name)]} {
    return $found_instances($name)
  }
  set pattern "^\\s*\[A-Za-z_\]\[A-Za-z0-9_\$\]*\\s+[quote_regexp $name]\\s*\\("
  set index [lsearch -regexp $statements $pattern]
  if {$index < 0} {
    fail "no instance $name"
  }
  set found_instances($name) $index
  return $index
}

proc instance_type {name} {
  global statements
  regexp {^\s*(\S+)} [lindex $statements [find_instance $name]] -> type
  return $type
}

proc pin_net {name pin} {
  global statements pin_pattern
  set statement [lindex $statements [find_instance $name]]
  foreach {-> found net} [regexp -all -inline $pin_pattern $statement] {
    if {$found eq $pin} {
      return $net
    }
  }
  fail "instance $name has no pin $pin"
}

# The instance and output pin that drive a net
proc net_driver {net} {
  global statements pin_pattern output_pins
  set quoted [quote_glob $net]
  set indices [concat [lsearch -all -glob $statements "*($quoted)*"] \
                      [lsearch -all -glob $statements "*($quoted )*"]]
  foreach index $indices {
    set statement [lindex $statements $index]
    if {![regexp {^\s*\S+\s+(\\\S+|\S+)\s*\(} $statement -> name]} {
      continue
    }
    foreach {-> pin found} [regexp -all -inline $pin_pattern $statement] {
      if {$found eq $net && $pin in $output_pins} {
        return [list $name $pin]
      }
    }
  }
  fail "no driver of net $net"
}

# Back from a net through buffers, inverters and delay cells to the flop
# that drives it
proc driving_flop {net} {
  while {1} {
    lassign [net_driver $net] name pin
    set type [instance_type $name]
    if {[regexp {^sg13g2_s?df} $type]} {
      puts "edit: $net is driven by flop $name ($type)"
      return $name
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} $type]} {
      fail "$net is driven by $name ($type), not by a flop"
    }
    set net [pin_net $name A]
  }
}

# ============================================================================
# Edits
# ============================================================================

proc set_pin {name pin value} {
  global statements
  set index [find_instance $name]
  set pattern "\\.${pin}\\s*\\(\[^()\]*\\)"
  if {[regsub $pattern [lindex $statements $index] ".${pin}($value)" edited] != 1} {
    fail "instance $name has no pin $pin"
  }
  lset statements $index $edited
  puts "edit: $name .$pin tied to $value"
}

proc set_type {name type} {
  global statements
  set index [find_instance $name]
  set old [instance_type $name]
  regsub "^(\\s*)$old\\M" [lindex $statements $index] "\\1$type" edited
  lset statements $index $edited
  puts "edit: $name changed from $old to $type"
}

# ============================================================================
# Case and copy
# ============================================================================

source $case

set handle [open $output w]
puts -nonewline $handle [join $statements ";"]
close $handle
