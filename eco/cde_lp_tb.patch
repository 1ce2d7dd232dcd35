diff --git a/tb/cde_tb.sv b/tb/cde_tb.sv
--- a/tb/cde_tb.sv
+++ b/tb/cde_tb.sv
@@ -785,6 +785,7 @@ module cde_tb;
   bit     activity_on = 1'b0;
   bit     memory_quiet = 1'b0;
   longint unknown_before [fakeram7_activity::MACROS];
+  longint disabled_before [fakeram7_activity::MACROS];
   longint activity_before;
   longint scoring_start;
 
@@ -801,6 +802,10 @@ module cde_tb;
         if (fakeram7_activity::unknown[m] != unknown_before[m])
           report_error($sformatf("ce_in or we_in of %s unknown", fakeram7_activity::NAMES[m]));
         unknown_before[m] = fakeram7_activity::unknown[m];
+        if (fakeram7_activity::disabled_edges[m] != disabled_before[m])
+          report_error($sformatf("clock edge at u_%s while ce_in is %b", fakeram7_activity::NAMES[m],
+                                 fakeram7_activity::disabled_enable[m]));
+        disabled_before[m] = fakeram7_activity::disabled_edges[m];
       end
       if (memory_quiet && total != activity_before)
         report_error($sformatf("%0d memory accesses while no block is being captured or processed", total - activity_before));
@@ -817,7 +822,9 @@ module cde_tb;
     for (int m = 0; m < fakeram7_activity::MACROS; m++) begin
       activity_before += fakeram7_activity::reads[m] + fakeram7_activity::writes[m] + fakeram7_activity::unknown[m];
       unknown_before[m] = fakeram7_activity::unknown[m];
+      disabled_before[m] = fakeram7_activity::disabled_edges[m];
     end
+    fakeram7_activity::edge_check = 1'b1;
     activity_on = 1'b1;
     memory_quiet = 1'b1;
   endtask
diff --git a/tb/fakeram7_64x256.sv b/tb/fakeram7_64x256.sv
--- a/tb/fakeram7_64x256.sv
+++ b/tb/fakeram7_64x256.sv
@@ -9,6 +9,12 @@ package fakeram7_activity;
   longint unknown [MACROS] = '{default: 0};
   int     instances [MACROS] = '{default: 0};
 
+  // rising clock edges, and those while ce_in is not 1 once the testbench arms the check
+  bit     edge_check = 1'b0;
+  longint edges [MACROS] = '{default: 0};
+  longint disabled_edges [MACROS] = '{default: 0};
+  logic   disabled_enable [MACROS] = '{default: 1'b1};
+
   function automatic bit contains(string text, string part);
     for (int i = 0; i + part.len() <= text.len(); i++)
       if (text.substr(i, i + part.len() - 1) == part)
@@ -60,6 +66,11 @@ module fakeram7_64x256 (
 
   always @(posedge clk) begin
     if (macro_index >= 0) begin
+      fakeram7_activity::edges[macro_index]++;
+      if (fakeram7_activity::edge_check && ce_in !== 1'b1) begin
+        fakeram7_activity::disabled_edges[macro_index]++;
+        fakeram7_activity::disabled_enable[macro_index] = ce_in;
+      end
       if (ce_in === 1'b1 && we_in === 1'b1)
         fakeram7_activity::writes[macro_index]++;
       else if (ce_in === 1'b1 && we_in === 1'b0)
