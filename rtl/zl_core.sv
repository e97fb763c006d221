// ----------------------------------------------------------------------------
// zl_core.sv
// Zlin-L2VC logic, all units and SRAM wrappers
// ----------------------------------------------------------------------------

module zl_core #(
  parameter int SNARF_DEPTH = 7
) (
  input  logic        core_clk,
  input  logic        bus_clk,
  input  logic        spi_sck,
  input  logic        rst_core_n,
  input  logic        rst_bus_n,
  input  logic        rst_spi_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Bus pads
  input  logic        bus_ts_n,
  input  logic [2:0]  bus_tt,
  input  logic [31:0] bus_ad_in,
  output logic [31:0] bus_ad_out,
  output logic [31:0] bus_ad_oe,
  input  logic [3:0]  bus_par_in,
  output logic [3:0]  bus_par_out,
  output logic [3:0]  bus_par_oe,
  input  logic        bus_rdy_n_in,
  output logic        bus_rdy_n_out,
  output logic        bus_rdy_n_oe,
  output logic        bus_shd_n_oe,
  input  logic        bus_dty_n_in,
  output logic        bus_dty_n_oe,
  input  logic        bus_rty_n_in,
  output logic        bus_rty_n_oe,
  output logic        bus_req_n,
  input  logic        bus_gnt_n,

  // SPI pads
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,

  output logic        irq
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic bus_rst_c_n;
  logic bus_rst_n;
  logic core_rst_b_n;
  logic spi_ok_pin_n;
  logic spi_core_ok;
  logic spi_req_rst_n;

  zl_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  zl_reset_sync u_rst_bus_c (
    .clk       (core_clk),
    .rst_pin_n (rst_bus_n),
    .test_mode (test_mode),
    .rst_n     (bus_rst_c_n)
  );

  zl_reset_sync u_rst_bus (
    .clk       (bus_clk),
    .rst_pin_n (rst_bus_n),
    .test_mode (test_mode),
    .rst_n     (bus_rst_n)
  );

  zl_reset_sync u_rst_core_b (
    .clk       (bus_clk),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_b_n)
  );

  // The partner status asserts asynchronously, so each domain registers it
  // once and every user takes that one register. Two users of the raw status
  // could take its fall on either side of one edge.
  logic bus_up;
  logic core_up;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_up <= 1'b0;
    end else begin
      bus_up <= bus_rst_c_n;
    end
  end

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_rst_b_n;
    end
  end

  // SPI frames are refused until spi_sck has seen both domains out of reset
  assign spi_ok_pin_n = rst_core_n && rst_spi_n;

  zl_reset_sync u_rst_spi_ok (
    .clk       (spi_sck),
    .rst_pin_n (spi_ok_pin_n),
    .test_mode (test_mode),
    .rst_n     (spi_core_ok)
  );

  zl_reset_sync u_rst_core_s (
    .clk       (spi_sck),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (spi_req_rst_n)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // The chain ends are stitched to these buffer inputs after placement.
  // Until then the inputs are tied low, which keeps the pad mux in synthesis.
  sg13g2_buf_1 u_scan_out_0 (
    .A (1'b0),
    .X (scan_out[0])
  );

  sg13g2_buf_1 u_scan_out_1 (
    .A (1'b0),
    .X (scan_out[1])
  );

  sg13g2_buf_1 u_scan_out_2 (
    .A (1'b0),
    .X (scan_out[2])
  );

  sg13g2_buf_1 u_scan_out_3 (
    .A (1'b0),
    .X (scan_out[3])
  );

  sg13g2_buf_1 u_scan_out_4 (
    .A (1'b0),
    .X (scan_out[4])
  );

  sg13g2_buf_1 u_scan_out_5 (
    .A (1'b0),
    .X (scan_out[5])
  );

  sg13g2_buf_1 u_scan_out_6 (
    .A (1'b0),
    .X (scan_out[6])
  );

  sg13g2_buf_1 u_scan_out_7 (
    .A (1'b0),
    .X (scan_out[7])
  );

  // ==========================================================================
  // Bus domain
  // ==========================================================================

  logic                   core_ready;
  logic                   bus_quiet;
  logic [SNARF_DEPTH-1:0] cap_free_tgl;
  logic [1:0]             ib_free_tgl;
  logic                   par_addr_tgl;
  logic                   par_data_tgl;
  logic                   req_wr_en;
  logic [44:0]            req_wr_data;
  logic                   req_wr_full;
  logic                   res_rd_en;
  logic [6:0]             res_rd_data;
  logic                   res_rd_empty;
  logic                   cap_wr_en;
  logic [2:0]             cap_wr_entry;
  logic [2:0]             cap_wr_beat;
  logic [35:0]            cap_wr_data;
  logic                   ib_rd_entry;
  logic [2:0]             ib_rd_beat;
  logic [31:0]            ib_rd_data;

  zl_bus_if #(
    .SNARF_DEPTH (SNARF_DEPTH)
  ) u_bus_if (
    .bus_clk       (bus_clk),
    .bus_rst_n     (bus_rst_n),
    .core_up       (core_up),
    .pad_ts_n_in   (bus_ts_n),
    .pad_tt_in     (bus_tt),
    .pad_ad_in     (bus_ad_in),
    .pad_ad_out    (bus_ad_out),
    .pad_ad_oe     (bus_ad_oe),
    .pad_par_in    (bus_par_in),
    .pad_par_out   (bus_par_out),
    .pad_par_oe    (bus_par_oe),
    .pad_rdy_n_in  (bus_rdy_n_in),
    .pad_rdy_n_out (bus_rdy_n_out),
    .pad_rdy_n_oe  (bus_rdy_n_oe),
    .pad_shd_n_oe  (bus_shd_n_oe),
    .pad_dty_n_in  (bus_dty_n_in),
    .pad_dty_n_oe  (bus_dty_n_oe),
    .pad_rty_n_in  (bus_rty_n_in),
    .pad_rty_n_oe  (bus_rty_n_oe),
    .pad_req_n_out (bus_req_n),
    .pad_gnt_n_in  (bus_gnt_n),
    .core_ready    (core_ready),
    .bus_quiet     (bus_quiet),
    .cap_free_tgl  (cap_free_tgl),
    .ib_free_tgl   (ib_free_tgl),
    .par_addr_tgl  (par_addr_tgl),
    .par_data_tgl  (par_data_tgl),
    .req_wr_en     (req_wr_en),
    .req_wr_data   (req_wr_data),
    .req_wr_full   (req_wr_full),
    .res_rd_en     (res_rd_en),
    .res_rd_data   (res_rd_data),
    .res_rd_empty  (res_rd_empty),
    .cap_wr_en     (cap_wr_en),
    .cap_wr_entry  (cap_wr_entry),
    .cap_wr_beat   (cap_wr_beat),
    .cap_wr_data   (cap_wr_data),
    .ib_rd_entry   (ib_rd_entry),
    .ib_rd_beat    (ib_rd_beat),
    .ib_rd_data    (ib_rd_data)
  );

  // ==========================================================================
  // Crossings and buffers
  // ==========================================================================

  logic         req_rd_en;
  logic [44:0]  req_rd_data;
  logic         req_rd_empty;
  logic         res_wr_en;
  logic [6:0]   res_wr_data;
  logic         res_wr_full;
  logic [2:0]   cap_rd_entry;
  logic         cap_rd_half;
  logic [143:0] cap_rd_data;
  logic         ib_wr_en;
  logic         ib_wr_entry;
  logic         ib_wr_half;
  logic [127:0] ib_wr_data;

  zl_async_fifo #(
    .WIDTH (45),
    .DEPTH (8)
  ) u_req_fifo (
    .wr_clk    (bus_clk),
    .wr_rst_n  (bus_rst_n),
    .wr_peer_n (core_up),
    .wr_en     (req_wr_en),
    .wr_data   (req_wr_data),
    .wr_full   (req_wr_full),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_peer_n (bus_up),
    .rd_en     (req_rd_en),
    .rd_data   (req_rd_data),
    .rd_empty  (req_rd_empty)
  );

  zl_async_fifo #(
    .WIDTH (7),
    .DEPTH (8)
  ) u_res_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_peer_n (bus_up),
    .wr_en     (res_wr_en),
    .wr_data   (res_wr_data),
    .wr_full   (res_wr_full),
    .rd_clk    (bus_clk),
    .rd_rst_n  (bus_rst_n),
    .rd_peer_n (core_up),
    .rd_en     (res_rd_en),
    .rd_data   (res_rd_data),
    .rd_empty  (res_rd_empty)
  );

  zl_snarf_buf #(
    .SNARF_DEPTH (SNARF_DEPTH)
  ) u_snarf_buf (
    .wr_clk   (bus_clk),
    .scan_en  (scan_en),
    .wr_en    (cap_wr_en),
    .wr_entry (cap_wr_entry),
    .wr_beat  (cap_wr_beat),
    .wr_data  (cap_wr_data),
    .rd_entry (cap_rd_entry),
    .rd_half  (cap_rd_half),
    .rd_data  (cap_rd_data)
  );

  zl_int_buf u_int_buf (
    .wr_clk   (core_clk),
    .scan_en  (scan_en),
    .wr_en    (ib_wr_en),
    .wr_entry (ib_wr_entry),
    .wr_half  (ib_wr_half),
    .wr_data  (ib_wr_data),
    .rd_entry (ib_rd_entry),
    .rd_beat  (ib_rd_beat),
    .rd_data  (ib_rd_data)
  );

  // ==========================================================================
  // Core pipeline
  // ==========================================================================

  // Order unit and tag pipeline
  logic                      op_valid;
  logic                      op_ready;
  logic [2:0]                op_kind;
  logic [26:0]               op_addr;
  logic                      op_guard;
  logic [3:0]                op_slot;
  logic [2:0]                op_entry;
  logic [SNARF_DEPTH*27-1:0] cap_addr;
  logic [SNARF_DEPTH-1:0]    cap_live;
  logic                      s2_valid;
  logic [2:0]                s2_kind;
  logic [26:0]               s2_addr;
  logic [2:0]                s2_entry;
  logic                      look_valid;
  logic [2:0]                look_kind;
  logic [26:0]               look_addr;
  logic [3:0]                look_slot;
  logic [2:0]                look_entry;
  logic                      look_hit;
  logic [1:0]                look_way;
  logic                      look_guarded;
  logic [SNARF_DEPTH-1:0]    look_match;

  // Data banks
  logic                      rd_valid;
  logic [7:0]                rd_set;
  logic [1:0]                rd_way;
  logic                      rd_ib;
  logic                      rd_done;
  logic                      rd_done_ib;
  logic                      fill_valid;
  logic                      fill_ready;
  logic [7:0]                fill_set;
  logic [1:0]                fill_way;
  logic [2:0]                fill_entry;
  logic                      fill_done;
  logic [2:0]                fill_done_entry;

  // Control
  logic                      flush;
  logic                      order_idle;
  logic                      tag_idle;
  logic                      bank_idle;
  logic                      sweep_valid;
  logic [7:0]                sweep_set;
  logic                      sweep_ready;
  logic                      bist_sel;
  logic                      bist_go;
  logic                      bist_done;
  logic [11:0]               bist_pass;

  // Register file events
  logic                      tag_par_err;
  logic                      line_installed;
  logic                      int_offered;

  // BIST ports
  logic [3:0]                tag_bist_men;
  logic [3:0]                tag_bist_wen;
  logic [3:0]                tag_bist_ren;
  logic [3:0][7:0]           tag_bist_addr;
  logic [3:0][31:0]          tag_bist_din;
  logic [3:0][31:0]          tag_dout;
  logic [7:0]                data_bist_men;
  logic [7:0]                data_bist_wen;
  logic [7:0]                data_bist_ren;
  logic [7:0][8:0]           data_bist_addr;
  logic [7:0][63:0]          data_bist_din;
  logic [7:0][63:0]          data_dout;

  zl_order #(
    .DEPTH (SNARF_DEPTH)
  ) u_order (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .idle            (order_idle),
    .req_rd_data     (req_rd_data),
    .req_rd_empty    (req_rd_empty),
    .req_rd_en       (req_rd_en),
    .res_wr_en       (res_wr_en),
    .res_wr_data     (res_wr_data),
    .res_wr_full     (res_wr_full),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_kind         (op_kind),
    .op_addr         (op_addr),
    .op_guard        (op_guard),
    .op_slot         (op_slot),
    .op_entry        (op_entry),
    .cap_addr        (cap_addr),
    .cap_live        (cap_live),
    .s2_valid        (s2_valid),
    .s2_kind         (s2_kind),
    .s2_addr         (s2_addr),
    .s2_entry        (s2_entry),
    .look_valid      (look_valid),
    .look_kind       (look_kind),
    .look_addr       (look_addr),
    .look_slot       (look_slot),
    .look_entry      (look_entry),
    .look_hit        (look_hit),
    .look_way        (look_way),
    .look_guarded    (look_guarded),
    .look_match      (look_match),
    .tag_idle        (tag_idle),
    .rd_valid        (rd_valid),
    .rd_set          (rd_set),
    .rd_way          (rd_way),
    .rd_ib           (rd_ib),
    .rd_done         (rd_done),
    .rd_done_ib      (rd_done_ib),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_entry      (fill_entry),
    .fill_done       (fill_done),
    .fill_done_entry (fill_done_entry),
    .cap_free_tgl    (cap_free_tgl),
    .ib_free_tgl     (ib_free_tgl),
    .line_installed  (line_installed),
    .int_offered     (int_offered)
  );

  zl_tag_pipe #(
    .DEPTH (SNARF_DEPTH)
  ) u_tag_pipe (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_kind      (op_kind),
    .op_addr      (op_addr),
    .op_guard     (op_guard),
    .op_slot      (op_slot),
    .op_entry     (op_entry),
    .sweep_valid  (sweep_valid),
    .sweep_set    (sweep_set),
    .sweep_ready  (sweep_ready),
    .cap_addr     (cap_addr),
    .cap_live     (cap_live),
    .s2_valid     (s2_valid),
    .s2_kind      (s2_kind),
    .s2_addr      (s2_addr),
    .s2_entry     (s2_entry),
    .look_valid   (look_valid),
    .look_kind    (look_kind),
    .look_addr    (look_addr),
    .look_slot    (look_slot),
    .look_entry   (look_entry),
    .look_hit     (look_hit),
    .look_way     (look_way),
    .look_guarded (look_guarded),
    .look_match   (look_match),
    .parity_error (tag_par_err),
    .idle         (tag_idle),
    .bist_sel     (bist_sel),
    .bist_men     (tag_bist_men),
    .bist_wen     (tag_bist_wen),
    .bist_ren     (tag_bist_ren),
    .bist_addr    (tag_bist_addr),
    .bist_din     (tag_bist_din),
    .tag_dout     (tag_dout)
  );

  zl_data_banks u_data_banks (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rd_valid        (rd_valid),
    .rd_set          (rd_set),
    .rd_way          (rd_way),
    .rd_ib           (rd_ib),
    .rd_done         (rd_done),
    .rd_done_ib      (rd_done_ib),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_entry      (fill_entry),
    .fill_done       (fill_done),
    .fill_done_entry (fill_done_entry),
    .cap_rd_entry    (cap_rd_entry),
    .cap_rd_half     (cap_rd_half),
    .cap_rd_data     (cap_rd_data),
    .ib_wr_en        (ib_wr_en),
    .ib_wr_entry     (ib_wr_entry),
    .ib_wr_half      (ib_wr_half),
    .ib_wr_data      (ib_wr_data),
    .idle            (bank_idle),
    .bist_sel        (bist_sel),
    .bist_men        (data_bist_men),
    .bist_wen        (data_bist_wen),
    .bist_ren        (data_bist_ren),
    .bist_addr       (data_bist_addr),
    .bist_din        (data_bist_din),
    .data_dout       (data_dout)
  );

  // ==========================================================================
  // Ready, BIST and registers
  // ==========================================================================

  logic             bist_start;
  logic             status_ready;
  logic             status_bist_busy;
  logic             status_bus_up;
  logic             bist_end;
  logic             req_tgl;
  logic             ack_tgl;
  logic             req_write;
  logic [6:0]       req_addr;
  logic [31:0]      req_wdata;
  logic [31:0]      rd_data;

  zl_core_ctrl u_core_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .bus_up           (bus_up),
    .core_ready       (core_ready),
    .bus_quiet        (bus_quiet),
    .bist_start       (bist_start),
    .status_ready     (status_ready),
    .status_bist_busy (status_bist_busy),
    .status_bus_up    (status_bus_up),
    .bist_end         (bist_end),
    .bist_go          (bist_go),
    .bist_done        (bist_done),
    .bist_sel         (bist_sel),
    .flush            (flush),
    .order_idle       (order_idle),
    .tag_idle         (tag_idle),
    .bank_idle        (bank_idle),
    .sweep_valid      (sweep_valid),
    .sweep_set        (sweep_set),
    .sweep_ready      (sweep_ready)
  );

  zl_mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .go             (bist_go),
    .done           (bist_done),
    .pass           (bist_pass),
    .tag_bist_men   (tag_bist_men),
    .tag_bist_wen   (tag_bist_wen),
    .tag_bist_ren   (tag_bist_ren),
    .tag_bist_addr  (tag_bist_addr),
    .tag_bist_din   (tag_bist_din),
    .tag_dout       (tag_dout),
    .data_bist_men  (data_bist_men),
    .data_bist_wen  (data_bist_wen),
    .data_bist_ren  (data_bist_ren),
    .data_bist_addr (data_bist_addr),
    .data_bist_din  (data_bist_din),
    .data_dout      (data_dout)
  );

  zl_spi u_spi (
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_en (spi_miso_en),
    .rst_spi_n   (rst_spi_n),
    .test_mode   (test_mode),
    .spi_core_ok (spi_core_ok),
    .req_rst_n   (spi_req_rst_n),
    .req_tgl     (req_tgl),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_tgl     (ack_tgl),
    .rd_data     (rd_data)
  );

  zl_csr u_csr (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bus_rst_n      (status_bus_up),
    .req_tgl        (req_tgl),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_tgl        (ack_tgl),
    .rd_data        (rd_data),
    .core_ready     (status_ready),
    .bist_busy      (status_bist_busy),
    .bist_end       (bist_end),
    .bist_pass      (bist_pass),
    .bist_start     (bist_start),
    .par_addr_tgl   (par_addr_tgl),
    .par_data_tgl   (par_data_tgl),
    .tag_par_err    (tag_par_err),
    .line_installed (line_installed),
    .int_offered    (int_offered),
    .irq            (irq)
  );

endmodule
