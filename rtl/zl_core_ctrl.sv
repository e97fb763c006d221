// ----------------------------------------------------------------------------
// zl_core_ctrl.sv
// Ready handshake, tag sweep and BIST entry and exit
// ----------------------------------------------------------------------------

module zl_core_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bus_up,

  // Bus domain handshake
  output logic       core_ready,
  input  logic       bus_quiet,

  // Register file
  input  logic       bist_start,
  output logic       status_ready,
  output logic       status_bist_busy,
  output logic       status_bus_up,
  output logic       bist_end,

  // Memory BIST
  output logic       bist_go,
  input  logic       bist_done,
  output logic       bist_sel,

  // Pipeline
  output logic       flush,
  input  logic       order_idle,
  input  logic       tag_idle,
  input  logic       bank_idle,
  output logic       sweep_valid,
  output logic [7:0] sweep_set,
  input  logic       sweep_ready
);

  localparam logic [3:0] STATE_OFF        = 4'd0;
  localparam logic [3:0] STATE_SWEEP      = 4'd1;
  localparam logic [3:0] STATE_SETTLE     = 4'd2;
  localparam logic [3:0] STATE_READY      = 4'd3;
  localparam logic [3:0] STATE_DRAIN      = 4'd4;
  localparam logic [3:0] STATE_FLUSH      = 4'd5;
  localparam logic [3:0] STATE_ENTER      = 4'd6;
  localparam logic [3:0] STATE_ENTER_IDLE = 4'd7;
  localparam logic [3:0] STATE_RUN        = 4'd8;
  localparam logic [3:0] STATE_EXIT       = 4'd9;
  localparam logic [3:0] STATE_EXIT_IDLE  = 4'd10;

  logic       quiet;
  logic [3:0] state;
  logic [3:0] state_next;
  logic       bist_pending;
  logic       after_bist;
  logic       bus_took_ready;
  logic       pipe_idle;
  logic       sweep_last;
  logic       ready_next;

  zl_sync #(
    .WIDTH (1)
  ) u_quiet_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_quiet),
    .q     (quiet)
  );

  assign pipe_idle = order_idle & tag_idle & bank_idle;
  assign sweep_last = sweep_ready & (sweep_set == 8'd255);

  // ==========================================================================
  // State machine
  // ==========================================================================

  // Nothing is installed while ready is low, so a sweep that runs while the
  // bus domain is in reset still leaves the cache empty when ready rises.
  always_comb begin
    state_next = state;
    case (state)
      STATE_OFF: begin
        if (bist_pending) begin
          state_next = STATE_DRAIN;
        end else begin
          state_next = STATE_SWEEP;
        end
      end
      STATE_SWEEP: begin
        if (bist_pending) begin
          state_next = STATE_DRAIN;
        end else if (sweep_last) begin
          state_next = STATE_SETTLE;
        end
      end
      STATE_SETTLE: begin
        if (bist_pending) begin
          state_next = STATE_DRAIN;
        end else if (bus_up && quiet && pipe_idle) begin
          state_next = STATE_READY;
        end
      end
      STATE_READY: begin
        if (!bus_up) begin
          state_next = STATE_OFF;
        end else if (bist_pending && bus_took_ready) begin
          state_next = STATE_DRAIN;
        end
      end
      // The bus side shows busy while it is held in reset, and has then
      // forgotten every phase and intervention.
      STATE_DRAIN: begin
        if (quiet || !bus_up) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_FLUSH: begin
        if (pipe_idle) begin
          state_next = STATE_ENTER;
        end
      end
      STATE_ENTER: begin
        state_next = STATE_ENTER_IDLE;
      end
      STATE_ENTER_IDLE: begin
        state_next = STATE_RUN;
      end
      STATE_RUN: begin
        if (bist_done && !bist_go) begin
          state_next = STATE_EXIT;
        end
      end
      STATE_EXIT: begin
        state_next = STATE_EXIT_IDLE;
      end
      STATE_EXIT_IDLE: begin
        state_next = STATE_SWEEP;
      end
      default: begin
        state_next = STATE_OFF;
      end
    endcase
  end

  assign ready_next = (state_next == STATE_READY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_OFF;
      core_ready <= 1'b0;
      bist_sel <= 1'b0;
      bist_go <= 1'b0;
      bist_end <= 1'b0;
      bist_pending <= 1'b0;
      after_bist <= 1'b0;
      bus_took_ready <= 1'b0;
      sweep_set <= 8'd0;
    end else begin
      state <= state_next;
      core_ready <= ready_next;

      // Port select changes between two idle cycles
      if (state == STATE_ENTER) begin
        bist_sel <= 1'b1;
      end else if (state == STATE_EXIT) begin
        bist_sel <= 1'b0;
      end
      bist_go <= (state == STATE_ENTER_IDLE);

      // BIST request and completion
      if (bist_start && !status_bist_busy) begin
        bist_pending <= 1'b1;
      end else if (state_next == STATE_DRAIN) begin
        bist_pending <= 1'b0;
      end
      if (state == STATE_EXIT) begin
        after_bist <= 1'b1;
      end else if (state == STATE_SWEEP && sweep_last) begin
        after_bist <= 1'b0;
      end
      bist_end <= after_bist & (state == STATE_SWEEP) & sweep_last;

      // Quiet seen low once ready is up, so a later high is a real drain
      if (state != STATE_READY) begin
        bus_took_ready <= 1'b0;
      end else if (!quiet) begin
        bus_took_ready <= 1'b1;
      end

      // Sweep step counter
      if (state != STATE_SWEEP) begin
        sweep_set <= 8'd0;
      end else if (sweep_ready) begin
        sweep_set <= sweep_set + 8'd1;
      end
    end
  end

  assign sweep_valid = (state == STATE_SWEEP);
  // Held through a bus reset so that the toggles from the bus side are
  // taken again once they have been cleared
  assign flush = (state == STATE_OFF) | (state == STATE_FLUSH) | ~bus_up;

  assign status_ready = core_ready;
  assign status_bus_up = bus_up;
  assign status_bist_busy = bist_pending | after_bist | (state >= STATE_DRAIN);

endmodule
