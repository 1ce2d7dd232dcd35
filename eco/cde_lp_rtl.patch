diff -ruN a/rtl/cde_sram_64x256.sv b/rtl/cde_sram_64x256.sv
--- a/rtl/cde_sram_64x256.sv
+++ b/rtl/cde_sram_64x256.sv
@@ -7,12 +7,25 @@
   output logic [255:0] rdata
 );
 
+  // The macro is clocked only in cycles with an access, because its clock pin
+  // draws the same energy on every edge whatever ce_in is. The reset does not
+  // open this gate, since the macro holds nothing that a reset clears. The
+  // layout flow joins the test enable to scan_en, as for every clock gate.
+  logic ram_clk;
+
+  cde_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (1'b0),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram7_64x256 u_ram (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce)
   );
 
