// ----------------------------------------------------------------------------
// zl_bus_if.sv
// Bus interface, snoop slots, capture and intervention tenure
// ----------------------------------------------------------------------------

module zl_bus_if #(
  parameter int SNARF_DEPTH = 6
) (
  input  logic                   bus_clk,
  input  logic                   bus_rst_n,
  input  logic                   core_up,

  // Pads
  input  logic                   pad_ts_n_in,
  input  logic [2:0]             pad_tt_in,
  input  logic [31:0]            pad_ad_in,
  output logic [31:0]            pad_ad_out,
  output logic [31:0]            pad_ad_oe,
  input  logic [3:0]             pad_par_in,
  output logic [3:0]             pad_par_out,
  output logic [3:0]             pad_par_oe,
  input  logic                   pad_rdy_n_in,
  output logic                   pad_rdy_n_out,
  output logic                   pad_rdy_n_oe,
  output logic                   pad_shd_n_oe,
  input  logic                   pad_dty_n_in,
  output logic                   pad_dty_n_oe,
  input  logic                   pad_rty_n_in,
  output logic                   pad_rty_n_oe,
  output logic                   pad_req_n_out,
  input  logic                   pad_gnt_n_in,

  // Core status and events
  input  logic                   core_ready,
  output logic                   bus_quiet,
  input  logic [SNARF_DEPTH-1:0] cap_free_tgl,
  output logic [1:0]             ib_free_tgl,
  output logic                   par_addr_tgl,
  output logic                   par_data_tgl,

  // Snoop request FIFO, write side
  output logic                   req_wr_en,
  output logic [44:0]            req_wr_data,
  input  logic                   req_wr_full,

  // Snoop result FIFO, read side
  output logic                   res_rd_en,
  input  logic [6:0]             res_rd_data,
  input  logic                   res_rd_empty,

  // Line capture buffer
  output logic                   cap_wr_en,
  output logic [2:0]             cap_wr_entry,
  output logic [2:0]             cap_wr_beat,
  output logic [35:0]            cap_wr_data,

  // Intervention buffer
  output logic                   ib_rd_entry,
  output logic [2:0]             ib_rd_beat,
  input  logic [31:0]            ib_rd_data
);

  localparam logic [2:0] KIND_CASTOUT   = 3'd4;
  localparam logic [2:0] KIND_WRITEBACK = 3'd5;

  // ==========================================================================
  // Input flops
  // ==========================================================================

  logic        in_ts_n;
  logic [2:0]  in_tt;
  logic [31:0] in_ad;
  logic [3:0]  in_par;
  logic        in_rdy_n;
  logic        in_dty_n;
  logic        in_rty_n;
  logic        in_gnt_n;

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      in_ts_n  <= 1'b1;
      in_tt    <= '0;
      in_rdy_n <= 1'b1;
      in_dty_n <= 1'b1;
      in_rty_n <= 1'b1;
      in_gnt_n <= 1'b1;
    end else begin
      in_ts_n  <= pad_ts_n_in;
      in_tt    <= pad_tt_in;
      in_rdy_n <= pad_rdy_n_in;
      in_dty_n <= pad_dty_n_in;
      in_rty_n <= pad_rty_n_in;
      in_gnt_n <= pad_gnt_n_in;
    end
  end

  always_ff @(posedge bus_clk) begin
    in_ad  <= pad_ad_in;
    in_par <= pad_par_in;
  end

  // Odd parity per byte lane
  logic [3:0] lane_parity;
  logic       parity_bad;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_check
    assign lane_parity[lane] = ^{in_ad[8*lane +: 8], in_par[lane]};
  end

  assign parity_bad = ~&lane_parity;

  // ==========================================================================
  // Core status
  // ==========================================================================

  logic                   ready_seen;
  logic                   accept_en;
  logic [SNARF_DEPTH-1:0] cap_free_seen;

  zl_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (bus_clk),
    .rst_n (bus_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  zl_sync #(.WIDTH(SNARF_DEPTH)) u_cap_free_sync (
    .clk   (bus_clk),
    .rst_n (bus_rst_n),
    .d     (cap_free_tgl),
    .q     (cap_free_seen)
  );

  assign accept_en = ready_seen & core_up;

  // ==========================================================================
  // Capture entries
  // ==========================================================================

  logic [SNARF_DEPTH-1:0] cap_busy;
  logic [SNARF_DEPTH-1:0] cap_free_ref;
  logic [SNARF_DEPTH-1:0] cap_free_event;
  logic [SNARF_DEPTH-1:0] cap_alloc_onehot;
  logic [2:0]             cap_alloc_entry;
  logic                   cap_alloc_found;

  assign cap_free_event = cap_free_seen ^ cap_free_ref;

  // Lowest free entry
  always_comb begin
    cap_alloc_found = 1'b0;
    cap_alloc_entry = '0;
    for (int entry = SNARF_DEPTH - 1; entry >= 0; entry--) begin
      if (!cap_busy[entry]) begin
        cap_alloc_found = 1'b1;
        cap_alloc_entry = 3'(entry);
      end
    end
  end

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic [15:0] slot_wait;
  logic [15:0] slot_open;
  logic [15:0] slot_result;
  logic [15:0] slot_responded;
  logic [15:0] slot_shd;
  logic [15:0] slot_dty;
  logic [15:0] slot_ib;
  logic [15:0] slot_out_ready;
  logic [15:0] slot_out_rty;
  logic [15:0] slot_out_dty;
  logic [3:0]  slot_next;
  logic [3:0]  out_pointer;

  logic phase;
  logic phase_forwarded_kind;
  logic phase_line_write;
  logic phase_room;
  logic phase_forward;
  logic phase_self_rty;
  logic phase_respond;
  logic phase_capture;

  assign phase                = ~in_ts_n & accept_en;
  assign phase_forwarded_kind = ~(in_tt[2] & in_tt[1]);
  assign phase_line_write     = (in_tt == KIND_CASTOUT) | (in_tt == KIND_WRITEBACK);

  // A request may not pass an outcome that is still waiting for room
  assign phase_room = ~req_wr_full
                    & ~slot_wait[slot_next]
                    & ~slot_open[slot_next]
                    & ~slot_out_ready[out_pointer];

  assign phase_forward  = phase
                        & ~parity_bad
                        & phase_forwarded_kind
                        & phase_room
                        & (~phase_line_write | cap_alloc_found);
  assign phase_self_rty = phase & (parity_bad | (phase_forwarded_kind & ~phase_forward));
  assign phase_respond  = phase_forward | phase_self_rty;
  assign phase_capture  = phase_forward & phase_line_write;

  assign cap_alloc_onehot = phase_capture ? (SNARF_DEPTH)'(1) << cap_alloc_entry : '0;

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      cap_busy     <= '0;
      cap_free_ref <= '0;
    end else begin
      cap_free_ref <= cap_free_seen;
      if (!core_up) begin
        cap_busy <= '0;
      end else begin
        cap_busy <= (cap_busy & ~cap_free_event) | cap_alloc_onehot;
      end
    end
  end

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      par_addr_tgl <= 1'b0;
    end else if (phase && parity_bad) begin
      par_addr_tgl <= ~par_addr_tgl;
    end
  end

  // ==========================================================================
  // Phase pipeline, stage k holds the phase sampled k edges earlier
  // ==========================================================================

  logic [8:1]  stage_valid;
  logic [8:1]  stage_slotted;
  logic [10:1] stage_forward;
  logic [8:1]  stage_self_rty;
  logic [8:1]  stage_capture;
  logic [3:0]  stage_slot [1:10];
  logic [10:9] stage_offer;
  logic [10:9] stage_ib;

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      stage_valid    <= '0;
      stage_slotted  <= '0;
      stage_forward  <= '0;
      stage_self_rty <= '0;
      stage_capture  <= '0;
      for (int stage = 1; stage <= 10; stage++) begin
        stage_slot[stage] <= '0;
      end
    end else begin
      stage_valid    <= {stage_valid[7:1], phase_respond};
      stage_slotted  <= {stage_slotted[7:1], phase_forward};
      stage_forward  <= {stage_forward[9:1], phase_forward} & {10{core_up}};
      stage_self_rty <= {stage_self_rty[7:1], phase_self_rty};
      stage_capture  <= {stage_capture[7:1], phase_capture};
      stage_slot[1]  <= slot_next;
      for (int stage = 2; stage <= 10; stage++) begin
        stage_slot[stage] <= stage_slot[stage-1];
      end
    end
  end

  // ==========================================================================
  // Line capture, beats at A+1 to A+8
  // ==========================================================================

  logic       cap_active;
  logic [2:0] cap_entry;
  logic [2:0] cap_beat;
  logic       cap_bad;
  logic       cap_parity_bad;
  logic       beat_parity_bad;
  logic       beat_bad;
  logic       cap_last;

  assign beat_parity_bad = ~in_rdy_n & parity_bad;
  assign beat_bad        = in_rdy_n | parity_bad;
  assign cap_last        = cap_active & (cap_beat == 3'd7);

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      cap_active     <= 1'b0;
      cap_entry      <= '0;
      cap_beat       <= '0;
      cap_bad        <= 1'b0;
      cap_parity_bad <= 1'b0;
      par_data_tgl   <= 1'b0;
    end else begin
      if (phase_capture) begin
        cap_active     <= 1'b1;
        cap_entry      <= cap_alloc_entry;
        cap_beat       <= '0;
        cap_bad        <= 1'b0;
        cap_parity_bad <= 1'b0;
      end else if (cap_active) begin
        cap_beat       <= cap_beat + 3'd1;
        cap_bad        <= cap_bad | beat_bad;
        cap_parity_bad <= cap_parity_bad | beat_parity_bad;
        if (cap_last) begin
          cap_active <= 1'b0;
        end
      end

      if (cap_last && (cap_parity_bad || beat_parity_bad)) begin
        par_data_tgl <= ~par_data_tgl;
      end
    end
  end

  // Storage samples the input flops directly
  assign cap_wr_en    = cap_active;
  assign cap_wr_entry = cap_entry;
  assign cap_wr_beat  = cap_beat;
  assign cap_wr_data  = {in_par, in_ad};

  // ==========================================================================
  // Results and responses
  // ==========================================================================

  logic       res_pop;
  logic [3:0] res_slot;
  logic       res_shd;
  logic       res_dty;
  logic       res_ib;
  logic       res_late;

  assign res_rd_en = ~res_rd_empty;
  assign res_pop   = ~res_rd_empty;
  assign res_slot  = res_rd_data[6:3];
  assign res_shd   = res_rd_data[2];
  assign res_dty   = res_rd_data[1];
  assign res_ib    = res_rd_data[0];
  assign res_late  = slot_responded[res_slot];

  // Response of the phase at stage 8, loaded into the pad flops at A+9. A
  // result popped in this cycle is used at once, because one that crossed
  // just before A+8 has no other way to make A+9.
  logic [3:0] due_slot;
  logic       due_slotted;
  logic       due_bypass;
  logic       due_have;
  logic       due_shd;
  logic       due_dty;
  logic       due_ib;
  logic       due_capture_bad;
  logic       due_rty;
  logic       due_offer;

  assign due_slot        = stage_slot[8];
  assign due_slotted     = stage_valid[8] & stage_slotted[8];
  assign due_bypass      = res_pop & (res_slot == due_slot);
  assign due_have        = slot_result[due_slot] | due_bypass;
  assign due_shd         = slot_result[due_slot] ? slot_shd[due_slot] : res_shd;
  assign due_dty         = slot_result[due_slot] ? slot_dty[due_slot] : res_dty;
  assign due_ib          = slot_result[due_slot] ? slot_ib[due_slot] : res_ib;
  assign due_capture_bad = stage_capture[8] & (cap_bad | beat_bad);
  assign due_rty         = stage_valid[8] & (stage_self_rty[8] | ~due_have | due_capture_bad);
  assign due_offer       = due_slotted & due_have & due_dty;

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      pad_shd_n_oe <= 1'b0;
      pad_dty_n_oe <= 1'b0;
      pad_rty_n_oe <= 1'b0;
      stage_offer  <= '0;
      stage_ib     <= '0;
    end else begin
      pad_rty_n_oe <= due_rty;
      pad_shd_n_oe <= due_slotted & ~due_rty & due_have & due_shd;
      pad_dty_n_oe <= due_slotted & ~due_rty & due_have & due_dty;
      stage_offer  <= {stage_offer[9], due_offer};
      stage_ib     <= {stage_ib[9], due_ib};
    end
  end

  // ==========================================================================
  // Window outcome at A+10 and request words
  // ==========================================================================

  logic [3:0] window_slot;
  logic       window_from_stage;
  logic       window_from_table;
  logic       out_write;
  logic       out_rty;
  logic       out_dty;
  logic       out_store;

  assign window_slot       = stage_slot[10];
  assign window_from_stage = stage_forward[10] & (window_slot == out_pointer);
  assign window_from_table = slot_out_ready[out_pointer];
  assign out_write         = (window_from_stage | window_from_table) & ~req_wr_full;
  assign out_rty           = window_from_table ? slot_out_rty[out_pointer] : ~in_rty_n;
  assign out_dty           = window_from_table ? slot_out_dty[out_pointer] : ~in_dty_n;
  assign out_store         = stage_forward[10] & ~(out_write & window_from_stage);

  assign req_wr_en   = phase_forward | out_write;
  assign req_wr_data = {phase_forward,
                        in_tt,
                        in_ad[31:5],
                        slot_next,
                        phase_capture ? cap_alloc_entry : 3'd0,
                        out_write,
                        out_pointer,
                        out_rty,
                        out_dty};

  // ==========================================================================
  // Slot table
  // ==========================================================================

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      slot_wait      <= '0;
      slot_open      <= '0;
      slot_result    <= '0;
      slot_responded <= '0;
      slot_shd       <= '0;
      slot_dty       <= '0;
      slot_ib        <= '0;
      slot_out_ready <= '0;
      slot_out_rty   <= '0;
      slot_out_dty   <= '0;
      slot_next      <= '0;
      out_pointer    <= '0;
    end else begin
      if (res_pop) begin
        slot_wait[res_slot] <= 1'b0;
        if (!res_late) begin
          slot_result[res_slot] <= 1'b1;
          slot_shd[res_slot]    <= res_shd;
          slot_dty[res_slot]    <= res_dty;
          slot_ib[res_slot]     <= res_ib;
        end
      end

      if (due_slotted) begin
        slot_responded[due_slot] <= 1'b1;
      end

      if (out_store) begin
        slot_out_ready[window_slot] <= 1'b1;
        slot_out_rty[window_slot]   <= ~in_rty_n;
        slot_out_dty[window_slot]   <= ~in_dty_n;
      end

      if (out_write) begin
        slot_open[out_pointer]      <= 1'b0;
        slot_out_ready[out_pointer] <= 1'b0;
        out_pointer                 <= out_pointer + 4'd1;
      end

      if (phase_forward) begin
        slot_wait[slot_next]      <= 1'b1;
        slot_open[slot_next]      <= 1'b1;
        slot_result[slot_next]    <= 1'b0;
        slot_responded[slot_next] <= 1'b0;
        slot_out_ready[slot_next] <= 1'b0;
        slot_next                 <= slot_next + 4'd1;
      end

      // Results and outcomes of a reset core will never be used
      if (!core_up) begin
        slot_wait      <= '0;
        slot_open      <= '0;
        slot_out_ready <= '0;
        out_pointer    <= slot_next;
      end
    end
  end

  // ==========================================================================
  // Intervention buffer entries
  // ==========================================================================

  logic [1:0] ib_valid;
  logic [1:0] ib_set;
  logic [1:0] ib_free;
  logic       commit;
  logic       drop;
  logic [1:0] queue_count;
  logic       queue_head;
  logic       queue_tail;
  logic       tenure;
  logic [3:0] tenure_count;
  logic       deliver_done;
  logic       req_prev_n;
  logic       grant;

  assign commit       = stage_offer[10] & in_rty_n;
  assign drop         = stage_offer[10] & ~in_rty_n;
  assign deliver_done = tenure & (tenure_count == 4'd8);

  always_comb begin
    ib_set  = '0;
    ib_free = '0;
    if (res_pop && !res_late && res_dty) begin
      ib_set[res_ib] = 1'b1;
    end
    if (res_pop && res_late && res_dty) begin
      ib_free[res_ib] = 1'b1;
    end
    if (drop) begin
      ib_free[stage_ib[10]] = 1'b1;
    end
    if (deliver_done) begin
      ib_free[queue_head] = 1'b1;
    end
  end

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      ib_valid    <= '0;
      ib_free_tgl <= '0;
    end else begin
      ib_valid    <= (ib_valid & ~ib_free) | ib_set;
      ib_free_tgl <= ib_free_tgl ^ ib_free;
    end
  end

  // Committed interventions in bus order
  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (commit && !deliver_done) begin
        queue_count <= queue_count + 2'd1;
      end else if (!commit && deliver_done) begin
        queue_count <= queue_count - 2'd1;
      end

      if (commit) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && deliver_done)) begin
          queue_head <= stage_ib[10];
        end else begin
          queue_tail <= stage_ib[10];
        end
      end

      if (deliver_done && queue_count == 2'd2) begin
        queue_head <= queue_tail;
      end
    end
  end

  // ==========================================================================
  // Intervention data tenure
  // ==========================================================================

  assign grant       = ~in_gnt_n & ~req_prev_n & ~pad_req_n_out;
  assign ib_rd_entry = queue_head;
  assign ib_rd_beat  = tenure_count[2:0];

  logic [31:0] beat_data;
  logic [3:0]  beat_parity;

  assign beat_data = ib_rd_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_parity
    assign beat_parity[lane] = ~^beat_data[8*lane +: 8];
  end

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      req_prev_n    <= 1'b1;
      pad_req_n_out <= 1'b1;
      tenure        <= 1'b0;
      tenure_count  <= '0;
      pad_ad_out    <= '0;
      pad_ad_oe     <= '0;
      pad_par_out   <= '0;
      pad_par_oe    <= '0;
      pad_rdy_n_out <= 1'b1;
      pad_rdy_n_oe  <= 1'b0;
    end else begin
      req_prev_n <= pad_req_n_out;

      if (!tenure && pad_req_n_out && queue_count != 2'd0) begin
        pad_req_n_out <= 1'b0;
      end

      // Grant at G, beats driven from G+1 and sampled at G+2 to G+9
      if (grant) begin
        pad_req_n_out <= 1'b1;
        tenure        <= 1'b1;
        tenure_count  <= 4'd1;
        pad_ad_out    <= beat_data;
        pad_par_out   <= beat_parity;
        pad_ad_oe     <= '1;
        pad_par_oe    <= '1;
        pad_rdy_n_out <= 1'b0;
        pad_rdy_n_oe  <= 1'b1;
      end

      if (tenure) begin
        tenure_count <= tenure_count + 4'd1;
        if (tenure_count <= 4'd7) begin
          pad_ad_out  <= beat_data;
          pad_par_out <= beat_parity;
        end
        if (tenure_count == 4'd8) begin
          pad_rdy_n_out <= 1'b1;
        end
        if (tenure_count == 4'd9) begin
          tenure        <= 1'b0;
          tenure_count  <= '0;
          pad_ad_oe     <= '0;
          pad_par_oe    <= '0;
          pad_rdy_n_oe  <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Quiet status for the core
  // ==========================================================================

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_quiet <= 1'b0;
    end else begin
      bus_quiet <= ~accept_en
                 & ~|stage_valid
                 & ~|slot_wait
                 & ~|slot_open
                 & ~|ib_valid
                 & (queue_count == 2'd0)
                 & ~tenure
                 & pad_req_n_out;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge bus_clk) begin
    if (bus_rst_n) begin
      assert (!(req_wr_en && req_wr_full))
        else $error("snoop request FIFO written while full");
      assert (!res_pop || slot_wait[res_slot])
        else $error("result for slot %0d, which is not pending", res_slot);
      assert (!(res_pop && !res_late && res_dty) || !ib_valid[res_ib])
        else $error("result offers intervention entry %0d, which is in use", res_ib);
      assert (!(commit && queue_count == 2'd2 && !deliver_done))
        else $error("third committed intervention");
    end
  end

endmodule
