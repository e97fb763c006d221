# ----------------------------------------------------------------------------
# zlin_l2vc.chip.toml
# Corners, modes, pads and macros of both releases
# ----------------------------------------------------------------------------

# Pad views beside the kit's cells, by corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Tester timing in scan shift, the bus agents' own budgets on every pad
[[timing.port]]
name      = "bus_*"
modes     = ["shift"]
input_ns  = [2.0, 12.5]
output_ns = [-2.0, 13.0]

[[timing.port]]
name      = "spi_*"
modes     = ["shift"]
input_ns  = [0.0, 12.5]
output_ns = [0.0, 13.0]

# Pad outside pins that carry the 10 pF board load
[[timing.macro_pin]]
name = [
    "u_pad_bus_ad_0/pad", "u_pad_bus_ad_1/pad", "u_pad_bus_ad_2/pad", "u_pad_bus_ad_3/pad",
    "u_pad_bus_ad_4/pad", "u_pad_bus_ad_5/pad", "u_pad_bus_ad_6/pad", "u_pad_bus_ad_7/pad",
    "u_pad_bus_ad_8/pad", "u_pad_bus_ad_9/pad", "u_pad_bus_ad_10/pad", "u_pad_bus_ad_11/pad",
    "u_pad_bus_ad_12/pad", "u_pad_bus_ad_13/pad", "u_pad_bus_ad_14/pad", "u_pad_bus_ad_15/pad",
    "u_pad_bus_ad_16/pad", "u_pad_bus_ad_17/pad", "u_pad_bus_ad_18/pad", "u_pad_bus_ad_19/pad",
    "u_pad_bus_ad_20/pad", "u_pad_bus_ad_21/pad", "u_pad_bus_ad_22/pad", "u_pad_bus_ad_23/pad",
    "u_pad_bus_ad_24/pad", "u_pad_bus_ad_25/pad", "u_pad_bus_ad_26/pad", "u_pad_bus_ad_27/pad",
    "u_pad_bus_ad_28/pad", "u_pad_bus_ad_29/pad", "u_pad_bus_ad_30/pad", "u_pad_bus_ad_31/pad",
    "u_pad_bus_par_0/pad", "u_pad_bus_par_1/pad", "u_pad_bus_par_2/pad", "u_pad_bus_par_3/pad",
    "u_pad_bus_rdy_n/pad", "u_pad_bus_shd_n/pad", "u_pad_bus_dty_n/pad", "u_pad_bus_rty_n/pad",
    "u_pad_bus_req_n/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad",
]
reason = "the board's 10 pF load lies above the pad cells' Liberty capacitance limit (0.67 to 2.63 pF), while their delay tables reach 10 to 30 pF"

# The kit's extra DRC rules take hours on this 8.6 mm2 die, so they are left
# out as at a release of over 10,000 cells; the tool prints it on every run.
[decks]
extra_rules = false

# Memories. The bench and the gate simulation run the project's model of
# both macros (tb/zl_tb_sram.sv), which follows the kit's functional model
# and can carry a planted fault for the BIST runs; sign-off refuses a bench
# that reaches into the kit's model.
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/zl_tb_sram.sv"]

# The platform's copy of this view gives A_DOUT a capacitance limit of
# 6.4e-14 pF, so the kit's own Liberty is named instead.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/zl_tb_sram.sv"]
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds both test pins low"

# Power-virus workload
[power]
workload = "test=$workload"
