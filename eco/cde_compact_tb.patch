diff --git a/tb/cde_tb.sv b/tb/cde_tb.sv
index 9425fc5..5b87d8f 100644
--- a/tb/cde_tb.sv
+++ b/tb/cde_tb.sv
@@ -117,26 +117,47 @@ module cde_tb;
   );
 
   // clocks
+  // a held clock stops low at its next falling edge and, once released, rises half a period later
   real period_ns;
+  real clk_half_ns;
+  bit  clk_hold = 1'b0;
+  bit  clk_stopped = 1'b0;
 
   initial begin
     period_ns = 1.0;
     void'($value$plusargs("period_ns=%f", period_ns));
+    clk_half_ns = period_ns / 2.0;
     clk = 1'b0;
-    forever #(period_ns / 2.0) clk = ~clk;
+    forever begin
+      #(clk_half_ns) clk = ~clk;
+      if (clk_hold && !clk) begin
+        clk_stopped = 1'b1;
+        wait (!clk_hold);
+        clk_stopped = 1'b0;
+      end
+    end
   end
 
   // reg_clk starts off the clk grid so that no edges of the two ever meet
   localparam real REG_PERIOD_NS = 4.0;
 
+  real reg_half_ns = REG_PERIOD_NS / 2.0;
+  bit  reg_clk_hold = 1'b0;
+  bit  reg_clk_stopped = 1'b0;
+
   initial begin
     reg_clk = 1'b0;
     #0.37;
     forever begin
       reg_clk = 1'b1;
-      #(REG_PERIOD_NS / 2.0);
+      #(reg_half_ns);
       reg_clk = 1'b0;
-      #(REG_PERIOD_NS / 2.0);
+      if (reg_clk_hold) begin
+        reg_clk_stopped = 1'b1;
+        wait (!reg_clk_hold);
+        reg_clk_stopped = 1'b0;
+      end
+      #(reg_half_ns);
     end
   end
 
@@ -167,6 +188,7 @@ module cde_tb;
 
   // case parameters
   string       test_name;
+  string       test_case;
   string       case_name;
   string       case_dir;
   logic [63:0] case_mem [0:63];
@@ -2379,7 +2401,7 @@ module cde_tb;
     expect_clipped(16'h0, "clip_mix 200 cycles after a core reset");
     end_scoring();
     clear_sticky();
-    load_case(test_name);
+    load_case(test_case);
   endtask
 
   localparam int ABORT_OFFSET = 6;
@@ -2442,7 +2464,7 @@ module cde_tb;
     end
 
     // a sweep without clipping after the ABORTs starts from 0 and ends with 0
-    load_case(test_name);
+    load_case(test_case);
     configure_case();
     run_sweep("reg_reset after the ABORTs");
   endtask
@@ -2586,6 +2608,112 @@ module cde_tb;
     idle_core_reset(32'h0, "ENDED at 0 and a core reset with no sweep");
   endtask
 
+  // scan shift in mid-sweep
+  // The RTL has no chains, so in a shift its flops take whatever the open clock gates give them. Outputs and macro
+  // accesses mean nothing then, so the port and memory checks rest from the stop until both resets have acted again,
+  // the SRAM model's edge check too, since the model cannot see scan_en.
+  localparam int  SCAN_CYCLES       = 700;
+  localparam int  SHIFT_AT_DEFAULT  = 10000;
+  localparam real SCAN_PERIOD_NS    = 10.0;
+  localparam real SCAN_REG_DELAY_NS = 3.0;
+
+  task automatic pause_checks();
+    monitor_on = 1'b0;
+    reg_checks_on = 1'b0;
+    activity_on = 1'b0;
+    memory_quiet = 1'b0;
+    fakeram7_activity::edge_check = 1'b0;
+    hold_armed = 1'b0;
+    head_pending = 1'b0;
+    res_ready = 1'b0;
+  endtask
+
+  // scan_en moves one shift period after both clocks have stopped
+  task automatic stop_clocks();
+    clk_hold = 1'b1;
+    reg_clk_hold = 1'b1;
+    wait (clk_stopped && reg_clk_stopped);
+    #(SCAN_PERIOD_NS);
+  endtask
+
+  // reg_clk is released 0.37 ns after clk, which keeps its edges off the clk grid as from time zero
+  task automatic start_clocks();
+    clk_half_ns = period_ns / 2.0;
+    reg_half_ns = REG_PERIOD_NS / 2.0;
+    clk_hold = 1'b0;
+    #0.37;
+    reg_clk_hold = 1'b0;
+  endtask
+
+  // a new scan_in word at every falling edge of clk, away from the rising edges of both clocks
+  task automatic shift_chains(input int cycles);
+    clk_half_ns = SCAN_PERIOD_NS / 2.0;
+    reg_half_ns = SCAN_PERIOD_NS / 2.0;
+    fork
+      begin
+        clk_hold = 1'b0;
+        for (int i = 1; i <= cycles; i++) begin
+          scan_in = 16'($urandom);
+          @(posedge clk);
+          if (i == cycles)
+            clk_hold = 1'b1;
+          @(negedge clk);
+        end
+      end
+      begin
+        #(SCAN_REG_DELAY_NS);
+        reg_clk_hold = 1'b0;
+        repeat (cycles)
+          @(posedge reg_clk);
+        reg_clk_hold = 1'b1;
+      end
+    join
+    stop_clocks();
+  endtask
+
+  task automatic run_scan_shift();
+    int shift_at;
+    if (!$value$plusargs("shift_at=%d", shift_at))
+      shift_at = SHIFT_AT_DEFAULT;
+    configure_case();
+    ready_mode = READY_ALWAYS;
+    start_sweep("scan_shift first");
+    begin_scoring(16);
+    launch_stream();
+    wait_cycles(shift_at);
+    if (results_seen >= 16)
+      report_error("scan_shift: the sweep ended before the shift");
+
+    // stop the sweep
+    stop_stream();
+    pause_checks();
+    sweep_stopped = 1'b1;
+    end_scoring();
+    stop_clocks();
+
+    // shift the chains
+    scan_en = 1'b1;
+    shift_chains(SCAN_CYCLES);
+    scan_en = 1'b0;
+    scan_in = 16'h0;
+    $display("scan shift of %0d cycles at %0d ns, %0d clk cycles into the sweep", SCAN_CYCLES,
+             int'(SCAN_PERIOD_NS), shift_at);
+
+    // power-up again
+    start_clocks();
+    initial_resets();
+    read_lanes();
+    wait_status(CORE_RESET, 32'h0, 0, 100, "CORE_RESET after the shift");
+    start_activity();
+    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after the shift and both resets");
+    expect_defaults("after the shift and both resets");
+    expect_counters_zero("after the shift and both resets");
+
+    configure_case();
+    ready_mode = READY_ALWAYS;
+    run_sweep("scan_shift after the shift");
+  endtask
+
   // top sequence
   initial begin
     error_count = 0;
@@ -2634,10 +2762,12 @@ module cde_tb;
       fail("no +test=NAME");
     if (!$value$plusargs("case_dir=%s", case_dir))
       case_dir = "tests/cases";
+    if (!$value$plusargs("case=%s", test_case))
+      test_case = test_name == "scan_shift" ? "workload" : test_name;
 
     initial_resets();
     read_lanes();
-    load_case(test_name);
+    load_case(test_case);
     wait_status(CORE_RESET, 32'h0, 0, 100, "CORE_RESET after the first reset");
     start_activity();
 
@@ -2661,6 +2791,8 @@ module cde_tb;
       run_fft_rounding();
     else if (test_name == "block_count_2" || test_name == "short_blocks" || test_name == "early_sob")
       run_plain();
+    else if (test_name == "scan_shift")
+      run_scan_shift();
     else
       fail($sformatf("unknown test %s", test_name));
 
