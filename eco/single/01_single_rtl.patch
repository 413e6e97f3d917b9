--- a/rtl/rap_registers.sv
+++ b/rtl/rap_registers.sv
@@ -64,6 +64,7 @@ module rap_registers
   // ---------------------------------------------------------------------------
 
   logic        enable_q;
+  logic        single_q;
   logic [7:0]  dwell_q;
   logic [7:0]  step_q;
   logic [15:0] code_q;
@@ -83,7 +84,6 @@ module rap_registers
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      enable_q <= 1'b0;
       dwell_q <= '0;
       step_q <= '0;
       code_q <= '0;
@@ -93,7 +93,6 @@ module rap_registers
       threshold_q <= '0;
     end else if (register_write) begin
       case (access_addr)
-        ADDR_CONTROL: enable_q <= access_wdata[0];
         ADDR_DWELL: dwell_q <= access_wdata[7:0];
         ADDR_STEP: step_q <= access_wdata[7:0];
         ADDR_CODE: code_q <= access_wdata[15:0];
@@ -117,6 +116,26 @@ module rap_registers
     end
   end
 
+  // A dwell started in the single-dwell mode clears enable, so the sequencer
+  // stops at that dwell's end. A host write to CONTROL on the same edge wins.
+  logic control_write;
+  logic single_clear;
+
+  assign control_write = register_write && (access_addr == ADDR_CONTROL);
+  assign single_clear = single_q && dwell_start;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_q <= 1'b0;
+      single_q <= 1'b0;
+    end else if (control_write) begin
+      enable_q <= access_wdata[0];
+      single_q <= access_wdata[1];
+    end else if (single_clear) begin
+      enable_q <= 1'b0;
+    end
+  end
+
   // refused flag, write 1 to clear
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -136,7 +155,7 @@ module rap_registers
     access_rdata = '0;
     case (access_addr)
       ADDR_ID: access_rdata = ID_VALUE;
-      ADDR_CONTROL: access_rdata[0] = enable_q;
+      ADDR_CONTROL: access_rdata[1:0] = {single_q, enable_q};
       ADDR_STATUS: access_rdata = {23'd0, refused_q, 5'd0, dump_busy, active_bank, running};
       ADDR_DWELL: access_rdata[7:0] = dwell_q;
       ADDR_STEP: access_rdata[7:0] = step_q;
