diff --git a/tb/cde_enable_probes.sv b/tb/cde_enable_probes.sv
new file mode 100644
--- /dev/null
+++ b/tb/cde_enable_probes.sv
@@ -0,0 +1,54 @@
+`timescale 1ns/1ps
+
+module cde_enable_probe #(
+  parameter int INDEX = 0
+) (
+  input logic clk,
+  input logic rst,
+  input logic enable
+);
+
+  longint cycle = 0;
+  int     count = 0;
+
+  initial
+    cde_enable_record::probes[INDEX]++;
+
+  always @(posedge clk)
+    cycle = cycle + 1;
+
+  // Taken in the low phase, where neither the enable nor the synchronous reset moves, so that the order of updates
+  // at a clock edge cannot change it. The reset forces every gate open, so cycles in reset are not counted.
+  always @(negedge clk) begin
+    if (rst === 1'b0 && enable !== 1'b0)
+      count++;
+    if (cycle < cde_enable_record::HISTORY)
+      cde_enable_record::enabled_until[INDEX][cycle] = count;
+  end
+
+endmodule
+
+// the enables whose cycles the specification gives
+bind cde_ifft cde_enable_probe #(.INDEX(cde_enable_record::TOP_ROW)) u_top_row_probe (
+  .clk    (clk),
+  .rst    (rst),
+  .enable (u_gate_top.enable)
+);
+
+bind cde_accum cde_enable_probe #(.INDEX(cde_enable_record::COPY_A)) u_copy_a_probe (
+  .clk    (clk),
+  .rst    (rst),
+  .enable (fft_on_a)
+);
+
+bind cde_accum cde_enable_probe #(.INDEX(cde_enable_record::COPY_B)) u_copy_b_probe (
+  .clk    (clk),
+  .rst    (rst),
+  .enable (fft_on_b)
+);
+
+bind cde_accum cde_enable_probe #(.INDEX(cde_enable_record::READ_DATA)) u_read_data_probe (
+  .clk    (clk),
+  .rst    (rst),
+  .enable (u_read_gate.enable)
+);
diff --git a/tb/cde_tb.sv b/tb/cde_tb.sv
--- a/tb/cde_tb.sv
+++ b/tb/cde_tb.sv
@@ -1,5 +1,26 @@
 `timescale 1ns/1ps
 
+// Enables inside u_ifft and u_accum whose enabled cycles the specification gives, recorded by the probes that
+// cde_enable_probes.sv binds into those units. That file reaches inside the design, so it belongs to a bench of the RTL
+// alone and not to one that also runs on the netlists, where neither unit exists.
+package cde_enable_record;
+
+  localparam int ENABLES   = 4;
+  localparam int TOP_ROW   = 0;
+  localparam int COPY_A    = 1;
+  localparam int COPY_B    = 2;
+  localparam int READ_DATA = 3;
+  localparam string NAMES [ENABLES] = '{"the FFT top-row gate", "the copy A select", "the copy B select",
+                                        "the read-data gate"};
+
+  // as long as the bench's watchdog
+  localparam int HISTORY = 400002;
+
+  int probes [ENABLES] = '{default: 0};
+  int enabled_until [ENABLES][HISTORY];
+
+endpackage
+
 module cde_tb;
 
   localparam logic [15:0] ADDR_ID           = 16'h0000;
@@ -15,7 +36,7 @@
   localparam logic [15:0] ADDR_IDLE         = 16'h0028;
   localparam logic [15:0] ADDR_CLIPPED      = 16'h002C;
 
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   localparam logic [31:0] BUSY       = 32'h001;
   localparam logic [31:0] CMD_BUSY   = 32'h002;
@@ -26,6 +47,7 @@
   localparam logic [31:0] CFG_ERROR  = 32'h400;
   localparam logic [31:0] LOST       = 32'h800;
   localparam logic [31:0] STICKY     = 32'hF00;
+  localparam logic [31:0] ENDED      = 32'h1000;
 
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] ABORT = 32'h2;
@@ -249,6 +271,10 @@
     reg_accept_time = reg_rise_time;
     reg_waited = waited;
     value = reg_rdata;
+    if (write) begin
+      follow_ended_write(address, data);
+      note_stop(address, data);
+    end
     reg_req = 1'b0;
     reg_we = 1'b0;
     reg_addr = 16'h0;
@@ -273,6 +299,100 @@
       report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
   endtask
 
+  // ENDED at every STATUS read
+  // The bench follows BUSY as the reads show it. A fall sets ENDED at an edge after the last read with BUSY = 1 and no
+  // later than the first read with BUSY = 0, so that read may show either value unless it comes one edge after the
+  // other. Following stops where a set could fall between reads that do not show it, and starts again when a sweep
+  // is started with the bit cleared.
+  bit     ended_followed = 1'b1;
+  logic   ended_value = 1'b0;
+  longint ended_busy_edge = -1;
+  bit     ended_start_unread = 1'b0;
+  bit     ended_clear_open = 1'b0;
+  bit     ended_reset_open = 1'b0;
+  longint ended_reset_edge = 0;
+
+  function automatic void follow_ended_from_zero();
+    ended_followed = 1'b1;
+    ended_value = 1'b0;
+    ended_busy_edge = -1;
+    ended_start_unread = 1'b0;
+    ended_clear_open = 1'b0;
+    ended_reset_open = 1'b0;
+  endfunction
+
+  function automatic void expect_ended(logic [31:0] status, string what, string when);
+    if (status[12] !== ended_value)
+      report_error($sformatf("%s: ENDED reads %b at reg_clk edge %0d%s, expected %b", what, status[12],
+                             reg_accept_edge, when, ended_value));
+  endfunction
+
+  function automatic void follow_ended_read(logic [31:0] status, string what);
+    bit busy;
+    if (!ended_followed)
+      return;
+    busy = status[0] === 1'b1;
+
+    // after a register reset that a sweep may outlast, and after a clearing write while BUSY read 1, a read with
+    // BUSY = 0 leaves the bit unknown, except the read at the fourth edge after the reset
+    if (ended_reset_open) begin
+      ended_reset_open = 1'b0;
+      if (!busy && reg_accept_edge != ended_reset_edge + 4) begin
+        ended_followed = 1'b0;
+        return;
+      end
+    end
+    if (ended_clear_open) begin
+      ended_clear_open = 1'b0;
+      if (!busy) begin
+        ended_followed = 1'b0;
+        return;
+      end
+    end
+
+    if (busy) begin
+      expect_ended(status, what, " with BUSY = 1");
+      ended_busy_edge = reg_accept_edge;
+      ended_start_unread = 1'b0;
+    end else if (ended_busy_edge >= 0) begin
+      if (reg_accept_edge == ended_busy_edge + 1)
+        expect_ended(status, what, ", the first read with BUSY = 0, one edge after BUSY read 1");
+      else if (ended_value)
+        expect_ended(status, what, " with BUSY = 0");
+      ended_value = 1'b1;
+      ended_busy_edge = -1;
+    end else
+      expect_ended(status, what, " with BUSY = 0");
+  endfunction
+
+  // A START while BUSY reads 0 may run a sweep that no read shows, so an ABORT or a core reset before BUSY reads 1
+  // leaves the bit unknown.
+  function automatic void follow_ended_write(logic [15:0] address, logic [31:0] data);
+    if (!ended_followed)
+      return;
+    if (address == ADDR_STATUS && data[12]) begin
+      ended_clear_open = ended_busy_edge >= 0 || ended_start_unread;
+      ended_value = 1'b0;
+    end
+    if (address == ADDR_CONTROL && data[1] && ended_start_unread)
+      ended_followed = 1'b0;
+    else if (address == ADDR_CONTROL && data[1:0] == 2'b01 && ended_busy_edge < 0)
+      ended_start_unread = 1'b1;
+  endfunction
+
+  always @(negedge rst_n)
+    if (ended_start_unread)
+      ended_followed = 1'b0;
+
+  // a register reset clears ENDED and the register side's last BUSY
+  always @(posedge reg_rst_n) begin
+    ended_reset_open = ended_followed && (ended_busy_edge >= 0 || ended_start_unread);
+    ended_reset_edge = reg_cycle;
+    ended_value = 1'b0;
+    ended_busy_edge = -1;
+    ended_clear_open = 1'b0;
+  end
+
   // STATUS by reg_clk edge after a reset input moves, filled by passes that read in alternate cycles
   localparam int TRACE_EDGES = 64;
   localparam int TRACE_FALL  = 0;
@@ -292,7 +412,7 @@
     end
   endfunction
 
-  task automatic read_status(output logic [31:0] status);
+  task automatic read_status(output logic [31:0] status, input string what = "STATUS read");
     longint distance;
     reg_read(ADDR_STATUS, status);
     distance = reg_accept_edge - trace_base;
@@ -304,11 +424,12 @@
       trace_read[trace_kind][distance] = 1'b1;
       trace_time[trace_kind][distance] = reg_accept_time - trace_base_time;
     end
+    follow_ended_read(status, what);
   endtask
 
   task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
     logic [31:0] status;
-    read_status(status);
+    read_status(status, what);
     if ((status & mask) !== expected)
       report_error($sformatf("%s: STATUS 0x%03h, expected 0x%03h under mask 0x%03h", what, status, expected, mask));
   endtask
@@ -319,7 +440,7 @@
     int reads;
     reads = 0;
     forever begin
-      read_status(status);
+      read_status(status, what);
       if ((status & mask) === expected)
         break;
       reads++;
@@ -329,9 +450,9 @@
     end
   endtask
 
-  task automatic clear_sticky();
-    reg_write(ADDR_STATUS, STICKY);
-    expect_status(STICKY, 32'h0, "sticky bits after W1C");
+  task automatic clear_sticky(input logic [31:0] also = 32'h0);
+    reg_write(ADDR_STATUS, STICKY | also);
+    expect_status(STICKY | also, 32'h0, "sticky bits after W1C");
   endtask
 
   task automatic wait_command_done(input string what);
@@ -708,6 +829,7 @@
   logic [63:0] held_data;
   bit          head_pending = 1'b0;
   longint      head_cycle;
+  bit          ready_held = 1'b0;
   longint      result_cycle [16];
 
   function automatic bit ready_value();
@@ -751,6 +873,8 @@
         report_error("result dropped or changed while res_ready was low");
       ready = ready_value();
       res_ready = ready;
+      if (!ready)
+        ready_held = 1'b0;
       if (res_valid === 1'b1 && !head_pending) begin
         head_pending = 1'b1;
         head_cycle = cycle;
@@ -827,6 +951,7 @@
     fakeram7_activity::edge_check = 1'b1;
     activity_on = 1'b1;
     memory_quiet = 1'b1;
+    arm_enables();
   endtask
 
   function automatic int reads_between(int macro_index, longint from, longint to);
@@ -954,8 +1079,161 @@
       expect_accesses(m, scoring_start, now, expected_reads[m], expected_writes[m], {what, " whole sweep"});
   endtask
 
+  // timed enables of u_ifft and u_accum, in RTL runs
+  // Each pass clocks the read-data register in 64 cycles, each two cycles ahead of a row write to the slot's copy.
+  // Each transform opens the top-row gate in its cycles 7 to 902 and gives its copy to the engine in cycles -1 to
+  // 1,035, at whose end the result enters the FIFO. Outside sweeps they stay off. A sweep that ABORT or a core reset
+  // stops is held to at most these counts.
+  localparam int READ_LOADS     = 64;
+  localparam int TOP_ROW_CYCLES = 896;
+  localparam int TOP_ROW_FIRST  = 7;
+  localparam int COPY_CYCLES    = 1037;
+
+  bit     enables_armed = 1'b0;
+  bit     sweep_stopped = 1'b0;
+  longint enables_from;
+  longint quiet_from;
+
+  function automatic void note_stop(logic [15:0] address, logic [31:0] data);
+    if (address == ADDR_CONTROL && data[1])
+      sweep_stopped = 1'b1;
+  endfunction
+
+  always @(negedge rst_n)
+    sweep_stopped = 1'b1;
+
+  // +enable_checks asks for the probes. Without them, as on a netlist, these enables rest on the equivalence proof.
+  task automatic arm_enables();
+    int bound;
+    bound = 0;
+    for (int e = 0; e < cde_enable_record::ENABLES; e++) begin
+      if (cde_enable_record::probes[e] > 1)
+        fail($sformatf("%0d probes of %s", cde_enable_record::probes[e], cde_enable_record::NAMES[e]));
+      bound += cde_enable_record::probes[e];
+    end
+    if (bound != 0 && bound != cde_enable_record::ENABLES)
+      fail($sformatf("%0d of the %0d enable probes bound", bound, cde_enable_record::ENABLES));
+    if (bound == 0 && $test$plusargs("enable_checks"))
+      fail("+enable_checks, but no enable probe is bound");
+    enables_armed = bound != 0;
+    quiet_from = cycle - 1;
+    if (enables_armed)
+      $display("timed enables of u_ifft and u_accum checked");
+    else
+      $display("timed enables of u_ifft and u_accum not checked, no probe bound");
+  endtask
+
+  function automatic int enabled_between(int index, longint from, longint to);
+    return cde_enable_record::enabled_until[index][to] - cde_enable_record::enabled_until[index][from];
+  endfunction
+
+  // enabled cycles from + 1 to to
+  function automatic void expect_enabled(int index, longint from, longint to, int expected, bit at_most,
+                                         string what);
+    int    counted;
+    string bound;
+    counted = enabled_between(index, from, to);
+    bound = at_most ? "at most " : "";
+    if (at_most ? counted > expected : counted != expected)
+      report_error($sformatf("%s: %s enabled in %0d of cycles %0d to %0d, expected %s%0d", what,
+                             cde_enable_record::NAMES[index], counted, from + 1, to, bound, expected));
+  endfunction
+
+  // enabled from first to last and in neither cycle beside them
+  function automatic void expect_enabled_span(int index, longint first, longint last, string what);
+    expect_enabled(index, first - 1, last, int'(last - first + 1), 1'b0, what);
+    expect_enabled(index, first - 2, first - 1, 0, 1'b0, what);
+    expect_enabled(index, last, last + 1, 0, 1'b0, what);
+  endfunction
+
+  function automatic void expect_enables_quiet(string what);
+    longint now;
+    if (!enables_armed)
+      return;
+    now = cycle - 1;
+    for (int e = 0; e < cde_enable_record::ENABLES; e++)
+      expect_enabled(e, quiet_from, now, 0, 1'b0, what);
+    quiet_from = now;
+  endfunction
+
+  function automatic longint next_record_end(int r, bit last_only);
+    for (int later = r + 1; later < slot_records; later++)
+      if (record_end[later] >= 0 && record_offset[later] >= 0 && (record_last[later] || !last_only))
+        return record_end[later];
+    return cycle - 1;
+  endfunction
+
+  task automatic check_enables();
+    longint now;
+    longint window_end;
+    longint arrival;
+    int     copy;
+    int     slots;
+    int     transforms [2];
+    string  label;
+    if (!enables_armed)
+      return;
+    now = cycle - 1;
+    slots = 0;
+    transforms = '{0, 0};
+    for (int r = 0; r < slot_records; r++) begin
+      if (record_end[r] < 0 || record_offset[r] < 0)
+        continue;
+      label = $sformatf("%s slot at cycle %0d", case_name, record_sob[r]);
+      copy = record_offset[r] % 2;
+      slots++;
+
+      // pass
+      window_end = record_end[r] + 256;
+      window_end = window_end < next_record_end(r, 1'b0) ? window_end : next_record_end(r, 1'b0);
+      expect_enabled(cde_enable_record::READ_DATA, record_end[r], window_end, READ_LOADS, sweep_stopped, label);
+      if (!sweep_stopped)
+        for (longint t = record_end[r] + 1; t <= window_end && t + 3 <= now; t++)
+          if (enabled_between(cde_enable_record::READ_DATA, t - 1, t) != 0
+              && writes_between(ACC + 2 * copy, t + 2, t + 3) + writes_between(ACC + 2 * copy + 1, t + 2, t + 3) != 1)
+            report_error($sformatf("%s: the read-data gate is enabled in cycle %0d, but copy %0d is not written %s",
+                                   label, t, copy, "two cycles later"));
+      if (!record_last[r])
+        continue;
+
+      // transform
+      transforms[copy]++;
+      window_end = record_end[r] + TRANSFORM_WINDOW;
+      window_end = window_end < next_record_end(r, 1'b1) ? window_end : next_record_end(r, 1'b1);
+      expect_enabled(cde_enable_record::TOP_ROW, record_end[r], window_end, TOP_ROW_CYCLES, sweep_stopped,
+                     {label, " transform"});
+      expect_enabled(cde_enable_record::COPY_A + copy, record_end[r], window_end, COPY_CYCLES, sweep_stopped,
+                     {label, " transform"});
+
+      // with res_ready held at 1 the FIFO is empty, so the result reaches the port at the end of cycle 1,035
+      if (!sweep_stopped && ready_held && record_offset[r] < results_seen) begin
+        arrival = result_cycle[record_offset[r]];
+        expect_enabled_span(cde_enable_record::COPY_A + copy, arrival - COPY_CYCLES, arrival - 1,
+                            {label, " transform, against its result"});
+        expect_enabled_span(cde_enable_record::TOP_ROW, arrival - COPY_CYCLES + 1 + TOP_ROW_FIRST,
+                            arrival - COPY_CYCLES + TOP_ROW_FIRST + TOP_ROW_CYCLES,
+                            {label, " transform, against its result"});
+      end
+    end
+
+    // whole sweep
+    expect_enabled(cde_enable_record::TOP_ROW, enables_from, now, TOP_ROW_CYCLES * (transforms[0] + transforms[1]),
+                   sweep_stopped, {case_name, " sweep"});
+    expect_enabled(cde_enable_record::COPY_A, enables_from, now, COPY_CYCLES * transforms[0], sweep_stopped,
+                   {case_name, " sweep"});
+    expect_enabled(cde_enable_record::COPY_B, enables_from, now, COPY_CYCLES * transforms[1], sweep_stopped,
+                   {case_name, " sweep"});
+    expect_enabled(cde_enable_record::READ_DATA, enables_from, now, READ_LOADS * slots, sweep_stopped,
+                   {case_name, " sweep"});
+    quiet_from = now;
+  endtask
+
   // sweep steps
   task automatic begin_scoring(input int limit);
+    expect_enables_quiet("between sweeps");
+    enables_from = cycle - 1;
+    sweep_stopped = 1'b0;
+    ready_held = ready_mode == READY_ALWAYS;
     scoring = 1'b1;
     memory_quiet = 1'b0;
     scoring_start = cycle;
@@ -966,6 +1244,7 @@
   endtask
 
   task automatic end_scoring();
+    check_enables();
     scoring = 1'b0;
     tracker_on = 1'b0;
     memory_quiet = activity_on;
@@ -991,9 +1270,13 @@
     return stream_cycles() + 6000;
   endfunction
 
+  longint sweep_start_edge;
+
   task automatic start_sweep(input string what);
-    clear_sticky();
+    clear_sticky(ENDED);
+    follow_ended_from_zero();
     reg_write(ADDR_CONTROL, START);
+    sweep_start_edge = reg_accept_edge;
     wait_command_done({what, " START handshake"});
     expect_status(STICKY, STARTED, {what, " START accepted"});
     wait_status(BUSY, BUSY, 0, 50, {what, " BUSY after START"});
@@ -1128,6 +1411,78 @@
       fail($sformatf("ID reads 0x%08h, revision %0d instead of %0d", id, id[7:4], REVISION));
   endtask
 
+  // ENDED at every edge around a fall of BUSY
+  // A pass reads STATUS back to back at edges of one parity after a base edge, until BUSY reads 0 and once more. Two
+  // sweeps that end alike, read with either parity, hold every edge between them.
+  longint fall_busy_last [2];
+  longint fall_idle_first [2];
+  logic   fall_ended_first [2];
+  logic   fall_ended_next [2];
+
+  task automatic read_fall(input longint base, input int parity, input string what);
+    logic [31:0] status;
+    int reads;
+    fall_busy_last[parity] = -1;
+    fall_idle_first[parity] = -1;
+    @(negedge reg_clk);
+    while ((reg_cycle + 1 - base) % 2 != parity)
+      @(negedge reg_clk);
+    reg_drive_now = 1'b1;
+    reads = 0;
+    forever begin
+      read_status(status, what);
+      if ((reg_accept_edge - base) % 2 != parity)
+        fail($sformatf("%s: STATUS read at reg_clk edge %0d, off the pass's parity", what, reg_accept_edge - base));
+      if (fall_idle_first[parity] >= 0) begin
+        fall_ended_next[parity] = status[12];
+        break;
+      end
+      if ((status & BUSY) != 0)
+        fall_busy_last[parity] = reg_accept_edge - base;
+      else begin
+        fall_idle_first[parity] = reg_accept_edge - base;
+        fall_ended_first[parity] = status[12];
+      end
+      reads++;
+      if (reads > 1000)
+        fail($sformatf("%s: BUSY still reads 1 after %0d reads", what, reads));
+    end
+  endtask
+
+  // BUSY must read 1 up to one edge and 0 from the next, edge n, and ENDED 0 at edge n and 1 from edge n + 1
+  function automatic longint check_fall(string what);
+    longint fall;
+    int     at_fall;
+    for (int parity = 0; parity < 2; parity++)
+      if (fall_busy_last[parity] < 0 || fall_idle_first[parity] < 0) begin
+        report_error($sformatf("%s: the pass of parity %0d never read BUSY = 1", what, parity));
+        return -1;
+      end
+    at_fall = fall_idle_first[0] < fall_idle_first[1] ? 0 : 1;
+    fall = fall_idle_first[at_fall];
+    if (fall_busy_last[1 - at_fall] != fall - 1 || fall_idle_first[1 - at_fall] != fall + 1)
+      report_error($sformatf("%s: BUSY reads 0 from edge %0d in a pass, and 1 at edge %0d and 0 at edge %0d in the %s",
+                             what, fall, fall_busy_last[1 - at_fall], fall_idle_first[1 - at_fall], "other"));
+    if (fall_ended_first[at_fall] !== 1'b0)
+      report_error($sformatf("%s: ENDED reads %b at edge %0d, the first read with BUSY = 0", what,
+                             fall_ended_first[at_fall], fall));
+    if (fall_ended_first[1 - at_fall] !== 1'b1)
+      report_error($sformatf("%s: ENDED reads %b at edge %0d, one edge after the first read with BUSY = 0", what,
+                             fall_ended_first[1 - at_fall], fall + 1));
+    for (int parity = 0; parity < 2; parity++)
+      if (fall_ended_next[parity] !== 1'b1)
+        report_error($sformatf("%s: ENDED reads %b at edge %0d", what, fall_ended_next[parity],
+                               fall_idle_first[parity] + 2));
+    $display("%s: BUSY reads 0 from reg_clk edge %0d after the base, ENDED 1 from edge %0d", what, fall, fall + 1);
+    return fall;
+  endfunction
+
+  // the end of a sweep by its last result, from the START's acknowledge
+  task automatic read_last_result(input int parity, input string what);
+    wait_offset_end(15, what);
+    read_fall(sweep_start_edge, parity, {what, " end of sweep"});
+  endtask
+
   // runs
   task automatic run_plain();
     configure_case();
@@ -1310,7 +1665,7 @@
     start_sweep("back_pressure first");
     begin_scoring(16);
     launch_stream();
-    wait_sweep_end("back_pressure first");
+    read_last_result(0, "back_pressure first");
     stop_stream();
     wait_cycles(20);
     if (res_valid !== 1'b1 || res_data !== case_mem[32])
@@ -1332,11 +1687,12 @@
     start_sweep("back_pressure second");
     begin_scoring(16);
     launch_stream();
-    wait_sweep_end("back_pressure second");
+    read_last_result(1, "back_pressure second");
     stop_stream();
     wait_cycles(20);
     expect_status(RESULTS | BUSY, RESULTS, "back_pressure second sweep held");
     expect_clipped(clip_mask, "back_pressure second at the end of the sweep");
+    void'(check_fall("back_pressure, ENDED at the last result"));
 
     // a START out of range while results wait is refused for both reasons
     reg_write(ADDR_BLOCK_COUNT, 32'h0);
@@ -1677,6 +2033,8 @@
     overlap_resets(1'b1, "core reset, then register reset");
     overlap_resets(1'b0, "register reset, then core reset");
 
+    ended_core_reset();
+
     // full sweep after all of them
     configure_case();
     run_sweep("core_reset final");
@@ -1906,6 +2264,7 @@
     clear_sticky();
 
     clipped_abort();
+    ended_abort_collisions();
   endtask
 
   // CLIPPED during a sweep
@@ -2088,6 +2447,145 @@
     run_sweep("reg_reset after the ABORTs");
   endtask
 
+  // ENDED where a sweep that ABORT stops meets writes of STATUS, a register reset and further STARTs. These sweeps
+  // run with no stream, so that ABORT alone ends them.
+  task automatic start_streamless(input string what);
+    reg_write(ADDR_CONTROL, START);
+    wait_command_done({what, " START"});
+    wait_status(BUSY, BUSY, 0, 50, {what, " BUSY after START"});
+  endtask
+
+  task automatic abort_streamless(input string what);
+    reg_write(ADDR_CONTROL, ABORT);
+    wait_command_done({what, " ABORT"});
+    wait_status(BUSY, 32'h0, 0, 20, {what, " BUSY after ABORT"});
+  endtask
+
+  task automatic ended_abort_collisions();
+    logic [31:0] status;
+    longint fall;
+    longint target;
+    string  what;
+
+    // every edge around the fall, over two sweeps
+    for (int parity = 0; parity < 2; parity++) begin
+      what = $sformatf("ENDED after ABORT, pass %0d", parity);
+      start_sweep(what);
+      reg_write(ADDR_CONTROL, ABORT);
+      read_fall(reg_accept_edge, parity, what);
+    end
+    fall = check_fall("ENDED after ABORT");
+    if (fall < 2)
+      fail("ENDED after ABORT: no edge for the writes that meet the set");
+
+    // a write of 1 to ENDED one edge before, at and one edge after the edge that sets it
+    for (int shift = -1; shift <= 1; shift++) begin
+      what = $sformatf("ENDED written %0d reg_clk cycles after the edge that sets it", shift);
+      start_sweep(what);
+      reg_write(ADDR_CONTROL, ABORT);
+      target = reg_accept_edge + fall + shift;
+      while (reg_cycle < target - 1)
+        @(negedge reg_clk);
+      reg_drive_now = 1'b1;
+      reg_write(ADDR_STATUS, ENDED);
+      if (reg_accept_edge != target)
+        fail($sformatf("%s: taken at reg_clk edge %0d, meant for %0d", what, reg_accept_edge, target));
+      wait_status(BUSY, 32'h0, 0, 20, what);
+      read_status(status, what);
+      if (((status & ENDED) != 0) != (shift <= 0))
+        report_error($sformatf("%s: ENDED reads %0d", what, (status & ENDED) != 0));
+    end
+
+    // an ABORT with no sweep, and writes of the other sticky bits and of 0, leave ENDED at 1
+    what = "ENDED with no sweep";
+    start_sweep(what);
+    abort_streamless(what);
+    expect_status(ENDED, ENDED, {what, ", after ABORT"});
+    reg_write(ADDR_CONTROL, ABORT);
+    wait_command_done({what, ", ABORT while no sweep runs"});
+    expect_status(BUSY | ENDED, ENDED, {what, ", after an ABORT while no sweep runs"});
+    reg_write(ADDR_STATUS, STICKY);
+    expect_status(STICKY | ENDED, ENDED, {what, ", after a write of the other sticky bits"});
+    reg_write(ADDR_STATUS, 32'h0);
+    expect_status(ENDED, ENDED, {what, ", after a write of 0"});
+
+    // a START with ENDED at 1 leaves it through the sweep, a register reset during the sweep clears it, and the end
+    // of the sweep sets it again
+    what = "START with ENDED at 1";
+    start_streamless(what);
+    expect_status(STARTED | BUSY | ENDED, STARTED | BUSY | ENDED, what);
+    register_reset(3);
+    expect_status(BUSY | ENDED, BUSY, "ENDED after a register reset during a sweep");
+    abort_streamless("ENDED at the end of a sweep after a register reset");
+    expect_status(ENDED, ENDED, "ENDED at the end of a sweep after a register reset");
+
+    // back-to-back sweeps, with and without clearing ENDED between them
+    what = "second sweep without clearing ENDED";
+    start_streamless(what);
+    expect_status(BUSY | ENDED, BUSY | ENDED, what);
+    abort_streamless(what);
+    expect_status(ENDED, ENDED, what);
+    reg_write(ADDR_STATUS, ENDED);
+    expect_status(ENDED, 32'h0, "ENDED cleared between two sweeps");
+    what = "second sweep after clearing ENDED";
+    start_streamless(what);
+    expect_status(BUSY | ENDED, BUSY, what);
+    abort_streamless(what);
+    expect_status(ENDED, ENDED, what);
+
+    // refused STARTs set nothing: one for its range, and one while a sweep runs, whose own end then sets the bit
+    reg_write(ADDR_STATUS, STICKY | ENDED);
+    reg_write(ADDR_BLOCK_COUNT, 32'h0);
+    reg_write(ADDR_CONTROL, START);
+    wait_command_done("START refused for its range");
+    expect_status(STICKY | BUSY | ENDED, CFG_ERROR, "START refused for its range");
+    repeat (20)
+      @(negedge reg_clk);
+    expect_status(BUSY | ENDED, 32'h0, "20 cycles after a START refused for its range");
+    reg_write(ADDR_BLOCK_COUNT, 32'd6);
+    start_streamless("ENDED and a START while a sweep runs");
+    reg_write(ADDR_CONTROL, START);
+    wait_command_done("START refused while a sweep runs");
+    expect_status(REFUSED | BUSY | ENDED, REFUSED | BUSY, "START refused while a sweep runs");
+    abort_streamless("ENDED at the end of a sweep that refused a START");
+    expect_status(ENDED, ENDED, "ENDED at the end of a sweep that refused a START");
+
+    // a register reset clears it
+    register_reset(3);
+    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after a register reset with ENDED at 1");
+  endtask
+
+  // ENDED when a core reset stops a sweep, at every edge over two sweeps, and across core resets with no sweep
+  task automatic idle_core_reset(input logic [31:0] expected, input string what);
+    @(negedge reg_clk);
+    rst_n = 1'b0;
+    res_quiet = 1'b1;
+    wait_status(CORE_RESET, CORE_RESET, 0, 20, what);
+    expect_status(BUSY | ENDED, expected, {what, ", during the reset"});
+    core_reset_end();
+    wait_status(CORE_RESET, 32'h0, 0, 100, {what, ", CORE_RESET after the reset"});
+    expect_status(BUSY | ENDED, expected, {what, ", after the reset"});
+  endtask
+
+  task automatic ended_core_reset();
+    string what;
+    for (int parity = 0; parity < 2; parity++) begin
+      what = $sformatf("ENDED after a core reset, pass %0d", parity);
+      start_sweep(what);
+      @(negedge reg_clk);
+      rst_n = 1'b0;
+      res_quiet = 1'b1;
+      read_fall(reg_cycle, parity, what);
+      core_reset_end();
+      wait_status(CORE_RESET, 32'h0, 0, 100, {what, ", CORE_RESET after the reset"});
+      expect_status(BUSY | ENDED, ENDED, {what, ", after the reset"});
+    end
+    void'(check_fall("ENDED after a core reset"));
+    idle_core_reset(ENDED, "ENDED at 1 and a core reset with no sweep");
+    reg_write(ADDR_STATUS, ENDED);
+    idle_core_reset(32'h0, "ENDED at 0 and a core reset with no sweep");
+  endtask
+
   // top sequence
   initial begin
     error_count = 0;
@@ -2166,6 +2664,7 @@
     else
       fail($sformatf("unknown test %s", test_name));
 
+    expect_enables_quiet("after the last sweep");
     $display("FIGURE cycles %0d", cycle);
     if (error_count != 0)
       fail(first_error);
@@ -2174,3 +2673,4 @@
   end
 
 endmodule
+
