// ----------------------------------------------------------------------------
// zl_reset_x_tb.sv
// Four-state reset testbench for the chip netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module zl_reset_x_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every clock and reset starts unknown, like the netlist itself.
  logic core_clk;
  logic bus_clk;
  logic spi_sck;
  bit   spi_idle;

  initial begin
    #0.7;
    forever begin
      core_clk = 1'b0;
      #4.167;
      core_clk = 1'b1;
      #4.166;
    end
  end

  initial begin
    #3.1;
    forever begin
      bus_clk = 1'b0;
      #12.5;
      bus_clk = 1'b1;
      #12.5;
    end
  end

  // With +spi_idle the SPI clock stays low, as a master between frames
  // leaves it.
  initial begin
    spi_idle = $test$plusargs("spi_idle");
    #11.3;
    spi_sck = 1'b0;
    while (!spi_idle) begin
      #50.0;
      spi_sck = 1'b1;
      #50.0;
      spi_sck = 1'b0;
    end
  end

  // ==========================================================================
  // Board
  // ==========================================================================

  wire [31:0] bus_ad;
  wire [3:0]  bus_par;
  wire        bus_rdy_n;
  wire        bus_shd_n;
  wire        bus_dty_n;
  wire        bus_rty_n;
  wire        bus_req_n;
  wire        spi_miso;
  wire        irq;

  logic       rst_core_n;
  logic       rst_bus_n;
  logic       rst_spi_n;

  // Only the open-drain responses have board pull-ups. The address, data,
  // parity and ready lines float while no agent drives them, and the other
  // inputs sit at their idle levels.
  pullup (bus_shd_n);
  pullup (bus_dty_n);
  pullup (bus_rty_n);

  zlin_l2vc dut (
    .bus_clk    (bus_clk),
    .bus_ad     (bus_ad),
    .bus_par    (bus_par),
    .bus_ts_n   (1'b1),
    .bus_tt     (3'd0),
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
    .rst_core_n (rst_core_n),
    .rst_bus_n  (rst_bus_n),
    .rst_spi_n  (rst_spi_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .irq        (irq)
  );

  // ==========================================================================
  // Output probes
  // ==========================================================================

  // Outputs 0 to 40 are the tri-state and bidirectional pads, with the
  // enable taken at the pad cell. Outputs 41 and 42 are always driven.
  localparam int PADS    = 41;
  localparam int OUTPUTS = 43;

  wire [OUTPUTS-1:0] out_pin;
  wire [OUTPUTS-1:0] out_enable;
  wire [PADS-1:0]    pad_data;

  `define PROBE(index, pad, pin) \
    assign out_pin[index]    = pin; \
    assign out_enable[index] = dut.pad.c2p_en; \
    assign pad_data[index]   = dut.pad.c2p;

  `PROBE(0,  u_pad_bus_ad_0,  bus_ad[0])
  `PROBE(1,  u_pad_bus_ad_1,  bus_ad[1])
  `PROBE(2,  u_pad_bus_ad_2,  bus_ad[2])
  `PROBE(3,  u_pad_bus_ad_3,  bus_ad[3])
  `PROBE(4,  u_pad_bus_ad_4,  bus_ad[4])
  `PROBE(5,  u_pad_bus_ad_5,  bus_ad[5])
  `PROBE(6,  u_pad_bus_ad_6,  bus_ad[6])
  `PROBE(7,  u_pad_bus_ad_7,  bus_ad[7])
  `PROBE(8,  u_pad_bus_ad_8,  bus_ad[8])
  `PROBE(9,  u_pad_bus_ad_9,  bus_ad[9])
  `PROBE(10, u_pad_bus_ad_10, bus_ad[10])
  `PROBE(11, u_pad_bus_ad_11, bus_ad[11])
  `PROBE(12, u_pad_bus_ad_12, bus_ad[12])
  `PROBE(13, u_pad_bus_ad_13, bus_ad[13])
  `PROBE(14, u_pad_bus_ad_14, bus_ad[14])
  `PROBE(15, u_pad_bus_ad_15, bus_ad[15])
  `PROBE(16, u_pad_bus_ad_16, bus_ad[16])
  `PROBE(17, u_pad_bus_ad_17, bus_ad[17])
  `PROBE(18, u_pad_bus_ad_18, bus_ad[18])
  `PROBE(19, u_pad_bus_ad_19, bus_ad[19])
  `PROBE(20, u_pad_bus_ad_20, bus_ad[20])
  `PROBE(21, u_pad_bus_ad_21, bus_ad[21])
  `PROBE(22, u_pad_bus_ad_22, bus_ad[22])
  `PROBE(23, u_pad_bus_ad_23, bus_ad[23])
  `PROBE(24, u_pad_bus_ad_24, bus_ad[24])
  `PROBE(25, u_pad_bus_ad_25, bus_ad[25])
  `PROBE(26, u_pad_bus_ad_26, bus_ad[26])
  `PROBE(27, u_pad_bus_ad_27, bus_ad[27])
  `PROBE(28, u_pad_bus_ad_28, bus_ad[28])
  `PROBE(29, u_pad_bus_ad_29, bus_ad[29])
  `PROBE(30, u_pad_bus_ad_30, bus_ad[30])
  `PROBE(31, u_pad_bus_ad_31, bus_ad[31])
  `PROBE(32, u_pad_bus_par_0, bus_par[0])
  `PROBE(33, u_pad_bus_par_1, bus_par[1])
  `PROBE(34, u_pad_bus_par_2, bus_par[2])
  `PROBE(35, u_pad_bus_par_3, bus_par[3])
  `PROBE(36, u_pad_bus_rdy_n, bus_rdy_n)
  `PROBE(37, u_pad_bus_shd_n, bus_shd_n)
  `PROBE(38, u_pad_bus_dty_n, bus_dty_n)
  `PROBE(39, u_pad_bus_rty_n, bus_rty_n)
  `PROBE(40, u_pad_spi_miso,  spi_miso)

  `undef PROBE

  assign out_pin[41]    = bus_req_n;
  assign out_enable[41] = 1'b1;
  assign out_pin[42]    = irq;
  assign out_enable[42] = 1'b1;

  // Every pin that the chip drives is checked. The levels after reset follow
  // the Zlin-L2VC interface specification: every bus pin released (section 5),
  // bus_req_n high until a served read (section 2.7), spi_miso at high
  // impedance while spi_cs_n is high (section 1) and irq low with EVENT
  // cleared (section 4). A released pad floats unless the board pulls it up.
  localparam logic [OUTPUTS-1:0] EXPECTED_PIN    = {1'b0, 1'b1, 1'bz, 3'b111, 1'bz, 4'hz, 32'hz};
  localparam logic [OUTPUTS-1:0] EXPECTED_ENABLE = {2'b11, 41'd0};

  function automatic string output_name(int index);
    if (index < 32) return $sformatf("bus_ad[%0d]", index);
    if (index < 36) return $sformatf("bus_par[%0d]", index - 32);
    case (index)
      36:      return "bus_rdy_n";
      37:      return "bus_shd_n";
      38:      return "bus_dty_n";
      39:      return "bus_rty_n";
      40:      return "spi_miso";
      41:      return "bus_req_n";
      default: return "irq";
    endcase
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  string points;
  string row [OUTPUTS];
  bit    row_bad [OUTPUTS];
  int    columns;
  int    checks;
  int    failures;
  int    watch_failures;
  bit    watching;

  // One column per check point, pin value and enable as "z/0"
  task automatic check_point(string point);
    string shown;

    columns++;
    if (columns > 1) points = {points, ", "};
    points = {points, $sformatf("%0d %s", columns, point)};

    for (int index = 0; index < OUTPUTS; index++) begin
      if (index < PADS) shown = $sformatf("%b/%b", out_pin[index], out_enable[index]);
      else shown = $sformatf("%b", out_pin[index]);
      row[index] = {row[index], $sformatf("%-5s", shown)};
      if (out_pin[index] !== EXPECTED_PIN[index] || out_enable[index] !== EXPECTED_ENABLE[index]) begin
        row_bad[index] = 1'b1;
        failures++;
      end
      checks++;
    end
  endtask

  task automatic print_row(int index);
    string expected;
    string verdict;

    if (index < PADS) expected = $sformatf("%b/%b", EXPECTED_PIN[index], EXPECTED_ENABLE[index]);
    else expected = $sformatf("%b", EXPECTED_PIN[index]);
    verdict = "ok";
    if (row_bad[index]) verdict = "FAIL";
    $display("reset_x: %-12s %-9s %s%s", output_name(index), expected, row[index], verdict);
  endtask

  // Rows in the order of the pin table
  task automatic report();
    int unknown_data;

    $display("reset_x: check points %s", points);
    $display("reset_x: %-12s %-9s %s", "output", "expected", "value at each check point");
    for (int index = 0; index < 40; index++) print_row(index);
    print_row(41);
    print_row(40);
    print_row(42);

    unknown_data = $countbits(pad_data[36:0], 1'bx, 1'bz);
    $display("reset_x: data of released bus_ad, bus_par and bus_rdy_n pads is not checked, %0d of 37 bits unknown at the end",
             unknown_data);
  endtask

  // Between the check points every output is sampled in the middle of each
  // core cycle, so a value that turns unknown later is caught too.
  always @(negedge core_clk) begin
    if (watching && (out_pin !== EXPECTED_PIN || out_enable !== EXPECTED_ENABLE)) begin
      if (watch_failures < 10) begin
        $display("reset_x: at %0.3f ns pins %b enables %b", $realtime, out_pin, out_enable);
      end
      watch_failures++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Reset length is the specification's minimum. Ready follows about 5 us
  // after the later of the core and bus resets ends.
  localparam realtime RESET_NS  = 200.0;
  localparam realtime SETTLE_NS = 400.0;
  localparam realtime READY_NS  = 6000.0;

  task automatic reset_and_check(string domain);
    bit all;

    all = domain == "all";
    if (all || domain == "core") rst_core_n = 1'b0;
    if (all || domain == "bus") rst_bus_n = 1'b0;
    if (all || domain == "spi") rst_spi_n = 1'b0;
    #(RESET_NS - 1.0);
    check_point({domain, " in reset"});
    watching = 1'b1;

    #1.0;
    rst_core_n = 1'b1;
    rst_bus_n = 1'b1;
    rst_spi_n = 1'b1;
    #(SETTLE_NS);
    check_point({domain, " released"});

    #(READY_NS - SETTLE_NS);
    check_point({domain, " ready"});
  endtask

  // The unknown start is confirmed, since a model that starts its flops at a
  // known value would pass without showing anything.
  initial begin
    int unknown;

    #39.0;
    unknown = $countbits({out_pin, out_enable[PADS-1:0]}, 1'bx);
    $display("reset_x: before reset %0d of %0d output pins and enables are unknown", unknown, OUTPUTS + PADS);
    if (unknown == 0) begin
      $display("reset_x: the start is not unknown, FAIL");
      failures++;
    end
  end

  initial begin
    string clock_state;
    string verdict;

    #40.0;
    reset_and_check("all");
    reset_and_check("core");
    reset_and_check("bus");
    reset_and_check("spi");

    watching = 1'b0;
    report();
    clock_state = "running";
    if (spi_idle) clock_state = "held low";
    verdict = "FAIL";
    if (failures == 0 && watch_failures == 0) verdict = "PASS";
    $display("reset_x: spi_sck %s, %0d checks, %0d failed, %0d bad samples between check points, %s",
             clock_state, checks, failures, watch_failures, verdict);
    if (verdict != "PASS") $fatal(1, "unknown or wrong output after reset");
    $finish;
  end

  // Ready is shown when the netlist keeps its net name, as a note only.
`ifdef READY_PROBE
  always @(dut.\u_core.core_ready ) begin
    $display("reset_x: note: core_ready %b at %0.1f ns", dut.\u_core.core_ready , $realtime);
  end
`endif

endmodule
