// ----------------------------------------------------------------------------
// zl_spi.sv
// SPI register port frame logic, mode 0
// ----------------------------------------------------------------------------

module zl_spi (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  input  logic        rst_spi_n,
  input  logic        test_mode,
  input  logic        spi_core_ok,
  input  logic        req_rst_n,

  // Request to the core, held until the next one
  output logic        req_tgl,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [31:0] req_wdata,

  // Read answer, held by the core
  input  logic        ack_tgl,
  input  logic [31:0] rd_data
);

  // Frame edges
  localparam logic [5:0] EDGE_COMMAND   = 6'd8;
  localparam logic [5:0] EDGE_LOAD      = 6'd16;
  localparam logic [5:0] EDGE_DATA      = 6'd17;
  localparam logic [5:0] EDGE_DATA_LAST = 6'd48;
  localparam logic [5:0] EDGE_READ_OK   = 6'd49;
  localparam logic [5:0] EDGE_WRITE     = 6'd40;
  localparam logic [5:0] EDGE_WRITE_OK  = 6'd41;
  localparam logic [5:0] EDGE_MAX       = 6'd63;

  logic        frame_rst_n;
  logic        frame_clear_n;
  logic        select_rst_n;
  logic [1:0]  position;
  logic        late_edge;
  logic        stale;
  logic [5:0]  count;
  logic [5:0]  edge_number;
  logic [31:0] shift;
  logic [7:0]  command;
  logic        refused;
  logic        ack_sync;
  logic        answer_ready;
  logic        answered;
  logic        accept;
  logic        read_frame;
  logic        issue_read;
  logic        issue_write;

  // The frame logic is idle between frames, so chip select alone may reset it
  // while spi_sck is low. Test mode leaves the reset to the pin for scan.
  assign select_rst_n = test_mode || !spi_cs_n;
  assign frame_rst_n  = rst_spi_n && select_rst_n;

  // The request fields load from the count, command and shift registers. An
  // SPI reset inside a frame must not clear those at any time, or the fields
  // could take it on either side of their edge, so in functional use only
  // chip select clears them and the frame is refused through spi_core_ok.
  assign frame_clear_n = test_mode ? rst_spi_n : !spi_cs_n;

  // The core copies the request toggle into its answer toggle once rd_data
  // holds the answer, so the load at edge 16 waits for a synchronized match.
  zl_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (spi_sck),
    .rst_n (rst_spi_n),
    .d     (ack_tgl),
    .q     (ack_sync)
  );

  assign answer_ready = (ack_sync == req_tgl);

  assign edge_number = count + 6'd1;
  assign accept      = !refused && spi_core_ok;
  assign read_frame  = command[7];
  assign issue_read  = (edge_number == EDGE_COMMAND) && shift[6];
  assign issue_write = (edge_number == EDGE_WRITE) && !read_frame;

  // ==========================================================================
  // Not ready
  // ==========================================================================

  // Position in the master's frame, which an SPI reset does not restart
  always_ff @(posedge spi_sck or negedge select_rst_n) begin
    if (!select_rst_n) begin
      position <= '0;
    end else if (!position[1]) begin
      position <= position + 2'd1;
    end
  end

  assign late_edge = position[1];

  // spi_core_ok stays low for two edges after a reset ends. If it is still
  // low from the third edge of a frame on, the reset ended inside this frame,
  // and the next frame, the first to start after it, is refused too.
  always_ff @(posedge spi_sck or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      stale <= 1'b0;
    end else if (!spi_core_ok && late_edge) begin
      stale <= 1'b1;
    end else if (position == 2'd0) begin
      stale <= 1'b0;
    end
  end

  // ==========================================================================
  // Frame logic
  // ==========================================================================

  always_ff @(posedge spi_sck or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      count    <= '0;
      refused  <= 1'b0;
      answered <= 1'b0;
      command  <= '0;
    end else begin
      if (count != EDGE_MAX) begin
        count <= edge_number;
      end
      if (!spi_core_ok || (stale && (position == 2'd0))) begin
        refused <= 1'b1;
      end
      if (edge_number == EDGE_COMMAND) begin
        command <= {shift[6:0], spi_mosi};
      end
      if (read_frame && (edge_number == EDGE_LOAD)) begin
        answered <= answer_ready;
      end
    end
  end

  // Shift register, command and write data in, read data out
  always_ff @(posedge spi_sck or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      shift <= '0;
    end else if (read_frame && (edge_number == EDGE_LOAD) && answer_ready) begin
      shift <= rd_data;
    end else begin
      shift <= {shift[30:0], spi_mosi};
    end
  end

  // Output bit, launched on the rising edge. An SPI reset inside a frame
  // clears it and sets refused through spi_core_ok, and a refused frame
  // sends no data.
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else if (read_frame && (edge_number >= EDGE_DATA) && (edge_number <= EDGE_DATA_LAST)) begin
      spi_miso <= shift[31] && !refused;
    end else if (read_frame && (edge_number == EDGE_READ_OK)) begin
      spi_miso <= accept && answered;
    end else if (!read_frame && (edge_number == EDGE_WRITE_OK)) begin
      spi_miso <= accept;
    end else begin
      spi_miso <= 1'b0;
    end
  end

  assign spi_miso_en = !spi_cs_n;

  // ==========================================================================
  // Request to the core
  // ==========================================================================

  // The request belongs to the register file, so only a core reset clears
  // it. A write whose edge 40 has passed then survives an SPI reset.
  // The fields load at every request edge, refused or not, and only the
  // toggle takes accept, which a reset can change at any time. A split
  // capture then decides only whether the request is made.
  always_ff @(posedge spi_sck or negedge req_rst_n) begin
    if (!req_rst_n) begin
      req_tgl <= 1'b0;
    end else if ((issue_read || issue_write) && accept) begin
      req_tgl <= !req_tgl;
    end
  end

  always_ff @(posedge spi_sck or negedge req_rst_n) begin
    if (!req_rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
    end else if (issue_read) begin
      req_write <= 1'b0;
      req_addr  <= {shift[5:0], spi_mosi};
    end else if (issue_write) begin
      req_write <= 1'b1;
      req_addr  <= command[6:0];
      req_wdata <= {shift[30:0], spi_mosi};
    end
  end

endmodule
