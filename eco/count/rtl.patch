--- a/rtl/zl_csr.sv
+++ b/rtl/zl_csr.sv
@@ -44,7 +44,9 @@
   localparam logic [6:0]  ADDR_EVENT     = 7'h04;
   localparam logic [6:0]  ADDR_COUNT     = 7'h05;
   localparam logic [6:0]  ADDR_SCRATCH   = 7'h06;
+  localparam logic [6:0]  ADDR_REVISION  = 7'h07;
   localparam logic [31:0] CHIP_ID        = 32'h5A4C3256;
+  localparam logic [31:0] REVISION       = 32'h0000_0101;
 
   // ==========================================================================
   // Toggle crossings
@@ -91,6 +93,7 @@
 
   logic        write_ctrl;
   logic        write_event;
+  logic        write_count;
   logic        write_scratch;
   logic [3:0]  irq_enable;
   logic [3:0]  event_flags;
@@ -106,6 +109,7 @@
 
   assign write_ctrl    = req_valid && req_write && (req_addr == ADDR_CTRL);
   assign write_event   = req_valid && req_write && (req_addr == ADDR_EVENT);
+  assign write_count   = req_valid && req_write && (req_addr == ADDR_COUNT);
   assign write_scratch = req_valid && req_write && (req_addr == ADDR_SCRATCH);
 
   assign event_set   = {bist_end, tag_par_err, par_data_seen, par_addr_seen};
@@ -147,16 +151,20 @@
     end
   end
 
-  // Counters wrap
+  // Counters hold at all ones. An event in the cycle of a clear is counted
+  // after it, so a clear never loses an event.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       install_count <= '0;
       offer_count   <= '0;
+    end else if (write_count) begin
+      install_count <= {15'd0, line_installed};
+      offer_count   <= {15'd0, int_offered};
     end else begin
-      if (line_installed) begin
+      if (line_installed && (install_count != 16'hFFFF)) begin
         install_count <= install_count + 16'd1;
       end
-      if (int_offered) begin
+      if (int_offered && (offer_count != 16'hFFFF)) begin
         offer_count <= offer_count + 16'd1;
       end
     end
@@ -177,6 +185,7 @@
       ADDR_EVENT:     read_value = {28'd0, event_flags};
       ADDR_COUNT:     read_value = {offer_count, install_count};
       ADDR_SCRATCH:   read_value = scratch;
+      ADDR_REVISION:  read_value = REVISION;
       default:        read_value = 32'd0;
     endcase
   end
