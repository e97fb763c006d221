# ----------------------------------------------------------------------------
# prepare.tcl
# Chain list, cell check and models for scan simulation
# ----------------------------------------------------------------------------

lassign $argv netlist report out

proc fail {message} {
  puts stderr "scan_shift: $message"
  exit 1
}

foreach file [list $netlist $report] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $out

# ============================================================================
# Kit models
# ============================================================================

set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
set models  [list \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v]
set stubs   [file normalize [file join [file dirname [info script]] .. .. tb scan physical_stubs.v]]

foreach file [concat [list $stdcell $stubs] $models] {
  if {![file readable $file]} {
    fail "cannot read model $file"
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc defined_modules {text} {
  regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text
}

# Cells that carry no logic. Each must have a model, empty in the kit or a
# stub of our own, since the netlist instantiates them like any other cell.
set physical_cells {
  sg13g2_fill_1       sg13g2_fill_2       sg13g2_fill_4       sg13g2_fill_8
  sg13g2_decap_4      sg13g2_decap_8      sg13g2_antennanp
  sg13g2_Corner       sg13g2_Filler200    sg13g2_Filler400    sg13g2_Filler1000
  sg13g2_Filler2000   sg13g2_Filler4000   sg13g2_Filler10000
  sg13g2_IOPadVdd     sg13g2_IOPadVss     sg13g2_IOPadIOVdd   sg13g2_IOPadIOVss
  bondpad_70x70
}

set known {}
foreach file [concat [list $stdcell] $models] {
  foreach {match name} [defined_modules [read_text $file]] {
    dict set known $name kit
  }
}
foreach {match name} [defined_modules [read_text $stubs]] {
  if {$name ni $physical_cells} {
    fail "stub $name is not a listed physical cell"
  }
  dict set known $name stub
}

# ============================================================================
# Clock-to-output delay
# ============================================================================

# The kit's flops switch Q in zero time. Behind a clock tree of zero-delay
# buffers a flop then samples its neighbour's new Q and the chain drops bits,
# so the copy used here gives every flop and latch output 100 ps.
set flop_cells {}
set delayed {}
set blocks {}
foreach block [split [string map {endmodule \x01} [read_text $stdcell]] \x01] {
  if {[regexp -line {^module\s+([A-Za-z0-9_]+)} $block -> name] && [regexp {ihp_(dff|latch)} $block]} {
    if {[regexp {ihp_dff} $block]} {
      dict set flop_cells $name 1
    }
    if {[regsub -all {buf \(Q, int_fwire_IQ\);} $block {buf #(0.1) (Q, int_fwire_IQ);} block]} {
      dict set delayed $name 1
    }
  }
  lappend blocks $block
}
set cell_text [join $blocks endmodule]
set channel [open $out/sg13g2_stdcell_q.v w]
puts -nonewline $channel $cell_text
close $channel

# ============================================================================
# Netlist
# ============================================================================

set channel [open $netlist]
set line_number 0
set modules {}
set cell_count {}
set flops {}
set in_header 0
set identifier {(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)}
while {[gets $channel line] >= 0} {
  incr line_number
  if {$in_header} {
    set in_header [expr {![string match {*);} $line]}]
    continue
  }
  if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
    lappend modules $name
    set in_header [expr {![string match {*);} $line]}]
    continue
  }
  if {$line eq "" || $line eq "endmodule"
      || [string match {    *} $line]
      || [regexp "^ (input|output|inout|wire)( \\\[\\d+:\\d+\\\])? $identifier ?;$" $line]
      || [regexp {^ assign .*;$} $line]} {
    continue
  }
  if {![regexp "^ (\[A-Za-z_\]\[A-Za-z0-9_\]*) ($identifier) *\\(" $line -> cell name]} {
    fail "netlist line $line_number not understood: [string range $line 0 80]"
  }
  dict incr cell_count $cell
  if {[dict exists $flop_cells $cell]} {
    dict set flops [string trim [string trimleft $name \\]] $cell
  }
}
close $channel

if {$modules ne "zlin_l2vc"} {
  fail "netlist holds modules {$modules}, expected the flat zlin_l2vc alone"
}

set physical 0
foreach cell [lsort [dict keys $cell_count]] {
  if {![dict exists $known $cell]} {
    fail "netlist cell $cell has no model and is no listed physical cell"
  }
  if {[dict get $known $cell] eq "stub" || $cell in $physical_cells} {
    incr physical [dict get $cell_count $cell]
  }
  if {[dict exists $flop_cells $cell] && ![dict exists $delayed $cell]} {
    fail "no clock-to-output delay could be given to $cell"
  }
}
foreach {name cell} $flops {
  if {![string match sg13g2_sdf* $cell]} {
    fail "flop $name is a $cell, which has no scan input"
  }
}

# ============================================================================
# Chain report
# ============================================================================

# Chain n runs from bus_ad[n] to bus_ad[n+8] in the domain below.
set chain_clock {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 bus_clk 5 bus_clk 6 bus_clk 7 spi_sck}

set channel [open $report]
set line_number 0
set chain ""
set chain_flops {}
set placed {}
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) (\S+) scan_in bus_ad\[(\d+)\]$} $line -> number clock scan_in]} {
    if {$chain ne ""} {
      fail "report line $line_number: chain $chain has no scan_out line"
    }
    if {![dict exists $chain_clock $number] || [dict exists $chain_flops $number]} {
      fail "report line $line_number: unexpected chain $number"
    }
    if {$clock ne [dict get $chain_clock $number] || $scan_in != $number} {
      fail "report line $line_number: chain $number on $clock from bus_ad\[$scan_in\]"
    }
    set chain $number
    dict set chain_flops $chain {}
  } elseif {[regexp {^chain (\d+) scan_out \S+ bus_ad\[(\d+)\]$} $line -> number scan_out]} {
    if {$number ne $chain || $scan_out != $chain + 8} {
      fail "report line $line_number: scan out of chain $number at bus_ad\[$scan_out\]"
    }
    if {![llength [dict get $chain_flops $chain]]} {
      fail "report line $line_number: chain $chain is empty"
    }
    set chain ""
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+\S+\s+(\S+)$} $line -> position name]} {
    if {$chain eq ""} {
      fail "report line $line_number: flop outside a chain"
    }
    if {$position != [llength [dict get $chain_flops $chain]] + 1} {
      fail "report line $line_number: position $position out of sequence"
    }
    regsub -all {\\(.)} $name {\1} name
    if {![dict exists $flops $name]} {
      fail "report line $line_number: $name is no flop of the netlist"
    }
    if {[dict exists $placed $name]} {
      fail "report line $line_number: $name is already in chain [dict get $placed $name]"
    }
    dict set placed $name $chain
    dict lappend chain_flops $chain $name
  } elseif {[string trim $line] ne ""} {
    fail "report line $line_number not understood: [string range $line 0 80]"
  }
}
close $channel

if {$chain ne ""} {
  fail "report ends inside chain $chain"
}
foreach number [dict keys $chain_clock] {
  if {![dict exists $chain_flops $number]} {
    fail "report has no chain $number"
  }
}
# Spare flops are in no chain by design (chip specification section 15),
# and the layout check holds their scan enable low. Every other flop must
# be on a chain.
set spares 0
set missing {}
foreach name [dict keys $flops] {
  if {[dict exists $placed $name]} {
    continue
  }
  if {[string match spare_* $name]} {
    incr spares
  } else {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] flops of the netlist are on no chain, first [lindex $missing 0]"
}
if {$spares > 0} {
  puts "scan_shift: $spares spare flops outside the chains"
}

# ============================================================================
# Testbench include
# ============================================================================

proc reference {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return "dut.$name.Q"
  }
  return "dut.\\$name .Q"
}

set svh [open $out/zl_scan_chains.svh w]
puts $svh "// Chains of [file normalize $report]"
puts $svh ""

foreach number [lsort -integer [dict keys $chain_flops]] {
  set names [dict get $chain_flops $number]
  puts $svh "wire \[1:[llength $names]\] chain_${number}_state;"
  set position 0
  foreach name $names {
    puts $svh "assign chain_${number}_state\[[incr position]\] = [reference $name];"
  }
  puts $svh ""
}

puts $svh "function automatic int chain_length(input int chain);"
puts $svh "  case (chain)"
foreach number [lsort -integer [dict keys $chain_flops]] {
  puts $svh "    $number: chain_length = [llength [dict get $chain_flops $number]];"
}
puts $svh "    default: chain_length = 0;"
puts $svh "  endcase"
puts $svh "endfunction"
puts $svh ""

puts $svh "function automatic logic chain_bit(input int chain, input int position);"
puts $svh "  case (chain)"
foreach number [lsort -integer [dict keys $chain_flops]] {
  puts $svh "    $number: chain_bit = chain_${number}_state\[position\];"
}
puts $svh "    default: chain_bit = 1'bx;"
puts $svh "  endcase"
puts $svh "endfunction"
puts $svh ""

puts $svh "function automatic string flop_name(input int chain, input int position);"
puts $svh "  flop_name = \"?\";"
puts $svh "  case (chain)"
foreach number [lsort -integer [dict keys $chain_flops]] {
  puts $svh "    $number:"
  puts $svh "      case (position)"
  set position 0
  foreach name [dict get $chain_flops $number] {
    puts $svh "        [incr position]: flop_name = \"$name\";"
  }
  puts $svh "        default: ;"
  puts $svh "      endcase"
}
puts $svh "    default: ;"
puts $svh "  endcase"
puts $svh "endfunction"
close $svh

set list [open $out/models.f w]
puts $list $out/sg13g2_stdcell_q.v
puts $list $stubs
foreach file $models {
  puts $list $file
}
close $list

puts "scan_shift: [dict size $flops] scan flops on [dict size $chain_flops] chains,\
  $physical physical-only cells"
