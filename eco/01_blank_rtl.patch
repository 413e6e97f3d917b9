diff --git a/rtl/rap_edge_detector.sv b/rtl/rap_edge_detector.sv
index 3a9d4f3..eac9abd 100644
--- a/rtl/rap_edge_detector.sv
+++ b/rtl/rap_edge_detector.sv
@@ -11,6 +11,7 @@ module rap_edge_detector
   // dump settings
   input  logic [2:0]                                     window_log,
   input  logic [15:0]                                    threshold,
+  input  logic [7:0]                                     blank,
 
   // converted gate step
   input  logic                                           step_valid,
@@ -42,6 +43,29 @@ module rap_edge_detector
 
   assign busy = floor_pending_q;
 
+  // ---------------------------------------------------------------------------
+  // Blanked gates
+  // ---------------------------------------------------------------------------
+
+  // Taken with each beam's level, so that it stays with the dump until the
+  // last beam's edge is formed.
+  logic [7:0] blank_q;
+  logic [7:0] edge_candidate;
+  logic       start_allowed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank_q <= '0;
+    end else if (floor_pending_q) begin
+      blank_q <= blank;
+    end
+  end
+
+  // The run still counts gates below BLANK. Only an edge that would start
+  // below it is refused, which gives the same first gate as not counting them.
+  assign edge_candidate = step_count - 8'd2;
+  assign start_allowed = (edge_candidate >= blank_q);
+
   generate
     for (genvar p = 0; p < GROUPS; p++) begin : g_group
       logic [WINDOW_SUM_WIDTH-1:0] window_sum_q;
@@ -87,7 +111,7 @@ module rap_edge_detector
       // A stale run from the previous beam is harmless, because gate 0
       // clears the found flag before a run can reach 3.
       assign above = ({1'b0, step_log[p]} > level_q);
-      assign hit = above && run_q[1];
+      assign hit = above && run_q[1] && start_allowed;
 
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff --git a/rtl/rap_registers.sv b/rtl/rap_registers.sv
index a6eb257..e3ef34c 100644
--- a/rtl/rap_registers.sv
+++ b/rtl/rap_registers.sv
@@ -33,6 +33,7 @@ module rap_registers
   input  logic                      dump_parity,
   output logic [2:0]                dump_window_log,
   output logic [15:0]               dump_threshold,
+  output logic [7:0]                dump_blank,
 
   // configuration stage
   output logic [GROUPS-1:0]         cfg_valid,
@@ -54,6 +55,7 @@ module rap_registers
   localparam logic [15:0] ADDR_SCALE       = 16'h0007;
   localparam logic [15:0] ADDR_WINDOW      = 16'h0008;
   localparam logic [15:0] ADDR_THRESHOLD   = 16'h0009;
+  localparam logic [15:0] ADDR_BLANK       = 16'h000A;
 
   localparam logic [31:0] ID_VALUE = 32'h5241_5001;
 
@@ -70,6 +72,7 @@ module rap_registers
   logic [10:0] window_q;
   logic [15:0] threshold_q;
   logic        refused_q;
+  logic [7:0]  blank_q;
 
   logic register_write;
   logic weight_bank;
@@ -104,6 +107,16 @@ module rap_registers
     end
   end
 
+  // Kept apart from the register file above, so that adding it leaves the
+  // release's register cones as they were.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank_q <= '0;
+    end else if (register_write && (access_addr == ADDR_BLANK)) begin
+      blank_q <= access_wdata[7:0];
+    end
+  end
+
   // refused flag, write 1 to clear
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -132,6 +145,7 @@ module rap_registers
       ADDR_SCALE: access_rdata[4:0] = scale_q;
       ADDR_WINDOW: access_rdata[10:0] = window_q;
       ADDR_THRESHOLD: access_rdata[15:0] = threshold_q;
+      ADDR_BLANK: access_rdata[7:0] = blank_q;
       default: access_rdata = '0;
     endcase
   end
@@ -181,6 +195,22 @@ module rap_registers
   assign dump_window_log = dump_window_log_q;
   assign dump_threshold = dump_threshold_q;
 
+  // blank of the last two dwells
+  logic [7:0] blank_set_q [2];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank_set_q[0] <= '0;
+      blank_set_q[1] <= '0;
+    end else if (dwell_start) begin
+      blank_set_q[capture_parity_q] <= blank_q;
+    end
+  end
+
+  // The edge search holds its own copy from each beam's floor on, because
+  // the dump parity flips while the last gates are still in the converter.
+  assign dump_blank = blank_set_q[dump_parity];
+
   // ---------------------------------------------------------------------------
   // Configuration stage
   // ---------------------------------------------------------------------------
diff --git a/rtl/rap_top.sv b/rtl/rap_top.sv
index 585f21d..0ff1cb0 100644
--- a/rtl/rap_top.sv
+++ b/rtl/rap_top.sv
@@ -106,6 +106,7 @@ module rap_top
   logic                      dump_parity;
   logic [2:0]                dump_window_log;
   logic [15:0]               dump_threshold;
+  logic [7:0]                dump_blank;
   logic [GROUPS-1:0]         stage_cfg_valid;
   logic [CFG_ADDR_WIDTH-1:0] stage_cfg_addr;
   logic [23:0]               stage_cfg_data;
@@ -131,6 +132,7 @@ module rap_top
     .dump_parity     (dump_parity),
     .dump_window_log (dump_window_log),
     .dump_threshold  (dump_threshold),
+    .dump_blank      (dump_blank),
     .cfg_valid       (stage_cfg_valid),
     .cfg_addr        (stage_cfg_addr),
     .cfg_data        (stage_cfg_data)
@@ -415,6 +417,7 @@ module rap_top
     .rst_n            (core_rst_n),
     .window_log       (dump_window_log),
     .threshold        (dump_threshold),
+    .blank            (dump_blank),
     .step_valid       (log_valid),
     .step_window      (log_window),
     .step_window_last (log_window_last),
diff --git a/tests/unit/rap_edge_detector_tb.sv b/tests/unit/rap_edge_detector_tb.sv
index 4a70fb1..e885140 100644
--- a/tests/unit/rap_edge_detector_tb.sv
+++ b/tests/unit/rap_edge_detector_tb.sv
@@ -10,11 +10,15 @@ module rap_edge_detector_tb;
 
   localparam int BEAMS = GROUPS * GROUP_BEAMS;
   localparam int DUMPS = 60;
+  localparam int BLANK_DUMPS = 6;
+  localparam int BLANK_CHOICE [BLANK_DUMPS] = '{0, 1, 117, 253, 254, 255};
 
   logic                                 clk;
   logic                                 rst_n;
   logic [2:0]                           window_log;
   logic [15:0]                          threshold;
+  logic [7:0]                           blank;
+  logic [7:0]                           later_blank;
   logic                                 step_valid;
   logic                                 step_window;
   logic                                 step_window_last;
@@ -29,6 +33,7 @@ module rap_edge_detector_tb;
     .rst_n            (rst_n),
     .window_log       (window_log),
     .threshold        (threshold),
+    .blank            (blank),
     .step_valid       (step_valid),
     .step_window      (step_window),
     .step_window_last (step_window_last),
@@ -87,6 +92,41 @@ module rap_edge_detector_tb;
     end
   endtask
 
+  // Short bursts placed against BLANK. Every gate outside a burst stays below
+  // the level and every gate inside one stays above it, as long as the floor
+  // window misses the bursts.
+  task automatic add_burst(input int beam, input int first, input int last);
+    for (int gate = first; gate <= last; gate++) begin
+      if (gate >= 0 && gate < GATES) begin
+        profile[beam][gate] = profile[beam][gate] + 16'h1800;
+      end
+    end
+  endtask
+
+  task automatic make_blank_profiles(input int dump);
+    int b;
+    b = int'(blank);
+    for (int beam = 0; beam < BEAMS; beam++) begin
+      for (int gate = 0; gate < GATES; gate++) begin
+        profile[beam][gate] = 16'(16'h4000 + ($urandom % 16'h0400));
+      end
+      case ((beam + dump) % 8)
+        0: add_burst(beam, b, b + 5);
+        1: add_burst(beam, b + 1, b + 6);
+        2: add_burst(beam, 253, 255);
+        3: add_burst(beam, b - 2, b);
+        4: add_burst(beam, b - 1, b + 1);
+        5: add_burst(beam, b - 1, b + 2);
+        6: begin
+          add_burst(beam, b - 3, b - 1);
+          add_burst(beam, b + 5, b + 9);
+        end
+        default: begin
+        end
+      endcase
+    end
+  endtask
+
   task automatic reference(input int window_start);
     for (int beam = 0; beam < BEAMS; beam++) begin
       longint sum;
@@ -97,7 +137,7 @@ module rap_edge_detector_tb;
       end
       level = (sum >> window_log) + threshold;
       expected_edge[beam] = 16'hFFFF;
-      for (int gate = 253; gate >= 0; gate--) begin
+      for (int gate = 253; gate >= int'(blank); gate--) begin
         if (profile[beam][gate] > level && profile[beam][gate + 1] > level && profile[beam][gate + 2] > level) begin
           expected_edge[beam] = 16'(gate);
         end
@@ -105,6 +145,21 @@ module rap_edge_detector_tb;
     end
   endtask
 
+  // The edge that each burst pattern was built to give, so that a pattern the
+  // floor has swallowed fails instead of passing as a case without an edge.
+  function automatic logic [15:0] intended_edge(input int kind, input int b);
+    int gate;
+    case (kind)
+      0: gate = b;
+      1: gate = b + 1;
+      2: gate = (b <= 253) ? 253 : 256;
+      5: gate = b;
+      6: gate = b + 5;
+      default: gate = 256;
+    endcase
+    return (gate <= 253) ? 16'(gate) : 16'hFFFF;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Dump in collector order
   // ---------------------------------------------------------------------------
@@ -124,11 +179,16 @@ module rap_edge_detector_tb;
     repeat (1 + ($urandom % 3 == 0 ? $urandom % 3 : 0)) @(posedge clk);
   endtask
 
+  // BLANK moves to the next dump's value right after the last beam's floor,
+  // earlier than the top ever moves it.
   task automatic send_dump(input int window_start);
     for (int beam_local = 0; beam_local < GROUP_BEAMS; beam_local++) begin
       for (int i = 0; i < (1 << window_log); i++) begin
         send_step(1'b1, i == (1 << window_log) - 1, beam_local, i, (window_start + i) % 256);
       end
+      if (beam_local == GROUP_BEAMS - 1) begin
+        blank <= later_blank;
+      end
       for (int gate = 0; gate < GATES; gate++) begin
         send_step(1'b0, 1'b0, beam_local, gate, gate);
       end
@@ -146,19 +206,44 @@ module rap_edge_detector_tb;
     step_log = '0;
     window_log = '0;
     threshold = '0;
+    blank = '0;
+    later_blank = '0;
     repeat (3) @(posedge clk);
     rst_n <= 1'b1;
     @(posedge clk);
-    for (int dump = 0; dump < DUMPS; dump++) begin
+    for (int dump = 0; dump < BLANK_DUMPS + DUMPS; dump++) begin
       int window_start;
-      window_start = $urandom % 256;
-      window_log = 3'(dump % 8);
-      threshold = (dump % 5 == 0) ? 16'd0 : 16'(16'h0800 + $urandom % 16'h0800);
-      if (dump % 17 == 16) begin
-        threshold = 16'hFFFF;
+      later_blank = 8'($urandom);
+      if (dump < BLANK_DUMPS) begin
+        blank = 8'(BLANK_CHOICE[dump]);
+        window_start = (int'(blank) + 64) % 256;
+        window_log = 3'(dump % 6);
+        threshold = 16'h0800;
+        make_blank_profiles(dump);
+      end else begin
+        case (dump % 4)
+          0: blank = 8'd0;
+          1: blank = 8'($urandom);
+          2: blank = 8'(253 + $urandom % 3);
+          default: blank = 8'($urandom % 8);
+        endcase
+        window_start = $urandom % 256;
+        window_log = 3'(dump % 8);
+        threshold = (dump % 5 == 0) ? 16'd0 : 16'(16'h0800 + $urandom % 16'h0800);
+        if (dump % 17 == 16) begin
+          threshold = 16'hFFFF;
+        end
+        make_profiles(dump);
       end
-      make_profiles(dump);
       reference(window_start);
+      if (dump < BLANK_DUMPS) begin
+        for (int beam = 0; beam < BEAMS; beam++) begin
+          if ((beam + dump) % 8 != 7 && expected_edge[beam] !== intended_edge((beam + dump) % 8, int'(blank))) begin
+            $display("FAIL: dump %0d beam %0d pattern gives %h, built for %h", dump, beam, expected_edge[beam], intended_edge((beam + dump) % 8, int'(blank)));
+            errors++;
+          end
+        end
+      end
       send_dump(window_start);
       repeat (2) @(posedge clk);
       for (int beam = 0; beam < BEAMS; beam++) begin
@@ -169,7 +254,7 @@ module rap_edge_detector_tb;
       end
     end
     if (errors == 0) begin
-      $display("PASS: %0d dumps of %0d beams", DUMPS, BEAMS);
+      $display("PASS: %0d dumps of %0d beams", BLANK_DUMPS + DUMPS, BEAMS);
     end else begin
       $error("FAIL: %0d errors", errors);
     end
