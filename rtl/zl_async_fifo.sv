// ----------------------------------------------------------------------------
// zl_async_fifo.sv
// Clock-crossing FIFO with Gray pointers
// ----------------------------------------------------------------------------

module zl_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_peer_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_peer_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR:0] wr_bin;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] rd_bin;
  logic [ADDR:0] rd_gray;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [ADDR:0] wr_bin_next;
  logic [ADDR:0] wr_peer_gray;
  logic [1:0]    wr_reset_age;
  logic          wr_clear;
  logic          wr_push;
  logic          wr_ptr_full;

  zl_sync #(.WIDTH(ADDR + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (wr_peer_gray)
  );

  // Own reset age, counted without reset so that it runs during reset
  always_ff @(posedge wr_clk) begin
    wr_reset_age <= {wr_reset_age[0], ~wr_rst_n};
  end

  // The peer status must come from a register of this side's clock, so
  // that the clear, the full flag and every flop behind them change at one
  // edge. The own reset may act at once: a push that it splits is never
  // read, because the partner's registered status falls before the pointer
  // arrives there, and the clear two cycles later restores the pointers.
  assign wr_clear    = ~wr_peer_n | (~wr_rst_n & wr_reset_age[1] & wr_reset_age[0]);
  assign wr_ptr_full = wr_gray == {~wr_peer_gray[ADDR:ADDR-1], wr_peer_gray[ADDR-2:0]};
  assign wr_full     = wr_ptr_full | ~wr_peer_n | ~wr_rst_n;
  assign wr_push     = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin + (ADDR + 1)'(1);

  // Pointers are read by the other side, so they are cleared synchronously
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[ADDR-1:0]] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [ADDR:0] rd_bin_next;
  logic [ADDR:0] rd_peer_gray;
  logic [1:0]    rd_reset_age;
  logic          rd_clear;
  logic          rd_pop;

  zl_sync #(.WIDTH(ADDR + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (rd_peer_gray)
  );

  always_ff @(posedge rd_clk) begin
    rd_reset_age <= {rd_reset_age[0], ~rd_rst_n};
  end

  assign rd_clear    = ~rd_peer_n | (~rd_rst_n & rd_reset_age[1] & rd_reset_age[0]);
  assign rd_empty    = (rd_gray == rd_peer_gray) | ~rd_peer_n | ~rd_rst_n;
  assign rd_pop      = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin + (ADDR + 1)'(1);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Read word registers. At each edge one register takes the entry at the
  // read pointer (entry 0 on a clear) and the other the entry after it, and
  // the pop of that edge selects between them in the next cycle, so a pop
  // reaches no storage multiplexer before the edge. In every cycle with
  // rd_empty low the selected word equals the entry at the read pointer:
  // that entry was written at a writer edge ahead of the reader edge that
  // took its Gray pointer into the first synchronizer stage, and the SDC
  // bounds the word's path to these registers to at most half a reader
  // period.
  logic [WIDTH-1:0] rd_word_here;
  logic [WIDTH-1:0] rd_word_next;
  logic             rd_popped;

  always_ff @(posedge rd_clk) begin
    rd_word_here <= rd_clear ? storage[0] : storage[rd_bin[ADDR-1:0]];
    rd_word_next <= storage[rd_bin_next[ADDR-1:0]];
    rd_popped    <= rd_pop & ~rd_clear;
  end

  assign rd_data = rd_popped ? rd_word_next : rd_word_here;

`ifndef SYNTHESIS
  // Whenever the reader can use the word, it is the entry at the read
  // pointer, as a combinational read would give.
  logic [WIDTH-1:0] rd_head;

  assign rd_head = storage[rd_bin[ADDR-1:0]];

  always @(posedge rd_clk) begin
    if (rd_rst_n && rd_peer_n && !rd_empty) begin
      assert (rd_data === rd_head)
        else $error("zl_async_fifo: read word differs from the entry at the read pointer");
    end
  end
`endif

endmodule
