# ----------------------------------------------------------------------------
# finish.tcl
# Final database, DEF and netlist for streaming
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/6_4_fix.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

check_placement -verbose
if {[check_antennas -report_file $report_dir/6_final_antennas.rpt] > 0} {
  stage_fail "antenna violations remain, listed in $report_dir/6_final_antennas.rpt"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Cells added by the repairs and fill get their supplies
global_connect
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/zlin_l2vc.v
write_verilog -include_pwr_gnd $build_dir/zlin_l2vc.pwr.v
