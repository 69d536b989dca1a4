--- a/rtl/mbe.sv
+++ b/rtl/mbe.sv
@@ -152,37 +152,15 @@
     .field_height(field_height)
   );
 
-  // input stop for the memory test. The input stops after a transfer that
-  // completes a pair, because a lone even pixel would wait in the pair stage
-  // for its partner and the pipeline would never drain. The stop holds until
-  // the next core reset.
+  // input stop for the memory test. The input stops once the sequencer
+  // drains, and a lone even pixel left in the pair stage is dropped when the
+  // input buffer is empty. The stop holds until the next core reset.
   logic mbist_draining;
   logic input_stopped;
   logic input_stop;
-  logic input_next_odd;
-  logic input_transfer;
-  logic input_even_after;
-  logic parity_clk;
   logic mbist_state_clk;
 
-  assign input_transfer = s_axis_tvalid & s_axis_tready;
-  assign input_even_after = input_transfer ? input_next_odd & ~s_axis_tuser[0] : ~input_next_odd;
-  assign input_stop = input_stopped | (mbist_draining & input_even_after);
-
-  mbe_clock_gate u_parity_gate (
-    .clk(clk),
-    .enable(input_transfer),
-    .test_enable(scan_en),
-    .gated_clk(parity_clk)
-  );
-
-  always_ff @(posedge parity_clk or negedge core_reset_n) begin
-    if (!core_reset_n) begin
-      input_next_odd <= 1'b0;
-    end else begin
-      input_next_odd <= s_axis_tuser[0] | ~input_next_odd;
-    end
-  end
+  assign input_stop = input_stopped | mbist_draining;
 
   // the stop flag keeps its value unless the sequencer drains, so it runs on
   // the sequencer's state clock, whose enable covers the drain
@@ -240,6 +218,7 @@
     .scan_en(scan_en),
     .pipe_hold(pipe_hold),
     .pipeline_empty(pipeline_empty),
+    .in_stopped(input_stopped),
     .in_valid(input_valid),
     .in_sample(input_word[29:0]),
     .in_user(input_word[31:30]),
--- a/rtl/mbe_geometry.sv
+++ b/rtl/mbe_geometry.sv
@@ -6,6 +6,7 @@
   input  logic             scan_en,
   input  logic             pipe_hold,
   input  logic             pipeline_empty,
+  input  logic             in_stopped,
 
   input  logic             in_valid,
   input  logic [29:0]      in_sample,
@@ -224,7 +225,8 @@
   end
 
   // pair stage: an even pixel waits here for its odd partner, so that a pass
-  // never holds half a pair at a drain; an early mark drops the lone even pixel
+  // never holds half a pair at a drain; an early mark, or a stopped input with
+  // its buffer empty, drops the lone even pixel
   logic        pair_valid;
   logic [29:0] pair_sample;
   logic [9:0]  pair_column;
@@ -246,6 +248,8 @@
       pair_valid_next = 1'b0;
     end else if (state == DRAIN) begin
       pair_valid_next = 1'b0;
+    end else if (in_stopped & ~in_valid) begin
+      pair_valid_next = 1'b0;
     end else begin
       pair_valid_next = pair_valid;
     end
--- a/rtl/mbe_regs.sv
+++ b/rtl/mbe_regs.sv
@@ -36,7 +36,7 @@
   output logic [10:0] field_height
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4D42_4503;
+  localparam logic [31:0] IDENTIFIER = 32'h4D42_4504;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
