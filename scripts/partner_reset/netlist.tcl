# ----------------------------------------------------------------------------
# netlist.tcl
# Generic flat netlist for the partner reset check
# ----------------------------------------------------------------------------

yosys -import

set rtl_root [file normalize $::env(RTL_ROOT)]
set out      [file normalize $::env(OUT)]
set top      zlin_l2vc
file mkdir $out

# Kit cells and macros as black boxes
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_liberty -lib [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -lib [file join $kit sg13g2_io lib sg13g2_io_slow_1p08V_3p0V_125C.lib]
read_liberty -lib [file join $kit sg13g2_sram lib RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty -lib [file join $kit sg13g2_sram lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

package require json
set handle [open [file join $rtl_root design.json]]
set design [json::json2dict [read $handle]]
close $handle
set sources {}
foreach name [dict get $design files] {
  lappend sources [file join $rtl_root $name]
}

read_slang --threads 2 -D SYNTHESIS --ignore-assertions --top $top {*}$sources
hierarchy -check -top $top

# No optimization, so that every register keeps its name
yosys proc
flatten
memory -nomap
memory_map
opt_clean

write_json [file join $out netlist.json]
