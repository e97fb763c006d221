The worst path of each path group in build/signoff/zlin_l2vc-irq-workload is listed below for every mode and corner.
A recovery or removal path is given its own row in the group that holds it. A group given as
beyond the report holds the worst path of that check from sta.tsv, by pin, because none of
the five paths of each group in the report reached it.

=====  ===============  ========  =================  ==========  =============================================================  ============================================================
Mode   Corner           Check     Path group         Slack (ns)  Startpoint                                                     Endpoint
=====  ===============  ========  =================  ==========  =============================================================  ============================================================
func   slow_1p08V_125C  setup     core_clk           0.0822      u_core.u_req_fifo.rd_popped$_DFF_P_                            u_core.u_req_fifo.rd_bin[2]$_SDFFE_PP0P_
func   slow_1p08V_125C  setup     bus_clk            1.5040      u_core.u_bus_if.pad_rdy_n_out$_DFF_PN1_                        bus_rdy_n
func   slow_1p08V_125C  setup     path delay         1.6725      u_core.u_req_fifo.storage[5][4]$_DFFE_PP_                      u_core.u_req_fifo.rd_word_next[4]$_DFF_P_
func   slow_1p08V_125C  setup     spi_sck            5.5338      spi_cs_n                                                       spi_miso
func   slow_1p08V_125C  recovery  asynchronous       2.4819      u_core.u_rst_core.stage2$_DFF_PN0_                             u_core.u_mbist.g_data[6].u_cmp.bist_addr[3]$_DFF_PN0_
func   slow_1p08V_125C  hold      core_clk           0.1478      u_core.u_data_banks.fill_data[3]$_DFF_P_                       u_core.u_data_banks.g_macro[6].u_sram.u_macro
func   slow_1p08V_125C  hold      bus_clk            0.3472      bus_par[0]                                                     u_core.u_bus_if.in_par[0]$_DFF_P_
func   slow_1p08V_125C  hold      spi_sck            0.4532      u_core.u_rst_spi_ok.stage1$_DFF_PN0_                           u_core.u_rst_spi_ok.stage2$_DFF_PN0_
func   slow_1p08V_125C  removal   asynchronous       1.2157      spi_cs_n                                                       u_core.u_spi.position[1]$_DFF_PN0_
func   typ_1p20V_25C    setup     path delay         2.6821      u_core.u_req_fifo.storage[5][4]$_DFFE_PP_                      u_core.u_req_fifo.rd_word_next[4]$_DFF_P_
func   typ_1p20V_25C    setup     core_clk           3.2709      u_core.u_req_fifo.rd_popped$_DFF_P_                            u_core.u_req_fifo.rd_bin[2]$_SDFFE_PP0P_
func   typ_1p20V_25C    setup     bus_clk            5.2113      u_core.u_bus_if.pad_rdy_n_out$_DFF_PN1_                        bus_rdy_n
func   typ_1p20V_25C    setup     spi_sck            7.9971      spi_cs_n                                                       spi_miso
func   typ_1p20V_25C    recovery  asynchronous       4.6148      u_core.u_rst_core.stage2$_DFF_PN0_                             u_core.u_mbist.g_data[6].u_cmp.bist_addr[3]$_DFF_PN0_
func   typ_1p20V_25C    hold      core_clk           0.1198      u_core.u_data_banks.fill_data[40]$_DFF_P_                      u_core.u_data_banks.g_macro[6].u_sram.u_macro
func   typ_1p20V_25C    hold      bus_clk            0.1855      u_core.u_bus_if.stage_self_rty[1]$_DFF_PN0_                    u_core.u_bus_if.stage_self_rty[2]$_DFF_PN0_
func   typ_1p20V_25C    hold      spi_sck            0.2746      u_core.u_spi.shift[10]$_DFF_PN0_                               u_core.u_spi.shift[9]$_DFF_PN0_
func   typ_1p20V_25C    removal   asynchronous       0.6787      spi_cs_n                                                       u_core.u_spi.position[1]$_DFF_PN0_
func   fast_1p32V_m40C  setup     path delay         3.2654      u_core.u_req_fifo.storage[5][4]$_DFFE_PP_                      u_core.u_req_fifo.rd_word_next[4]$_DFF_P_
func   fast_1p32V_m40C  setup     core_clk           4.8867      u_core.u_rst_bus_c.stage2$_DFF_PN0_                            u_core.u_csr.offer_count[12]$_DFFE_PN0P_
func   fast_1p32V_m40C  setup     bus_clk            7.1303      u_core.u_bus_if.pad_rdy_n_out$_DFF_PN1_                        bus_rdy_n
func   fast_1p32V_m40C  setup     spi_sck            9.2654      spi_cs_n                                                       spi_miso
func   fast_1p32V_m40C  recovery  asynchronous       5.8217      u_core.u_rst_core.stage2$_DFF_PN0_                             u_core.u_order.u_ib_free_sync.stage2[0]$_DFF_PN0_
func   fast_1p32V_m40C  hold      bus_clk            0.0444      u_core.u_bus_if.pad_ad_oe[22]$_DFF_PN0_                        bus_ad[22]
func   fast_1p32V_m40C  hold      core_clk           0.0738      u_core.u_data_banks.fill_data[60]$_DFF_P_                      u_core.u_data_banks.g_macro[2].u_sram.u_macro
func   fast_1p32V_m40C  hold      spi_sck            0.1575      u_core.u_spi.shift[10]$_DFF_PN0_                               u_core.u_spi.shift[9]$_DFF_PN0_
func   fast_1p32V_m40C  removal   asynchronous       0.3979      spi_cs_n                                                       u_core.u_spi.position[1]$_DFF_PN0_
shift  slow_1p08V_125C  setup     spi_sck            16.5338     spi_cs_n                                                       spi_miso
shift  slow_1p08V_125C  setup     path delay         22.5060     u_core.u_req_fifo.storage[5][4]$_DFFE_PP_                      u_core.u_req_fifo.rd_word_next[4]$_DFF_P_
shift  slow_1p08V_125C  setup     core_clk           24.9034     u_core.u_data_banks.g_capture[2].word[23]$_DFF_P_              bus_ad[8]
shift  slow_1p08V_125C  setup     bus_clk            25.6834     u_core.u_snarf_buf.g_entry[1].g_beat[1].beat_data[28]$_DFF_P_  bus_ad[12]
shift  slow_1p08V_125C  recovery  beyond the report  42.2321     rst_core_n                                                     u_core.u_mbist.g_tag[2].u_cmp.bist_addr[5]$_DFF_PN0_/RESET_B
shift  slow_1p08V_125C  hold      core_clk           0.3148      u_core.u_mbist.g_tag[1].u_cmp.expect2$_DFF_PN0_                u_core.u_mbist.g_tag[1].u_cmp.expect3$_DFF_PN0_
shift  slow_1p08V_125C  hold      bus_clk            0.3472      bus_par[0]                                                     u_core.u_bus_if.in_par[0]$_DFF_P_
shift  slow_1p08V_125C  hold      spi_sck            0.4532      u_core.u_rst_spi_ok.stage1$_DFF_PN0_                           u_core.u_rst_spi_ok.stage2$_DFF_PN0_
shift  typ_1p20V_25C    setup     spi_sck            18.9971     spi_cs_n                                                       spi_miso
shift  typ_1p20V_25C    setup     path delay         23.5156     u_core.u_req_fifo.storage[5][4]$_DFFE_PP_                      u_core.u_req_fifo.rd_word_next[4]$_DFF_P_
shift  typ_1p20V_25C    setup     core_clk           28.8540     u_core.u_data_banks.g_capture[2].word[23]$_DFF_P_              bus_ad[8]
shift  typ_1p20V_25C    setup     bus_clk            29.3353     u_core.u_snarf_buf.g_entry[1].g_beat[1].beat_data[28]$_DFF_P_  bus_ad[12]
shift  typ_1p20V_25C    recovery  beyond the report  45.2307     rst_core_n                                                     u_core.u_mbist.g_tag[2].u_cmp.bist_addr[5]$_DFF_PN0_/RESET_B
shift  typ_1p20V_25C    hold      core_clk           0.1803      u_core.u_mbist.g_tag[1].u_cmp.expect2$_DFF_PN0_                u_core.u_mbist.g_tag[1].u_cmp.expect3$_DFF_PN0_
shift  typ_1p20V_25C    hold      bus_clk            0.1855      u_core.u_bus_if.stage_self_rty[1]$_DFF_PN0_                    u_core.u_bus_if.stage_self_rty[2]$_DFF_PN0_
shift  typ_1p20V_25C    hold      spi_sck            0.2746      u_core.u_spi.shift[10]$_DFF_PN0_                               u_core.u_spi.shift[9]$_DFF_PN0_
shift  fast_1p32V_m40C  setup     spi_sck            20.2654     spi_cs_n                                                       spi_miso
shift  fast_1p32V_m40C  setup     path delay         24.0988     u_core.u_req_fifo.storage[5][4]$_DFFE_PP_                      u_core.u_req_fifo.rd_word_next[4]$_DFF_P_
shift  fast_1p32V_m40C  setup     core_clk           30.8840     u_core.u_data_banks.g_capture[2].word[23]$_DFF_P_              bus_ad[8]
shift  fast_1p32V_m40C  setup     bus_clk            31.2074     u_core.u_snarf_buf.g_entry[1].g_beat[1].beat_data[28]$_DFF_P_  bus_ad[12]
shift  fast_1p32V_m40C  recovery  beyond the report  46.9442     rst_core_n                                                     u_core.u_mbist.g_tag[2].u_cmp.bist_addr[5]$_DFF_PN0_/RESET_B
shift  fast_1p32V_m40C  hold      bus_clk            0.0444      u_core.u_bus_if.pad_ad_oe[22]$_DFF_PN0_                        bus_ad[22]
shift  fast_1p32V_m40C  hold      core_clk           0.1022      u_core.u_mbist.g_tag[1].u_cmp.expect2$_DFF_PN0_                u_core.u_mbist.g_tag[1].u_cmp.expect3$_DFF_PN0_
shift  fast_1p32V_m40C  hold      spi_sck            0.1575      u_core.u_spi.shift[10]$_DFF_PN0_                               u_core.u_spi.shift[9]$_DFF_PN0_
bist   slow_1p08V_125C  setup     core_clk           0.0822      u_core.u_req_fifo.rd_popped$_DFF_P_                            u_core.u_req_fifo.rd_bin[2]$_SDFFE_PP0P_
bist   slow_1p08V_125C  setup     bus_clk            1.5040      u_core.u_bus_if.pad_rdy_n_out$_DFF_PN1_                        bus_rdy_n
bist   slow_1p08V_125C  setup     path delay         1.6725      u_core.u_req_fifo.storage[5][4]$_DFFE_PP_                      u_core.u_req_fifo.rd_word_next[4]$_DFF_P_
bist   slow_1p08V_125C  setup     spi_sck            5.5338      spi_cs_n                                                       spi_miso
bist   slow_1p08V_125C  recovery  asynchronous       2.4819      u_core.u_rst_core.stage2$_DFF_PN0_                             u_core.u_mbist.g_data[6].u_cmp.bist_addr[3]$_DFF_PN0_
bist   slow_1p08V_125C  hold      core_clk           0.1478      u_core.u_data_banks.fill_data[3]$_DFF_P_                       u_core.u_data_banks.g_macro[6].u_sram.u_macro
bist   slow_1p08V_125C  hold      bus_clk            0.3472      bus_par[0]                                                     u_core.u_bus_if.in_par[0]$_DFF_P_
bist   slow_1p08V_125C  hold      spi_sck            0.4532      u_core.u_rst_spi_ok.stage1$_DFF_PN0_                           u_core.u_rst_spi_ok.stage2$_DFF_PN0_
bist   slow_1p08V_125C  removal   asynchronous       1.2157      spi_cs_n                                                       u_core.u_spi.position[1]$_DFF_PN0_
bist   typ_1p20V_25C    setup     path delay         2.6821      u_core.u_req_fifo.storage[5][4]$_DFFE_PP_                      u_core.u_req_fifo.rd_word_next[4]$_DFF_P_
bist   typ_1p20V_25C    setup     core_clk           3.2709      u_core.u_req_fifo.rd_popped$_DFF_P_                            u_core.u_req_fifo.rd_bin[2]$_SDFFE_PP0P_
bist   typ_1p20V_25C    setup     bus_clk            5.2113      u_core.u_bus_if.pad_rdy_n_out$_DFF_PN1_                        bus_rdy_n
bist   typ_1p20V_25C    setup     spi_sck            7.9971      spi_cs_n                                                       spi_miso
bist   typ_1p20V_25C    recovery  asynchronous       4.6148      u_core.u_rst_core.stage2$_DFF_PN0_                             u_core.u_mbist.g_data[6].u_cmp.bist_addr[3]$_DFF_PN0_
bist   typ_1p20V_25C    hold      core_clk           0.1198      u_core.u_data_banks.fill_data[40]$_DFF_P_                      u_core.u_data_banks.g_macro[6].u_sram.u_macro
bist   typ_1p20V_25C    hold      bus_clk            0.1855      u_core.u_bus_if.stage_self_rty[1]$_DFF_PN0_                    u_core.u_bus_if.stage_self_rty[2]$_DFF_PN0_
bist   typ_1p20V_25C    hold      spi_sck            0.2746      u_core.u_spi.shift[10]$_DFF_PN0_                               u_core.u_spi.shift[9]$_DFF_PN0_
bist   typ_1p20V_25C    removal   asynchronous       0.6787      spi_cs_n                                                       u_core.u_spi.position[1]$_DFF_PN0_
bist   fast_1p32V_m40C  setup     path delay         3.2654      u_core.u_req_fifo.storage[5][4]$_DFFE_PP_                      u_core.u_req_fifo.rd_word_next[4]$_DFF_P_
bist   fast_1p32V_m40C  setup     core_clk           4.8867      u_core.u_rst_bus_c.stage2$_DFF_PN0_                            u_core.u_csr.offer_count[12]$_DFFE_PN0P_
bist   fast_1p32V_m40C  setup     bus_clk            7.1303      u_core.u_bus_if.pad_rdy_n_out$_DFF_PN1_                        bus_rdy_n
bist   fast_1p32V_m40C  setup     spi_sck            9.2654      spi_cs_n                                                       spi_miso
bist   fast_1p32V_m40C  recovery  asynchronous       5.8217      u_core.u_rst_core.stage2$_DFF_PN0_                             u_core.u_order.u_ib_free_sync.stage2[0]$_DFF_PN0_
bist   fast_1p32V_m40C  hold      bus_clk            0.0444      u_core.u_bus_if.pad_ad_oe[22]$_DFF_PN0_                        bus_ad[22]
bist   fast_1p32V_m40C  hold      core_clk           0.0738      u_core.u_data_banks.fill_data[60]$_DFF_P_                      u_core.u_data_banks.g_macro[2].u_sram.u_macro
bist   fast_1p32V_m40C  hold      spi_sck            0.1575      u_core.u_spi.shift[10]$_DFF_PN0_                               u_core.u_spi.shift[9]$_DFF_PN0_
bist   fast_1p32V_m40C  removal   asynchronous       0.3979      spi_cs_n                                                       u_core.u_spi.position[1]$_DFF_PN0_
=====  ===============  ========  =================  ==========  =============================================================  ============================================================
