--- a/rtl/zl_csr.sv
+++ b/rtl/zl_csr.sv
@@ -46,7 +46,7 @@
   localparam logic [6:0]  ADDR_SCRATCH   = 7'h06;
   localparam logic [6:0]  ADDR_REVISION  = 7'h07;
   localparam logic [31:0] CHIP_ID        = 32'h5A4C3256;
-  localparam logic [31:0] REVISION       = 32'h0000_0101;
+  localparam logic [31:0] REVISION       = 32'h0000_0103;
 
   // ==========================================================================
   // Toggle crossings
@@ -96,6 +96,7 @@
   logic        write_count;
   logic        write_scratch;
   logic [3:0]  irq_enable;
+  logic        irq_active_low;
   logic [3:0]  event_flags;
   logic [3:0]  event_set;
   logic [3:0]  event_clear;
@@ -117,13 +118,15 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable <= '0;
-      bist_start <= 1'b0;
-      scratch    <= '0;
+      irq_enable     <= '0;
+      irq_active_low <= 1'b0;
+      bist_start     <= 1'b0;
+      scratch        <= '0;
     end else begin
       bist_start <= write_ctrl && req_wdata[0] && !bist_busy;
       if (write_ctrl) begin
-        irq_enable <= req_wdata[7:4];
+        irq_enable     <= req_wdata[7:4];
+        irq_active_low <= req_wdata[8];
       end
       if (write_scratch) begin
         scratch <= req_wdata;
@@ -179,7 +182,7 @@
   always_comb begin
     case (req_addr)
       ADDR_ID:        read_value = CHIP_ID;
-      ADDR_CTRL:      read_value = {24'd0, irq_enable, 4'd0};
+      ADDR_CTRL:      read_value = {23'd0, irq_active_low, irq_enable, 4'd0};
       ADDR_STATUS:    read_value = status;
       ADDR_BIST_PASS: read_value = {20'd0, pass_q};
       ADDR_EVENT:     read_value = {28'd0, event_flags};
@@ -208,7 +211,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(event_flags & irq_enable);
+      irq <= (|(event_flags & irq_enable)) ^ irq_active_low;
     end
   end
 
