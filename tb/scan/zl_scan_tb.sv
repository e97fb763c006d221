// ----------------------------------------------------------------------------
// zl_scan_tb.sv
// Scan shift through every chain at the pads
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module zl_scan_tb;

  // ==========================================================================
  // Chip and board
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       bus_clk  = 1'b0;
  logic       spi_sck  = 1'b0;
  logic [7:0] scan_in  = 8'h00;

  wire [31:0] bus_ad;
  wire [3:0]  bus_par;
  wire        bus_rdy_n;
  wire        bus_shd_n;
  wire        bus_dty_n;
  wire        bus_rty_n;
  wire        bus_req_n;
  wire        spi_miso;
  wire        irq;

  assign bus_ad[7:0] = scan_in;

  // Board pulls
  pullup   (bus_rdy_n);
  pullup   (bus_shd_n);
  pullup   (bus_dty_n);
  pullup   (bus_rty_n);
  pulldown (bus_par[0]);
  pulldown (bus_par[1]);
  pulldown (bus_par[2]);
  pulldown (bus_par[3]);

  genvar line;
  for (line = 16; line < 32; line++) begin : g_pull
    pulldown (bus_ad[line]);
  end

  // Chip select stays high, which resets the SPI frame logic unless test
  // mode blocks that term as it must.
  zlin_l2vc dut (
    .bus_clk    (bus_clk),
    .bus_ad     (bus_ad),
    .bus_par    (bus_par),
    .bus_ts_n   (1'b1),
    .bus_tt     (3'b000),
    .bus_rdy_n  (bus_rdy_n),
    .bus_shd_n  (bus_shd_n),
    .bus_dty_n  (bus_dty_n),
    .bus_rty_n  (bus_rty_n),
    .bus_req_n  (bus_req_n),
    .bus_gnt_n  (1'b1),
    .spi_sck    (spi_sck),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .core_clk   (core_clk),
    .rst_core_n (1'b1),
    .rst_bus_n  (1'b1),
    .rst_spi_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .irq        (irq)
  );

  `include "zl_scan_chains.svh"

  // ==========================================================================
  // Patterns
  // ==========================================================================

  localparam int chains       = 8;
  localparam int flush_length = 130;
  localparam int order_checks = 32;
  localparam int history      = 4096;
  localparam int max_reported = 3;

  // 0011 repeated, a lone 1 in zeros, a lone 0 in ones
  function automatic logic flush_bit(input int index);
    if (index < 32) begin
      flush_bit = index % 4 >= 2;
    end else if (index < 81) begin
      flush_bit = index == 56;
    end else begin
      flush_bit = index != 105;
    end
  endfunction

  function automatic int chain_domain(input int chain);
    chain_domain = chain < 4 ? 0 : chain < 7 ? 1 : 2;
  endfunction

  function automatic string domain_clock(input int domain);
    case (domain)
      0:       domain_clock = "core_clk";
      1:       domain_clock = "bus_clk";
      default: domain_clock = "spi_sck";
    endcase
  endfunction

  // After the flush pattern each chain takes the m-sequence of
  // x^16 + x^14 + x^13 + x^11 + 1 from a seed of its own. The sum of two
  // shifts of it is again a shift of it, and never 0 for 16 cycles running,
  // so order_checks consecutive reads tell any two flops of a chain apart.
  logic [15:0] lfsr [chains];

  function automatic logic lfsr_step(input int chain);
    logic feedback;
    lfsr_step = lfsr[chain][0];
    feedback  = lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5];
    lfsr[chain] = {feedback, lfsr[chain][15:1]};
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic sent     [chains * history];
  logic received [chains * history];
  int   shifted  [chains];
  int   order_reads  [chains];
  int   order_misses [chains];
  int   hold_misses  [chains];

  // Every flop against the bit that the report order puts there after the
  // given number of shift edges, returning the count of misses
  function automatic int flop_misses(input int chain, input int edges, input int earlier);
    logic expected;
    logic actual;
    flop_misses = 0;
    for (int position = 1; position <= chain_length(chain); position++) begin
      expected = edges >= position ? sent[chain * history + edges - position] : 1'bx;
      actual   = chain_bit(chain, position);
      if (actual !== expected) begin
        flop_misses++;
        if (earlier + flop_misses <= max_reported) begin
          $display("chain %0d: flop %0d (%s) holds %b after %0d shifts, expected %b",
                   chain, position, flop_name(chain, position), actual, edges, expected);
        end
      end
    end
  endfunction

  task automatic set_clock(input int domain, input logic level);
    case (domain)
      0:       core_clk = level;
      1:       bus_clk  = level;
      default: spi_sck  = level;
    endcase
  endtask

  // 50 ns cycle: scan in changes 5 ns after the falling edge, scan out and
  // flops are read 5 ns before the rising edge.
  task automatic shift_domain(input int domain);
    int longest = 0;
    int cycles;
    for (int chain = 0; chain < chains; chain++) begin
      if (chain_domain(chain) == domain && chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    cycles = flush_length + longest + order_checks;
    if (cycles > history) begin
      $display("scan_tb: chains of %0d flops exceed the history of %0d", longest, history);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      for (int chain = 0; chain < chains; chain++) begin
        if (chain_domain(chain) == domain) begin
          sent[chain * history + cycle] = cycle < flush_length ? flush_bit(cycle) : lfsr_step(chain);
          scan_in[chain] = sent[chain * history + cycle];
        end
      end

      #15;
      for (int chain = 0; chain < chains; chain++) begin
        if (chain_domain(chain) == domain) begin
          received[chain * history + cycle] = bus_ad[chain + 8];
          if (cycle >= cycles - order_checks) begin
            order_reads[chain]  += chain_length(chain);
            order_misses[chain] += flop_misses(chain, cycle, order_misses[chain]);
          end
        end
      end

      #5  set_clock(domain, 1'b1);
      #25 set_clock(domain, 1'b0);
    end

    for (int chain = 0; chain < chains; chain++) begin
      if (chain_domain(chain) == domain) begin
        shifted[chain] = cycles;
      end
    end
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  // Shift count at which the flush pattern first shows whole at scan out
  function automatic int latency(input int chain);
    latency = -1;
    for (int delay = 1; delay + flush_length <= shifted[chain] && latency < 0; delay++) begin
      int index;
      index = 0;
      while (index < flush_length && received[chain * history + delay + index] === flush_bit(index)) begin
        index++;
      end
      if (index == flush_length) begin
        latency = delay;
      end
    end
  endfunction

  int failed = 0;

  initial begin
    for (int chain = 0; chain < chains; chain++) begin
      lfsr[chain]        = 16'hace1 ^ (16'h1d35 * (chain + 1));
      order_reads[chain]  = 0;
      order_misses[chain] = 0;
    end

    for (int domain = 0; domain < 3; domain++) begin
      shift_domain(domain);
    end

    // Shifting one domain must leave the other chains where they stopped
    for (int chain = 0; chain < chains; chain++) begin
      hold_misses[chain] = flop_misses(chain, shifted[chain], order_misses[chain]);
    end

    for (int chain = 0; chain < chains; chain++) begin
      int length;
      int outputs;
      int wrong;
      int unknown;
      int measured;
      string measured_text;
      logic expected;
      logic actual;
      string verdict;

      length  = chain_length(chain);
      outputs = 0;
      wrong   = 0;
      unknown = 0;
      for (int cycle = length; cycle < shifted[chain]; cycle++) begin
        expected = sent[chain * history + cycle - length];
        actual   = received[chain * history + cycle];
        outputs++;
        if (actual !== 1'b0 && actual !== 1'b1) begin
          unknown++;
        end else if (actual !== expected) begin
          wrong++;
        end
        if (actual !== expected && wrong + unknown <= max_reported) begin
          $display("chain %0d: bus_ad[%0d] is %b after %0d shifts, expected %b",
                   chain, chain + 8, actual, cycle, expected);
        end
      end
      measured = latency(chain);
      measured_text = "none";
      if (measured >= 0) begin
        measured_text = $sformatf("%0d", measured);
      end

      verdict = "pass";
      if (wrong || unknown || measured != length || order_misses[chain] || hold_misses[chain]) begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %0d %-8s length %4d  latency %4s  scan out %3d wrong %3d x %3d  flop reads %5d wrong %5d  held %4d wrong %4d  %s",
               chain, domain_clock(chain_domain(chain)), length, measured_text, outputs, wrong, unknown,
               order_reads[chain], order_misses[chain], length, hold_misses[chain], verdict);
    end

    $display("scan_tb: %0d of %0d chains failed", failed, chains);
    $finish;
  end

endmodule
