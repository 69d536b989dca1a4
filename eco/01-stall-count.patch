diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f	2026-12-23 06:26:26.207166039 +0000
+++ b/rtl/files.f	2026-12-23 06:26:52.854615435 +0000
@@ -4,6 +4,7 @@
 rtl/mbe_sram_1024x64.sv
 rtl/mbe_sram_512x64.sv
 rtl/mbe_skid.sv
+rtl/mbe_stall_count.sv
 rtl/mbe_stall.sv
 rtl/mbe_regs.sv
 rtl/mbe_setup.sv
diff -ruN a/rtl/mbe.sv b/rtl/mbe.sv
--- a/rtl/mbe.sv	2026-12-23 06:26:26.207230190 +0000
+++ b/rtl/mbe.sv	2026-12-23 06:26:52.854450645 +0000
@@ -108,6 +108,8 @@
   logic             late_mark_set;
   logic             early_mark_set;
   logic             line_mark_set;
+  logic [23:0]      stalls;
+  logic [7:0]       fields;
 
   mbe_regs u_regs (
     .ctl_clk(ctl_clk),
@@ -136,6 +138,8 @@
     .late_mark_set(late_mark_set),
     .early_mark_set(early_mark_set),
     .line_mark_set(line_mark_set),
+    .stalls(stalls),
+    .fields(fields),
     .difference(difference),
     .shutter(shutter),
     .image_width(image_width),
@@ -162,6 +166,20 @@
     .full_next(unused_input_full)
   );
 
+  // refused input per field, read as STALL_COUNT
+  mbe_stall_count #(
+    .WIDTH(24)
+  ) u_stall_count (
+    .clk(clk),
+    .reset_n(core_reset_n),
+    .scan_en(scan_en),
+    .input_valid(s_axis_tvalid),
+    .input_ready(s_axis_tready),
+    .field_mark(s_axis_tuser[1]),
+    .stalls(stalls),
+    .fields(fields)
+  );
+
   // geometry unit
   walk_t  walk;
   logic   geometry_valid;
diff -ruN a/rtl/mbe_regs.sv b/rtl/mbe_regs.sv
--- a/rtl/mbe_regs.sv	2026-12-23 06:26:26.207895979 +0000
+++ b/rtl/mbe_regs.sv	2026-12-23 06:26:45.989316548 +0000
@@ -27,13 +27,15 @@
   input  logic        late_mark_set,
   input  logic        early_mark_set,
   input  logic        line_mark_set,
+  input  logic [23:0] stalls,
+  input  logic [7:0]  fields,
   output logic [5:0][24:0] difference,
   output logic [8:0]  shutter,
   output logic [11:0] image_width,
   output logic [10:0] field_height
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4D42_4501;
+  localparam logic [31:0] IDENTIFIER = 32'h4D42_4502;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -43,6 +45,7 @@
   localparam logic [5:0] INDEX_WIDTH = 6'h03;
   localparam logic [5:0] INDEX_HEIGHT = 6'h04;
   localparam logic [5:0] INDEX_SHUTTER = 6'h05;
+  localparam logic [5:0] INDEX_STALL_COUNT = 6'h06;
   localparam logic [5:0] INDEX_CURRENT = 6'h08;
   localparam logic [5:0] INDEX_PREVIOUS = 6'h10;
 
@@ -289,14 +292,21 @@
   logic        read_mapped;
   logic [31:0] read_word;
   logic        read_clk;
+  logic        read_stall_count;
 
   assign s_axil_arready = read_ready;
   assign read_fire = read_ready & s_axil_arvalid;
-  assign read_mapped = register_mapped(s_axil_araddr);
-  assign read_word = read_mapped ? register_view(s_axil_araddr[7:2], commit_pending, status_sticky,
+
+  // STALL_COUNT is decoded for reads alone, so a write to it finds no
+  // register and answers SLVERR, as a write to ID does. Its two fields come
+  // from core registers that load at one edge, so a read never mixes two updates.
+  assign read_stall_count = s_axil_araddr == {INDEX_STALL_COUNT, 2'b00};
+  assign read_mapped = register_mapped(s_axil_araddr) | read_stall_count;
+  assign read_word = read_stall_count ? {fields, stalls}
+                   : read_mapped ? register_view(s_axil_araddr[7:2], commit_pending, status_sticky,
                                                  shadow_width, shadow_height, shadow_shutter,
                                                  transforms_flat)
-                                 : 32'd0;
+                   : 32'd0;
 
   always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
     if (!ctl_reset_n) begin
diff -ruN a/rtl/mbe_stall_count.sv b/rtl/mbe_stall_count.sv
--- a/rtl/mbe_stall_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/mbe_stall_count.sv	2026-12-23 06:32:22.122631280 +0000
@@ -0,0 +1,66 @@
+module mbe_stall_count #(
+  parameter int WIDTH = 24
+) (
+  input  logic             clk,
+  input  logic             reset_n,
+  input  logic             scan_en,
+  input  logic             input_valid,
+  input  logic             input_ready,
+  input  logic             field_mark,
+  output logic [WIDTH-1:0] stalls,
+  output logic [7:0]       fields
+);
+
+  logic             mark_transfer;
+  logic             stall_cycle;
+  logic             started;
+  logic [WIDTH-1:0] running_count;
+  logic             running_full;
+  logic             count_clk;
+  logic             snapshot_clk;
+
+  // events at the input port
+  assign mark_transfer = input_valid & input_ready & field_mark;
+  assign stall_cycle = input_valid & ~input_ready;
+
+  // running count of the current field
+  // The count saturates by closing its gate, so the ports reach the flops
+  // only through the gate enable and the clear.
+  assign running_full = &running_count;
+
+  mbe_clock_gate u_count_gate (
+    .clk(clk),
+    .enable(mark_transfer | stall_cycle & ~running_full | ~reset_n),
+    .test_enable(scan_en),
+    .gated_clk(count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      running_count <= '0;
+      started <= 1'b0;
+    end else begin
+      running_count <= mark_transfer ? '0 : running_count + WIDTH'(1);
+      started <= started | mark_transfer;
+    end
+  end
+
+  // figures of the last complete field
+  mbe_clock_gate u_snapshot_gate (
+    .clk(clk),
+    .enable(mark_transfer & started | ~reset_n),
+    .test_enable(scan_en),
+    .gated_clk(snapshot_clk)
+  );
+
+  always_ff @(posedge snapshot_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      stalls <= '0;
+      fields <= '0;
+    end else begin
+      stalls <= running_count;
+      fields <= fields + 8'd1;
+    end
+  end
+
+endmodule
--- a/design.json	2026-12-23 06:26:26.212356586 +0000
+++ b/design.json	2026-12-23 06:26:52.854752411 +0000
@@ -7,6 +7,7 @@
     "rtl/mbe_sram_1024x64.sv",
     "rtl/mbe_sram_512x64.sv",
     "rtl/mbe_skid.sv",
+    "rtl/mbe_stall_count.sv",
     "rtl/mbe_stall.sv",
     "rtl/mbe_regs.sv",
     "rtl/mbe_setup.sv",
