--- a/tb/cde_tb.sv
+++ b/tb/cde_tb.sv
@@ -214,6 +214,7 @@
   bit      reg_drive_now = 1'b0;
   longint  reg_cycle = 0;
   realtime reg_rise_time;
+  longint  reg_rise_cycle;
   longint  reg_accept_edge;
   longint  reg_accept_cycle;
   realtime reg_accept_time;
@@ -222,6 +223,7 @@
   always @(posedge reg_clk) begin
     reg_cycle = reg_cycle + 1;
     reg_rise_time = $realtime;
+    reg_rise_cycle = cycle;
   end
 
   task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
@@ -1145,36 +1147,81 @@
 
   // ABORT against the last result
   // Each sweep places the ABORT's acknowledge one core cycle later against the cycle in which offset 15's result
-  // reached the port in the first sweep. The acknowledge can only fall on a reg_clk edge, so the stream start is
-  // shifted by up to three core cycles to reach every cycle.
+  // reached the port in the first sweep. A position is the core cycle of the acknowledging reg_clk edge plus two,
+  // which is the cycle in which the bench sees reg_ack when reg_clk is four core periods. The acknowledge can only
+  // fall on a reg_clk edge, so each sweep's stream starts in the first cycle that puts an edge inside the wanted core
+  // cycle, whatever the ratio of the two periods.
   localparam int ABORT_FIRST_POSITION = -6;
   localparam int ABORT_POSITIONS_MAX  = 12;
+  localparam int ABORT_ACK_CYCLES     = 2;
 
-  task automatic abort_last_result(input int position, input longint result_delay, output int results);
+  // clock edges in ps, so that an edge thousands of cycles ahead is placed exactly
+  longint core_edge_ps;
+  longint core_edge_cycle;
+  longint core_period_ps;
+  longint reg_edge_ps;
+  longint reg_edge_index;
+  longint reg_period_ps;
+
+  function automatic longint to_ps(realtime value);
+    return longint'(value * 1000.0);
+  endfunction
+
+  task automatic measure_clocks();
+    @(posedge clk);
+    core_edge_ps = to_ps($realtime);
+    @(negedge clk);
+    core_edge_cycle = cycle;
+    @(posedge clk);
+    core_period_ps = to_ps($realtime) - core_edge_ps;
+    @(negedge reg_clk);
+    reg_edge_ps = to_ps(reg_rise_time);
+    reg_edge_index = reg_cycle;
+    @(negedge reg_clk);
+    reg_period_ps = to_ps(reg_rise_time) - reg_edge_ps;
+    if (core_period_ps <= 0 || reg_period_ps <= 0)
+      fail("ABORT scan: clock periods not measured");
+  endtask
+
+  // the rising edge of reg_clk that falls inside the core cycle, strictly between its two clk edges, or -1
+  function automatic longint reg_edge_in_cycle(longint core_cycle);
+    longint cycle_ps;
+    longint index;
+    cycle_ps = core_edge_ps + (core_cycle - core_edge_cycle) * core_period_ps;
+    index = reg_edge_index + (cycle_ps - reg_edge_ps) / reg_period_ps + 1;
+    if (reg_edge_ps + (index - reg_edge_index) * reg_period_ps < cycle_ps + core_period_ps)
+      return index;
+    return -1;
+  endfunction
+
+  task automatic abort_last_result(input int position, input longint result_delay, output int reached,
+                                   output int results);
     longint first_beat;
-    longint abort_cycle;
-    int     ratio;
+    longint abort_edge;
     string  label;
     label = $sformatf("ABORT at %0d cycles from the last result", position);
-    ratio = int'(REG_PERIOD_NS / period_ns);
-    if (real'(ratio) * period_ns != REG_PERIOD_NS)
-      fail("the ABORT scan needs reg_clk at a whole number of clk periods");
     start_sweep(label);
     begin_scoring(16);
     first_beat = cycle + 8;
-    while ((first_beat + result_delay + longint'(position) - reg_accept_cycle) % ratio != 0)
+    abort_edge = reg_edge_in_cycle(first_beat + result_delay + longint'(position) - ABORT_ACK_CYCLES);
+    while (abort_edge < 0) begin
       first_beat++;
+      if (first_beat > cycle + 64)
+        fail($sformatf("%s: no reg_clk edge found for the ABORT", label));
+      abort_edge = reg_edge_in_cycle(first_beat + result_delay + longint'(position) - ABORT_ACK_CYCLES);
+    end
     launch_stream_at(first_beat);
 
-    // an access driven after a falling edge of reg_clk is acknowledged ratio core cycles later
-    abort_cycle = first_beat + result_delay + longint'(position);
+    // an access driven after a falling edge of reg_clk is acknowledged at the next rising edge
     do
       @(negedge reg_clk);
-    while (cycle + ratio < abort_cycle);
+    while (reg_cycle < abort_edge - 1);
     reg_drive_now = 1'b1;
     reg_write(ADDR_CONTROL, ABORT);
-    if (reg_accept_cycle != abort_cycle)
-      fail($sformatf("%s: acknowledged in cycle %0d, meant for %0d", label, reg_accept_cycle, abort_cycle));
+    reached = int'(reg_rise_cycle + ABORT_ACK_CYCLES - stream_first_cycle - result_delay);
+    if (reg_accept_edge != abort_edge || reached != position)
+      fail($sformatf("%s: acknowledged at position %0d, reg_clk edge %0d instead of %0d", label, reached,
+                     reg_accept_edge, abort_edge));
     memory_quiet = 1'b1;
 
     wait_command_done(label);
@@ -1194,9 +1241,11 @@
   task automatic run_abort_scan();
     longint result_delay;
     int     position;
+    int     reached;
     int     results;
     int     early_positions;
     int     late_positions;
+    bit     position_reached [ABORT_POSITIONS_MAX];
     configure_case();
     ready_mode = READY_ALWAYS;
     start_sweep(case_name);
@@ -1204,16 +1253,20 @@
     launch_stream_at(cycle + 8);
     finish_sweep(case_name);
     result_delay = result_cycle[15] - stream_first_cycle;
+    measure_clocks();
 
     // walk until three positions in a row let the result out, and require three before the first that does
+    for (int p = 0; p < ABORT_POSITIONS_MAX; p++)
+      position_reached[p] = 1'b0;
     early_positions = 0;
     late_positions = 0;
     position = ABORT_FIRST_POSITION;
     while (late_positions < 3) begin
       if (position - ABORT_FIRST_POSITION >= ABORT_POSITIONS_MAX)
         fail("ABORT scan: offset 15's result never entered the FIFO ahead of the ABORT");
-      abort_last_result(position, result_delay, results);
-      $display("ABORT at %0d cycles from the last result: %0d results", position, results);
+      abort_last_result(position, result_delay, reached, results);
+      position_reached[reached - ABORT_FIRST_POSITION] = 1'b1;
+      $display("ABORT at %0d cycles from the last result: %0d results", reached, results);
       if (results == 16)
         late_positions++;
       else if (late_positions == 0)
@@ -1222,6 +1275,9 @@
         late_positions = 0;
       position++;
     end
+    for (int p = ABORT_FIRST_POSITION; p < position; p++)
+      if (!position_reached[p - ABORT_FIRST_POSITION])
+        report_error($sformatf("ABORT scan: position %0d not reached", p));
     if (early_positions < 3)
       report_error($sformatf("ABORT scan: only %0d positions ahead of the window", early_positions));
     $display("ABORT scan: offset 15's result is kept from position %0d", position - late_positions);
