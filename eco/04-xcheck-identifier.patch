diff -ruN a/tests/xcheck/mbe_xcheck_tb.sv b/tests/xcheck/mbe_xcheck_tb.sv
--- a/tests/xcheck/mbe_xcheck_tb.sv	2026-12-23 06:41:23.328878472 +0000
+++ b/tests/xcheck/mbe_xcheck_tb.sv	2026-12-23 06:41:23.328900631 +0000
@@ -209,7 +209,7 @@
     data = s_axil_rdata;
     reads_done++;
     $display("XCHECK NOTE read 0x%h: %h, response %b", address, data, s_axil_rresp);
-    if (address == 8'h00 && data !== 32'h4D42_4501) begin
+    if (address == 8'h00 && data !== 32'h4D42_4502) begin
       errors++;
       $display("XCHECK ERROR cycle %0d: ID reads %h", cycle, data);
     end
