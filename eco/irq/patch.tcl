# ----------------------------------------------------------------------------
# patch.tcl
# Release 1.3 gate map onto the 1.2 spares
# ----------------------------------------------------------------------------

# Spares used, each with its expected master
set fix_cells {
  spare_15_flop_0   sg13g2_sdfrbpq_1
  spare_15_mux2_0   sg13g2_mux2_1
  spare_15_xor2_0   sg13g2_xor2_1
  spare_15_inv_0    sg13g2_inv_1
  spare_15_nand2_0  sg13g2_nand2_1
  spare_15_nand2_1  sg13g2_nand2_1
  spare_57_nand2_0  sg13g2_nand2_1
  spare_57_inv_0    sg13g2_inv_1
  spare_57_nand2_1  sg13g2_nand2_1
  spare_17_inv_0    sg13g2_inv_1
  spare_17_nand2_0  sg13g2_nand2_1
}

# Pin, net. Nets named eco_irq_* are new. The register input lines move a
# 1.2 register or buffer input onto the fix.
set fix_pins {
  spare_15_flop_0   CLK      clknet_leaf_55_clock_region_lower_net_regs
  spare_15_flop_0   RESET_B  reset_tree_net_114
  spare_15_flop_0   D        eco_irq_next
  spare_15_flop_0   SCD      {u_core.u_tag_pipe.g_macro\[0\].u_sram.din\[6\]}
  spare_15_flop_0   SCE      net21794
  spare_15_flop_0   Q        eco_irq_active_low

  spare_15_mux2_0   A0       {u_core.req_wdata\[8\]}
  spare_15_mux2_0   A1       eco_irq_active_low
  spare_15_mux2_0   S        _10446_
  spare_15_mux2_0   X        eco_irq_next

  spare_15_xor2_0   A        net23925
  spare_15_xor2_0   B        eco_irq_active_low
  spare_15_xor2_0   X        eco_irq_level
  long_net_buffer_8923926 A  eco_irq_level

  spare_15_inv_0    A        _00582_
  spare_15_inv_0    Y        eco_irq_rd1_held
  spare_15_nand2_0  A        net17474
  spare_15_nand2_0  B        eco_count_net_229
  spare_15_nand2_0  Y        eco_irq_revision_n
  spare_15_nand2_1  A        eco_irq_rd1_held
  spare_15_nand2_1  B        eco_irq_revision_n
  spare_15_nand2_1  Y        eco_irq_rd1
  {u_core.u_csr.rd_data\[1\]$_DFFE_PN0P_} D    eco_irq_rd1
  {u_core.u_csr.rd_data\[1\]$_DFFE_PN0P_} SCD  eco_irq_active_low

  spare_57_nand2_0  A        _10400_
  spare_57_nand2_0  B        eco_irq_active_low
  spare_57_nand2_0  Y        eco_irq_ctrl_n
  spare_57_inv_0    A        eco_irq_ctrl_n
  spare_57_inv_0    Y        eco_irq_ctrl
  spare_57_nand2_1  A        net17474
  spare_57_nand2_1  B        eco_irq_ctrl
  spare_57_nand2_1  Y        eco_irq_ctrl_read_n

  spare_17_inv_0    A        eco_count_net_232
  spare_17_inv_0    Y        eco_irq_rd8_held
  spare_17_nand2_0  A        eco_irq_rd8_held
  spare_17_nand2_0  B        eco_irq_ctrl_read_n
  spare_17_nand2_0  Y        eco_irq_rd8
  eco_count_sink_33 A        eco_irq_rd8
}

# The register that each spare's cone feeds or is fed from, for the reach
set fix_reach {
  spare_15_flop_0   {u_core.u_csr.rd_data\[1\]$_DFFE_PN0P_}
  spare_15_mux2_0   spare_15_flop_0
  spare_15_xor2_0   {u_core.u_csr.irq_enable\[0\]$_DFFE_PN0P_}
  spare_15_inv_0    {u_core.u_csr.rd_data\[1\]$_DFFE_PN0P_}
  spare_15_nand2_0  {u_core.u_csr.rd_data\[1\]$_DFFE_PN0P_}
  spare_15_nand2_1  {u_core.u_csr.rd_data\[1\]$_DFFE_PN0P_}
  spare_57_nand2_0  spare_15_flop_0
  spare_57_inv_0    spare_15_flop_0
  spare_57_nand2_1  spare_15_flop_0
  spare_17_inv_0    {u_core.u_csr.rd_data\[8\]$_DFFE_PN0P_}
  spare_17_nand2_0  {u_core.u_csr.rd_data\[8\]$_DFFE_PN0P_}
}

# The scan stitch: the flop goes in chain 2 after this register
set fix_chain      2
set fix_chain_after {u_core.u_tag_pipe.wb_tag\[0\]\[6\]$_DFFE_PP_}
