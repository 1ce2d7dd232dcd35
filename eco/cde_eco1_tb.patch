diff --git a/tb/cde_ifft_tb.sv b/tb/cde_ifft_tb.sv
--- a/tb/cde_ifft_tb.sv
+++ b/tb/cde_ifft_tb.sv
@@ -6,7 +6,7 @@ module cde_ifft_tb;
   localparam int POINTS = 256;
   localparam int TRANSFORM_LIMIT = 1400;
   localparam int IDLE_CHECK_CYCLES = 1500;
-  localparam longint WATCHDOG_CYCLES = 100000;
+  localparam longint WATCHDOG_CYCLES = 200000;
 
   // loaded over every word before the files are read, to find where they end
   localparam logic [71:0] RESULT_UNSET = '1;
@@ -38,6 +38,7 @@ module cde_ifft_tb;
   logic [7:0]   out_lag1;
   logic         result_valid;
   logic [63:0]  result_data;
+  logic         input_clipped;
 
   cde_ifft u_ifft (
     .clk        (clk),
@@ -62,7 +63,8 @@ module cde_ifft_tb;
     .out_point1 (out_point1),
     .out_lag0   (out_lag0),
     .out_lag1   (out_lag1),
-    .out_last   (out_last)
+    .out_last   (out_last),
+    .input_clipped (input_clipped)
   );
 
   cde_peak u_peak (
@@ -154,6 +156,26 @@ module cde_ifft_tb;
         fail($sformatf("vector %0d has shift %0d", index, results[index][71:64]));
   endtask
 
+  // a component clips when its scaled sum lies outside 16 bits, before the saturation that follows
+  function automatic bit sum_clips(input logic [31:0] value, input int shift_value);
+    logic signed [33:0] scaled;
+    scaled = $signed({{2{value[31]}}, value});
+    if (shift_value > 0)
+      scaled = scaled + (34'sd1 <<< (shift_value - 1));
+    scaled = scaled >>> shift_value;
+    return scaled > 34'sd32767 || scaled < -34'sd32768;
+  endfunction
+
+  function automatic bit vector_clips(input int index);
+    int shift_value;
+    shift_value = int'(results[index][68:64]);
+    for (int q = 0; q < POINTS; q++)
+      if (sum_clips(sums[index * POINTS + q][31:0], shift_value)
+          || sum_clips(sums[index * POINTS + q][63:32], shift_value))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   // cycle count and watchdog
   always @(posedge clk) begin
     cycle <= cycle + 1;
@@ -163,7 +185,9 @@ module cde_ifft_tb;
 
   // scoring of the engine outputs
   bit          scoring = 1'b0;
+  bit          clip_only = 1'b0;
   bit          idle_expected = 1'b0;
+  int          clip_cycles;
   int          current;
   int          output_count;
   int          result_count;
@@ -186,8 +210,10 @@ module cde_ifft_tb;
         if (idle_expected)
           report_error("out_valid while the engine should be idle");
       end else begin
-        check_point(out_lag0, out_point0);
-        check_point(out_lag1, out_point1);
+        if (!clip_only) begin
+          check_point(out_lag0, out_point0);
+          check_point(out_lag1, out_point1);
+        end
         if (out_last !== (output_count == POINTS / 2 - 1))
           report_error($sformatf("vector %0d: out_last %b at output pair %0d", current, out_last, output_count));
         output_count++;
@@ -200,12 +226,23 @@ module cde_ifft_tb;
       end else begin
         result_count++;
         result_cycle = cycle;
-        if (result_data !== results[current][63:0])
+        if (!clip_only && result_data !== results[current][63:0])
           report_error($sformatf("vector %0d: result %h, expected %h", current, result_data, results[current][63:0]));
       end
     end
   end
 
+  // input_clipped counts only while a transform is scored, and must stay low once the engine is meant to be idle,
+  // from the edge after an abort or reset on
+  always @(posedge clk) begin
+    if (!rst && input_clipped === 1'b1) begin
+      if (scoring)
+        clip_cycles++;
+      else if (idle_expected)
+        report_error("input_clipped while the engine should be idle");
+    end
+  end
+
   // port rules
   bit reset_seen = 1'b0;
 
@@ -214,7 +251,7 @@ module cde_ifft_tb;
       reset_seen <= 1'b1;
     if (reset_seen) begin
       if ($isunknown({busy, engine_ce[0], engine_we[0], engine_addr[0], engine_ce[1], engine_we[1], engine_addr[1],
-                      out_valid, out_last, result_valid}))
+                      out_valid, out_last, result_valid, input_clipped}))
         report_error("control output unknown after reset");
       if (out_valid === 1'b1 && $isunknown({out_point0, out_point1, out_lag0, out_lag1}))
         report_error("unknown point with out_valid");
@@ -269,10 +306,13 @@ module cde_ifft_tb;
   task automatic run_vector(input int index);
     longint start_cycle;
     int     cycles;
+    bit     clips;
     load_sums(index);
     current = index;
+    clips = vector_clips(index);
     output_count = 0;
     result_count = 0;
+    clip_cycles = 0;
     for (int n = 0; n < POINTS; n++)
       lag_seen[n] = 1'b0;
     scoring = 1'b1;
@@ -289,10 +329,75 @@ module cde_ifft_tb;
     end
     if (busy !== 1'b0)
       report_error($sformatf("vector %0d: busy after its result", index));
+    if ((clip_cycles != 0) != clips)
+      report_error($sformatf("vector %0d: input_clipped high in %0d cycles, expected %s", index, clip_cycles,
+                             clips ? "some" : "none"));
+    if (clip_only)
+      return;
     cycles = int'(result_cycle - start_cycle);
     cycles_min = cycles < cycles_min ? cycles : cycles_min;
     cycles_max = cycles > cycles_max ? cycles : cycles_max;
-    $display("vector %0d: lag %0d, result after %0d cycles", index, results[index][59:52], cycles);
+    $display("vector %0d: lag %0d, result after %0d cycles%s", index, results[index][59:52], cycles,
+             clips ? ", input clipped" : "");
+  endtask
+
+  // Sums at the scaling limits, typed from the specification's arithmetic: for each shift the largest sum that
+  // stays inside and the smallest that clips, on each side. At SHIFT = 16 no 32-bit sum clips below zero.
+  localparam int SCRATCH = MAX_CASES - 1;
+  localparam int LIMIT_SHIFTS = 4;
+  localparam int LIMIT_SHIFT [LIMIT_SHIFTS] = '{0, 1, 4, 16};
+  localparam logic [31:0] KEEP_HIGH [LIMIT_SHIFTS] = '{32'd32767, 32'd65534, 32'd524279, 32'h7FFF_7FFF};
+  localparam logic [31:0] KEEP_LOW [LIMIT_SHIFTS] = '{-32'sd32768, -32'sd65537, -32'sd524296, 32'h8000_0000};
+  localparam logic [31:0] CLIP_HIGH [LIMIT_SHIFTS] = '{32'd32768, 32'd65535, 32'd524280, 32'h7FFF_8000};
+  localparam logic [31:0] CLIP_LOW [LIMIT_SHIFTS] = '{-32'sd32769, -32'sd65538, -32'sd524297, 32'h0};
+
+  // every bin at the limits that stay inside (or that clip), I and Q of opposite signs, and one component of one bin
+  // replaced
+  task automatic stage_limits(input int limit, input int bin, input bit quadrature, input logic [31:0] value,
+                              input bit replace, input bit all_clip = 1'b0);
+    logic [31:0] high;
+    logic [31:0] low;
+    high = all_clip ? CLIP_HIGH[limit] : KEEP_HIGH[limit];
+    low = all_clip ? CLIP_LOW[limit] : KEEP_LOW[limit];
+    for (int q = 0; q < POINTS; q++) begin
+      sums[SCRATCH * POINTS + q][31:0] = q % 2 == 0 ? high : low;
+      sums[SCRATCH * POINTS + q][63:32] = q % 2 == 0 ? low : high;
+    end
+    if (replace) begin
+      if (quadrature)
+        sums[SCRATCH * POINTS + bin][63:32] = value;
+      else
+        sums[SCRATCH * POINTS + bin][31:0] = value;
+    end
+    results[SCRATCH] = {3'b0, 5'(LIMIT_SHIFT[limit]), 64'h0};
+  endtask
+
+  task automatic run_limit(input int limit, input int bin, input bit quadrature, input logic [31:0] value,
+                           input bit replace, input bit clips);
+    stage_limits(limit, bin, quadrature, value, replace);
+    if (vector_clips(SCRATCH) != clips)
+      fail($sformatf("the bench's limits at shift %0d disagree with its own clip rule", LIMIT_SHIFT[limit]));
+    clip_only = 1'b1;
+    run_vector(SCRATCH);
+    clip_only = 1'b0;
+    $display("shift %0d: %s, input_clipped in %0d cycles", LIMIT_SHIFT[limit],
+             replace ? $sformatf("%s of bin %0d = 0x%08h", quadrature ? "Q" : "I", bin, value) : "every bin inside",
+             clip_cycles);
+  endtask
+
+  task automatic run_limits();
+    for (int limit = 0; limit < LIMIT_SHIFTS; limit++) begin
+      run_limit(limit, 0, 1'b0, 32'h0, 1'b0, 1'b0);
+      run_limit(limit, 255, 1'b0, CLIP_HIGH[limit], 1'b1, 1'b1);
+      run_limit(limit, 0, 1'b1, CLIP_HIGH[limit], 1'b1, 1'b1);
+      if (LIMIT_SHIFT[limit] < 16) begin
+        run_limit(limit, 128, 1'b0, CLIP_LOW[limit], 1'b1, 1'b1);
+        run_limit(limit, 255, 1'b1, CLIP_LOW[limit], 1'b1, 1'b1);
+      end else begin
+        run_limit(limit, 37, 1'b0, 32'h7FFF_FFFF, 1'b1, 1'b1);
+        run_limit(limit, 200, 1'b1, 32'h7FFF_FFFF, 1'b1, 1'b1);
+      end
+    end
   endtask
 
   // abort or reset in mid-transform, after which nothing may come out
@@ -355,6 +460,15 @@ module cde_ifft_tb;
     interrupt_vector(7, 1000, 1'b1);
     run_vector(0);
 
+    // input scaling at its limits, then aborts and resets while every sum clips, from the first read of the
+    // transform to past its first stage, and a transform without clipping after them
+    run_limits();
+    for (int after = 0; after <= 160; after += 10) begin
+      stage_limits(1, 0, 1'b0, 32'h0, 1'b0, 1'b1);
+      interrupt_vector(SCRATCH, after, after % 40 == 30);
+    end
+    run_vector(13);
+
     $display("start to result %0d to %0d cycles", cycles_min, cycles_max);
     if (cycles_max > TRANSFORM_LIMIT)
       report_error($sformatf("a transform took %0d cycles, over %0d", cycles_max, TRANSFORM_LIMIT));
diff --git a/tb/cde_tb.sv b/tb/cde_tb.sv
--- a/tb/cde_tb.sv
+++ b/tb/cde_tb.sv
@@ -13,6 +13,9 @@ module cde_tb;
   localparam logic [15:0] ADDR_SKIPPED      = 16'h0020;
   localparam logic [15:0] ADDR_DROPPED      = 16'h0024;
   localparam logic [15:0] ADDR_IDLE         = 16'h0028;
+  localparam logic [15:0] ADDR_CLIPPED      = 16'h002C;
+
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam logic [31:0] BUSY       = 32'h001;
   localparam logic [31:0] CMD_BUSY   = 32'h002;
@@ -28,6 +31,7 @@ module cde_tb;
   localparam logic [31:0] ABORT = 32'h2;
 
   localparam logic [63:0] CASE_TAG = 64'hCDE0CA5E00000001;
+  localparam logic [63:0] REVISION_TAG = 64'hCDE0CA5E00010001;
 
   localparam int PATTERN_FULL   = 1;
   localparam int PATTERN_BINS   = 2;
@@ -144,6 +148,8 @@ module cde_tb;
   string       case_name;
   string       case_dir;
   logic [63:0] case_mem [0:63];
+  logic [63:0] revision_mem [0:3];
+  logic [15:0] clip_mask;
   int          lanes;
   int          band_edge;
   int          spacing;
@@ -171,6 +177,13 @@ module cde_tb;
       fail($sformatf("%s has no case tag in word 0", path));
     if (case_mem[31] !== 64'(lanes))
       fail($sformatf("%s is for %0d lanes, not %0d", path, case_mem[31], lanes));
+    path = $sformatf("%s/%s_l%0d_rev1.mem", case_dir, case_name, lanes);
+    for (int i = 0; i < 4; i++)
+      revision_mem[i] = '0;
+    $readmemh(path, revision_mem);
+    if (revision_mem[0] !== REVISION_TAG || revision_mem[1] !== 64'(lanes) || revision_mem[2][63:16] !== '0)
+      fail($sformatf("%s is not the revision 1 file of %0d lanes", path, lanes));
+    clip_mask = revision_mem[2][15:0];
     band_edge      = int'(case_mem[1]);
     spacing        = int'(case_mem[2]);
     offset_first   = int'(case_mem[3][8:0]);
@@ -190,8 +203,9 @@ module cde_tb;
     for (int e = 0; e < short_entries; e++)
       if (case_mem[14 + e][31:0] == 0 || case_mem[14 + e][31:0] > 128)
         fail($sformatf("%s has a short block of length %0d", path, case_mem[14 + e][31:0]));
-    $display("case %s: E=%0d S=%0d OFFSET_FIRST=%0d N=%0d SHIFT=%0d L=%0d, %0d blocks",
-             case_name, band_edge, spacing, $signed(case_mem[3][8:0]), block_count, input_shift, lanes, blocks_to_send);
+    $display("case %s: E=%0d S=%0d OFFSET_FIRST=%0d N=%0d SHIFT=%0d L=%0d, %0d blocks, CLIPPED 0x%04h",
+             case_name, band_edge, spacing, $signed(case_mem[3][8:0]), block_count, input_shift, lanes, blocks_to_send,
+             clip_mask);
   endtask
 
   // register port driver
@@ -363,6 +377,22 @@ module cde_tb;
     expect_register(ADDR_SKIPPED, 32'h0, what);
     expect_register(ADDR_DROPPED, 32'h0, what);
     expect_register(ADDR_IDLE, 32'h0, what);
+    expect_register(ADDR_CLIPPED, 32'h0, what);
+  endtask
+
+  task automatic read_clipped(output logic [15:0] value, input string what);
+    logic [31:0] word;
+    reg_read(ADDR_CLIPPED, word);
+    if (word[31:16] !== 16'h0)
+      report_error($sformatf("%s: CLIPPED reads 0x%08h, with bits above 15", what, word));
+    value = word[15:0];
+  endtask
+
+  task automatic expect_clipped(input logic [15:0] expected, input string what);
+    logic [15:0] value;
+    read_clipped(value, what);
+    if (value !== expected)
+      report_error($sformatf("%s: CLIPPED reads 0x%04h, expected 0x%04h", what, value, expected));
   endtask
 
   // register port checks
@@ -523,6 +553,7 @@ module cde_tb;
   int     capture_interval_max;
   longint offset_end_cycle [16];
   bit     offset_ended [16];
+  bit     offset_last_ended [16];
   longint event_cycle [4][EVENT_LIMIT];
   int     event_count [4];
   int     slot_records;
@@ -575,6 +606,7 @@ module cde_tb;
     for (int k = 0; k < 16; k++) begin
       offset_end_cycle[k] = 0;
       offset_ended[k] = 1'b0;
+      offset_last_ended[k] = 1'b0;
     end
     for (int kind = 0; kind < 4; kind++)
       event_count[kind] = 0;
@@ -649,6 +681,8 @@ module cde_tb;
     pass_end_cycle = cycle;
     offset_end_cycle[offset] = cycle;
     offset_ended[offset] = 1'b1;
+    if (slot_records > 0 && slot_records <= SLOT_LIMIT && record_last[slot_records - 1])
+      offset_last_ended[offset] = 1'b1;
     if (last_active_block >= 0 && block_number - last_active_block > capture_interval_max)
       capture_interval_max = block_number - last_active_block;
     last_active_block = block_number;
@@ -956,6 +990,7 @@ module cde_tb;
     wait_command_done({what, " START handshake"});
     expect_status(STICKY, STARTED, {what, " START accepted"});
     wait_status(BUSY, BUSY, 0, 50, {what, " BUSY after START"});
+    expect_clipped(16'h0, {what, " right after an accepted START"});
     res_quiet = 1'b0;
   endtask
 
@@ -1018,6 +1053,7 @@ module cde_tb;
     wait_sweep_end(what);
     stop_stream();
     check_counters(what);
+    expect_clipped(clip_mask, {what, " at the end of the sweep"});
     wait_cycles(200);
     if (results_seen != 16)
       report_error($sformatf("%s: %0d results, expected 16", what, results_seen));
@@ -1079,8 +1115,10 @@ module cde_tb;
     logic [31:0] id;
     reg_read(ADDR_ID, id);
     lanes = int'(id[3:0]);
-    if (id[31:4] !== 28'hCDE1000 || (lanes != 2 && lanes != 4))
+    if (id[31:8] !== 24'hCDE100 || (lanes != 2 && lanes != 4))
       fail($sformatf("ID reads 0x%08h", id));
+    if (id[7:4] !== REVISION)
+      fail($sformatf("ID reads 0x%08h, revision %0d instead of %0d", id, id[7:4], REVISION));
   endtask
 
   // runs
@@ -1191,6 +1229,8 @@ module cde_tb;
 
   task automatic run_full_scale();
     run_plain();
+    refuse_configuration(band_edge, spacing, block_count, 17, "SHIFT=17 after a clipping sweep");
+    expect_clipped(clip_mask, "full_scale after a START refused for its range");
     load_case("stage_saturation");
     run_plain();
   endtask
@@ -1221,6 +1261,7 @@ module cde_tb;
     wait_sweep_end("workload");
     stop_stream();
     check_counters("workload");
+    expect_clipped(clip_mask, "workload at the end of the sweep");
     wait_cycles(200);
     if (results_seen != 16)
       report_error($sformatf("workload: %0d results, expected 16", results_seen));
@@ -1268,7 +1309,9 @@ module cde_tb;
     if (res_valid !== 1'b1 || res_data !== case_mem[32])
       report_error("back_pressure: the first result does not wait at the port");
     expect_status(RESULTS | BUSY, RESULTS, "back_pressure 16 results held");
+    expect_clipped(clip_mask, "back_pressure first at the end of the sweep");
     start_refused(REFUSED, "START while results wait");
+    expect_clipped(clip_mask, "back_pressure after a START refused while results wait");
     clear_sticky();
     ready_mode = READY_SLOW;
     wait_results(16, 2000, "back_pressure drain");
@@ -1286,6 +1329,7 @@ module cde_tb;
     stop_stream();
     wait_cycles(20);
     expect_status(RESULTS | BUSY, RESULTS, "back_pressure second sweep held");
+    expect_clipped(clip_mask, "back_pressure second at the end of the sweep");
 
     // a START out of range while results wait is refused for both reasons
     reg_write(ADDR_BLOCK_COUNT, 32'h0);
@@ -1537,6 +1581,8 @@ module cde_tb;
     logic [31:0] value;
     int reads;
 
+    clipped_core_reset();
+
     // core reset in mid-traffic, with results leaving the port
     configure_case();
     ready_mode = READY_SLOW;
@@ -1646,12 +1692,13 @@ module cde_tb;
     expect_register(ADDR_BLOCK_COUNT, 32'hFFFF, "BLOCK_COUNT width");
     expect_register(ADDR_SHIFT, 32'h1F, "SHIFT width");
     reg_write(ADDR_ID, 32'h0);
-    expect_register(ADDR_ID, 32'hCDE1_0000 | 32'(lanes), "ID after a write");
+    expect_register(ADDR_ID, 32'hCDE1_0000 | 32'(REVISION) << 4 | 32'(lanes), "ID after a write");
     reg_write(ADDR_SKIPPED, 32'hFFFF);
     reg_write(ADDR_IDLE, 32'hFFFF);
+    reg_write(ADDR_CLIPPED, 32'hFFFF_FFFF);
     expect_counters_zero("counters after a write");
-    reg_write(16'h002C, 32'hFFFF_FFFF);
-    expect_register(16'h002C, 32'h0, "unlisted address 0x2C");
+    reg_write(16'h0030, 32'hFFFF_FFFF);
+    expect_register(16'h0030, 32'h0, "unlisted address 0x30");
     reg_write(16'h8004, 32'hFFFF_FFFF);
     expect_register(16'h8004, 32'h0, "unlisted address 0x8004");
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
@@ -1849,6 +1896,189 @@ module cde_tb;
     reg_write(ADDR_CONTROL, ABORT);
     wait_command_done("ABORT after the repeated START");
     wait_status(BUSY, 32'h0, 0, 20, "BUSY after ABORT");
+    clear_sticky();
+
+    clipped_abort();
+  endtask
+
+  // CLIPPED during a sweep
+  function automatic logic [15:0] offsets_below(int count);
+    logic [15:0] bits;
+    bits = '0;
+    for (int k = 0; k < count && k < 16; k++)
+      bits[k] = 1'b1;
+    return bits;
+  endfunction
+
+  function automatic logic [15:0] offsets_ended();
+    logic [15:0] bits;
+    for (int k = 0; k < 16; k++)
+      bits[k] = offset_last_ended[k];
+    return bits;
+  endfunction
+
+  task automatic wait_offset_end(input int index, input string what);
+    longint waited;
+    waited = 0;
+    while (!offset_last_ended[index]) begin
+      @(negedge clk);
+      waited++;
+      if (waited > longint'(sweep_limit()))
+        fail($sformatf("%s: the last slot of offset %0d never ended", what, index));
+    end
+  endtask
+
+  // A bit may rise only once its offset's last slot has ended, and must have risen once the offset's result has left
+  // the port, because the transform of that offset is then over. Reads run back to back through the whole sweep, so
+  // some fall into each transform that sets a bit. A START refused while the sweep runs must leave the bits.
+  task automatic watch_clipped(input string what);
+    logic [15:0] value;
+    logic [15:0] previous;
+    logic [15:0] results_left;
+    bit          refused_done;
+    int          reads;
+    previous = '0;
+    refused_done = 1'b0;
+    reads = 0;
+    while (results_seen < 16) begin
+      results_left = offsets_below(results_seen);
+      read_clipped(value, what);
+      reads++;
+      if ((value & ~clip_mask) != 0)
+        report_error($sformatf("%s: CLIPPED reads 0x%04h during the sweep, outside the final 0x%04h", what, value,
+                               clip_mask));
+      if ((previous & ~value) != 0)
+        report_error($sformatf("%s: CLIPPED reads 0x%04h after 0x%04h, a bit was lost", what, value, previous));
+      if ((value & ~offsets_ended()) != 0)
+        report_error($sformatf("%s: CLIPPED reads 0x%04h before the last slot of offsets 0x%04h ended", what, value,
+                               value & ~offsets_ended()));
+      if ((clip_mask & results_left & ~value) != 0)
+        report_error($sformatf("%s: CLIPPED reads 0x%04h after the results of offsets 0x%04h left the port", what,
+                               value, clip_mask & results_left & ~value));
+      previous = value;
+      if (!refused_done && results_seen >= 8) begin
+        refused_done = 1'b1;
+        reg_write(ADDR_CONTROL, START);
+        wait_command_done({what, " START while busy"});
+        expect_status(STICKY | BUSY, STARTED | REFUSED | BUSY, {what, " START while busy"});
+        reg_write(ADDR_STATUS, REFUSED);
+      end
+    end
+    $display("%s: %0d CLIPPED reads during the sweep, last 0x%04h", what, reads, previous);
+  endtask
+
+  task automatic run_fft_rounding();
+    run_plain();
+    load_case("clip_mix");
+    configure_case();
+    ready_mode = READY_ALWAYS;
+    start_sweep("clip_mix");
+    begin_scoring(16);
+    launch_stream();
+    watch_clipped("clip_mix");
+    finish_sweep("clip_mix");
+  endtask
+
+  // core reset in the transform of offset 9, with the bits of offsets 1, 3 and 6 set and read just before it
+  localparam int RESET_OFFSET = 9;
+
+  task automatic clipped_core_reset();
+    logic [15:0] value;
+    logic [31:0] word;
+    load_case("clip_mix");
+    configure_case();
+    ready_mode = READY_ALWAYS;
+    start_sweep("clip_mix before a core reset");
+    begin_scoring(16);
+    launch_stream();
+    wait_offset_end(RESET_OFFSET, "clip_mix before a core reset");
+    wait_cycles(150);
+    read_clipped(value, "clip_mix before a core reset");
+    if (value !== (clip_mask & offsets_below(RESET_OFFSET)) && value !== (clip_mask & offsets_below(RESET_OFFSET + 1)))
+      report_error($sformatf("CLIPPED reads 0x%04h in the transform of offset %0d, expected 0x%04h or 0x%04h", value,
+                             RESET_OFFSET, clip_mask & offsets_below(RESET_OFFSET),
+                             clip_mask & offsets_below(RESET_OFFSET + 1)));
+
+    core_reset_begin();
+    wait_status(CORE_RESET, CORE_RESET, 0, 20, "CORE_RESET during a transform");
+    expect_clipped(16'h0, "clip_mix while CORE_RESET is 1");
+    core_reset_end_with_access(1'b0, ADDR_CLIPPED, 32'h0, word, "clip_mix core reset");
+    if (word !== 32'h0)
+      report_error($sformatf("CLIPPED reads 0x%04h in the first cycle after a core reset", word));
+    wait_status(CORE_RESET, 32'h0, 0, 100, "CORE_RESET after the reset in a transform");
+    expect_clipped(16'h0, "clip_mix after a core reset");
+    expect_status(BUSY | CMD_BUSY | RESULTS, 32'h0, "after a core reset in a transform");
+    stop_stream();
+    wait_cycles(200);
+    expect_clipped(16'h0, "clip_mix 200 cycles after a core reset");
+    end_scoring();
+    clear_sticky();
+    load_case(test_name);
+  endtask
+
+  localparam int ABORT_OFFSET = 6;
+  localparam int ABORT_POINTS = 6;
+  localparam int ABORT_DELAYS [ABORT_POINTS] = '{0, 60, 120, 200, 400, 800};
+
+  // ABORT at several points of the transform of offset 6, after the bits of offsets 1 and 3 are set. Bit 6 may be
+  // set or not, nothing may change after BUSY falls, and neither a START refused for its range nor a register reset
+  // clears the bits. The first sweep also takes a register reset after result 1 has left.
+  task automatic clipped_abort();
+    logic [15:0] value;
+    logic [15:0] previous;
+    logic [15:0] required;
+    logic [15:0] allowed;
+    int          taken;
+    string       what;
+    load_case("clip_mix");
+    required = clip_mask & offsets_below(ABORT_OFFSET);
+    allowed = clip_mask & offsets_below(ABORT_OFFSET + 1);
+    ready_mode = READY_ALWAYS;
+    for (int point = 0; point < ABORT_POINTS; point++) begin
+      what = $sformatf("clip_mix ABORT %0d cycles after the last beat of offset %0d", ABORT_DELAYS[point],
+                       ABORT_OFFSET);
+      configure_case();
+      start_sweep(what);
+      begin_scoring(16);
+      launch_stream();
+      if (point == 0) begin
+        wait_results(2, sweep_limit(), what);
+        read_clipped(previous, {what, " before a register reset"});
+        register_reset(5);
+        expect_defaults({what, " after a register reset"});
+        read_clipped(value, {what, " after a register reset"});
+        if ((previous & ~value) != 0 || (value & ~clip_mask) != 0 || !value[1])
+          report_error($sformatf("%s: CLIPPED reads 0x%04h after a register reset, 0x%04h before", what, value,
+                                 previous));
+        expect_status(BUSY, BUSY, {what, " sweep after a register reset"});
+      end
+      wait_offset_end(ABORT_OFFSET, what);
+      wait_cycles(ABORT_DELAYS[point]);
+      reg_write(ADDR_CONTROL, ABORT);
+      wait_command_done({what, " handshake"});
+      wait_status(BUSY, 32'h0, 0, 20, {what, " BUSY"});
+      read_clipped(value, what);
+      if ((value & required) != required || (value & ~allowed) != 0)
+        report_error($sformatf("%s: CLIPPED reads 0x%04h, expected 0x%04h or 0x%04h", what, value, required, allowed));
+      taken = results_seen;
+      wait_cycles(1600);
+      expect_clipped(value, {what, ", 1600 cycles later"});
+      if (results_seen != taken)
+        report_error($sformatf("%s: a result left the port after ABORT", what));
+      stop_stream();
+      end_scoring();
+      $display("%s: CLIPPED 0x%04h, %0d results", what, value, taken);
+
+      refuse_configuration(band_edge, spacing, block_count, 17, {what, ", then SHIFT=17"});
+      expect_clipped(value, {what, ", then a START refused for its range"});
+      register_reset(3);
+      expect_clipped(value, {what, ", then a register reset"});
+    end
+
+    // a sweep without clipping after the ABORTs starts from 0 and ends with 0
+    load_case(test_name);
+    configure_case();
+    run_sweep("reg_reset after the ABORTs");
   endtask
 
   // top sequence
@@ -1922,8 +2152,9 @@ module cde_tb;
       run_random_window();
     else if (test_name == "block_count_1")
       run_abort_scan();
-    else if (test_name == "block_count_2" || test_name == "short_blocks" || test_name == "early_sob"
-             || test_name == "fft_rounding")
+    else if (test_name == "fft_rounding")
+      run_fft_rounding();
+    else if (test_name == "block_count_2" || test_name == "short_blocks" || test_name == "early_sob")
       run_plain();
     else
       fail($sformatf("unknown test %s", test_name));
