diff --git a/rtl/cde.sv b/rtl/cde.sv
--- a/rtl/cde.sv
+++ b/rtl/cde.sv
@@ -82,6 +82,7 @@ module cde #(
   logic [7:0]   fft_out_lag0;
   logic [7:0]   fft_out_lag1;
   logic         fft_out_last;
+  logic         fft_input_clipped;
   logic         fft_mem0_ce;
   logic         fft_mem0_we;
   logic [5:0]   fft_mem0_addr;
@@ -178,7 +179,9 @@ module cde #(
     .results_waiting  (results_waiting),
     .count_skipped    (count_skipped),
     .count_dropped    (count_dropped),
-    .count_idle       (count_idle)
+    .count_idle       (count_idle),
+    .clip_event       (fft_input_clipped),
+    .clip_index       (fft_index)
   );
 
   // sweep and slot control
@@ -436,7 +439,8 @@ module cde #(
     .out_point1 (fft_out_point1),
     .out_lag0   (fft_out_lag0),
     .out_lag1   (fft_out_lag1),
-    .out_last   (fft_out_last)
+    .out_last   (fft_out_last),
+    .input_clipped (fft_input_clipped)
   );
 
   cde_peak u_peak (
diff --git a/rtl/cde_ifft.sv b/rtl/cde_ifft.sv
--- a/rtl/cde_ifft.sv
+++ b/rtl/cde_ifft.sv
@@ -21,7 +21,8 @@ module cde_ifft (
   output logic [31:0]  out_point1,
   output logic [7:0]   out_lag0,
   output logic [7:0]   out_lag1,
-  output logic         out_last
+  output logic         out_last,
+  output logic         input_clipped
 );
 
   // the last butterfly sample is at time 1023 and its results leave seven cycles later
@@ -95,6 +96,20 @@ module cde_ifft (
     return saturate16(33'(rounded >>> 1));
   endfunction
 
+  function automatic logic clips(input logic signed [31:0] sum, input logic [4:0] amount);
+    logic signed [32:0] doubled;
+    logic signed [33:0] rounded;
+    logic signed [32:0] value;
+    doubled = signed'({sum, 1'b0}) >>> amount;
+    rounded = 34'(doubled) + 34'sd1;
+    value = 33'(rounded >>> 1);
+    return value > 33'sd32767 || value < -33'sd32768;
+  endfunction
+
+  function automatic logic point_clips(input logic [63:0] sum, input logic [4:0] amount);
+    return clips(sum[63:32], amount) || clips(sum[31:0], amount);
+  endfunction
+
   function automatic logic [31:0] scale_point(input logic [63:0] sum, input logic [4:0] amount);
     return {scale(sum[63:32], amount), scale(sum[31:0], amount)};
   endfunction
@@ -397,12 +412,15 @@ module cde_ifft (
   end
 
   // input scaling on the first stage
+  logic b_clipped_q;
+
   always_ff @(posedge pipe_clk) begin
     if (convert_step_q.stage == 3'd0) begin
       b_point_q <= scale_point(b_raw_q, shift);
     end else begin
       b_point_q <= b_raw_q[31:0];
     end
+    b_clipped_q <= convert_step_q.stage == 3'd0 && point_clips(b_raw_q, shift);
   end
 
   always_comb begin
@@ -413,6 +431,21 @@ module cde_ifft (
     end
   end
 
+  // saturation of the input scaling, one event per clipped butterfly
+  logic input_clipped_q;
+
+  always_ff @(posedge clk) begin
+    if (rst || abort) begin
+      input_clipped_q <= 1'b0;
+    end else begin
+      input_clipped_q <= input_valid_q && input_step_q.stage == 3'd0 && (b_clipped_q || point_clips(a_raw_q, shift));
+    end
+  end
+
+  assign input_clipped = input_clipped_q;
+
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) input_clipped_q |-> $past(input_valid_q));
+
   // twiddle
   logic signed [15:0] twiddle_cos;
   logic signed [15:0] twiddle_sin;
diff --git a/rtl/cde_reg_if.sv b/rtl/cde_reg_if.sv
--- a/rtl/cde_reg_if.sv
+++ b/rtl/cde_reg_if.sv
@@ -24,7 +24,9 @@ module cde_reg_if #(
   input  logic        results_waiting,
   input  logic [15:0] count_skipped,
   input  logic [15:0] count_dropped,
-  input  logic [15:0] count_idle
+  input  logic [15:0] count_idle,
+  input  logic        clip_event,
+  input  logic [3:0]  clip_index
 );
 
   localparam logic [15:0] ADDR_ID           = 16'h0000;
@@ -38,6 +40,7 @@ module cde_reg_if #(
   localparam logic [15:0] ADDR_SKIPPED      = 16'h0020;
   localparam logic [15:0] ADDR_DROPPED      = 16'h0024;
   localparam logic [15:0] ADDR_IDLE         = 16'h0028;
+  localparam logic [15:0] ADDR_CLIPPED      = 16'h002C;
 
   localparam logic [10:0] BAND_EDGE_RESET    = 11'd512;
   localparam logic [9:0]  SPACING_RESET      = 10'd8;
@@ -51,8 +54,10 @@ module cde_reg_if #(
   localparam logic [2:0] CMD_READ_SKIPPED = 3'b100;
   localparam logic [2:0] CMD_READ_DROPPED = 3'b101;
   localparam logic [2:0] CMD_READ_IDLE    = 3'b110;
+  localparam logic [2:0] CMD_READ_CLIPPED = 3'b111;
 
-  localparam logic [31:0] ID_VALUE = 32'hCDE1_0000 | 32'(LANES);
+  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'hCDE1_0000 | {24'd0, REVISION, 4'd0} | 32'(LANES);
 
   localparam logic [1:0] STATE_IDLE     = 2'd0;
   localparam logic [1:0] STATE_WAIT_ACK = 2'd1;
@@ -135,7 +140,8 @@ module cde_reg_if #(
   assign write = request & reg_we;
   assign is_control = reg_addr == ADDR_CONTROL;
   assign is_status = reg_addr == ADDR_STATUS;
-  assign is_counter = reg_addr == ADDR_SKIPPED || reg_addr == ADDR_DROPPED || reg_addr == ADDR_IDLE;
+  assign is_counter = reg_addr == ADDR_SKIPPED || reg_addr == ADDR_DROPPED || reg_addr == ADDR_IDLE
+                   || reg_addr == ADDR_CLIPPED;
   assign counter_read = request & ~reg_we & is_counter;
 
   // command handshake, register side
@@ -172,8 +178,10 @@ module cde_reg_if #(
       issue_code = CMD_READ_SKIPPED;
     end else if (reg_addr == ADDR_DROPPED) begin
       issue_code = CMD_READ_DROPPED;
-    end else begin
+    end else if (reg_addr == ADDR_IDLE) begin
       issue_code = CMD_READ_IDLE;
+    end else begin
+      issue_code = CMD_READ_CLIPPED;
     end
   end
 
@@ -267,7 +275,8 @@ module cde_reg_if #(
       ADDR_SHIFT:        read_data = {27'd0, shift_q};
       ADDR_SKIPPED,
       ADDR_DROPPED,
-      ADDR_IDLE:         read_data = core_reset_sync ? 32'd0 : {16'd0, cmd_snapshot_q};
+      ADDR_IDLE,
+      ADDR_CLIPPED:      read_data = core_reset_sync ? 32'd0 : {16'd0, cmd_snapshot_q};
       default:           read_data = 32'd0;
     endcase
   end
@@ -358,6 +367,7 @@ module cde_reg_if #(
   logic refuse_range;
   logic start_accept;
   logic [15:0] counter_value;
+  logic [15:0] clipped_q;
 
   assign take = cmd_req_sync & ~cmd_ack_q & ~wait_request_low_q & ~rst;
   assign is_start = cmd_code_q == CMD_START;
@@ -369,6 +379,7 @@ module cde_reg_if #(
     case (cmd_code_q)
       CMD_READ_DROPPED: counter_value = count_dropped;
       CMD_READ_IDLE:    counter_value = count_idle;
+      CMD_READ_CLIPPED: counter_value = clipped_q;
       default:          counter_value = count_skipped;
     endcase
   end
@@ -408,6 +419,24 @@ module cde_reg_if #(
     end
   end
 
+  // clipped offsets, cleared with the counters at the start of a sweep
+  logic clipped_clk;
+
+  cde_clock_gate u_clipped_gate (
+    .clk         (clk),
+    .enable      (clip_event || sweep_start_q || rst),
+    .test_enable (scan_en),
+    .gated_clk   (clipped_clk)
+  );
+
+  always_ff @(posedge clipped_clk) begin
+    if (rst || sweep_start_q) begin
+      clipped_q <= '0;
+    end else begin
+      clipped_q <= clipped_q | (16'd1 << clip_index);
+    end
+  end
+
   assign sweep_start = sweep_start_q;
   assign sweep_abort = sweep_abort_q;
 
@@ -444,6 +473,7 @@ module cde_reg_if #(
   assign cfg_shift = cfg_shift_q;
 
   // checks
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(clip_event && sweep_start_q));
   assert property (@(posedge reg_clk) disable iff (reg_rst !== 1'b0) !($past(reg_ack_q) && reg_ack_q));
   assert property (@(posedge reg_clk) disable iff (reg_rst === 1'bx) !cmd_issue || (!cmd_req_q && !cmd_ack_sync));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sweep_start_q && sweep_abort_q));
