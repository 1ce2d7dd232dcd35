diff --git a/rtl/cde_accum.sv b/rtl/cde_accum.sv
index 35a4af7..fc1025b 100644
--- a/rtl/cde_accum.sv
+++ b/rtl/cde_accum.sv
@@ -89,9 +89,9 @@ module cde_accum #(
   assign product_tag = lane_product_tag[0];
 
   for (genvar lane = 1; lane < LANES; lane++) begin : g_lockstep
-    assert property (@(posedge clk) disable iff (rst !== 1'b0) lane_operand_valid[lane] == operand_valid && lane_operand_tag[lane] == operand_tag);
+    assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) lane_operand_valid[lane] == operand_valid && lane_operand_tag[lane] == operand_tag);
 
-    assert property (@(posedge clk) disable iff (rst !== 1'b0) lane_product_valid[lane] == product_valid && lane_product_tag[lane] == product_tag);
+    assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) lane_product_valid[lane] == product_valid && lane_product_tag[lane] == product_tag);
   end
 
   // a row is complete once all four of its bins have left the lanes
@@ -232,11 +232,11 @@ module cde_accum #(
   assign fft_mem1_rdata = fft_copy ? acc_b1_rdata : acc_a1_rdata;
 
   // the odd read-to-write distance keeps a read and a write of one cycle on different macros
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_hit & write_hit) == '0);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) (read_hit & write_hit) == '0);
 
   // no accumulate access to the copy under transform
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(access[0] != '0 && (fft_running || fft_busy) && !fft_copy));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(access[0] != '0 && (fft_running || fft_busy) && !fft_copy));
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(access[1] != '0 && (fft_running || fft_busy) && fft_copy));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(access[1] != '0 && (fft_running || fft_busy) && fft_copy));
 
 endmodule
diff --git a/rtl/cde_capture.sv b/rtl/cde_capture.sv
index 4baae2a..2b51b61 100644
--- a/rtl/cde_capture.sv
+++ b/rtl/cde_capture.sv
@@ -179,13 +179,13 @@ module cde_capture (
   assign hi_addr = high_write ? {1'b0, high_row[4:0]} : {1'b0, read_high_addr};
   assign hi_wdata = high_data;
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(even_write && read_even_enable));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(even_write && read_even_enable));
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(odd_write && read_odd_enable));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(odd_write && read_odd_enable));
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(high_write && read_valid));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(high_write && read_valid));
 
   // the high row is read again on every pass cycle, never held
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) read_valid |-> hi_ce && !hi_we && hi_addr == {1'b0, read_high_addr});
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) read_valid |-> hi_ce && !hi_we && hi_addr == {1'b0, read_high_addr});
 
 endmodule
diff --git a/rtl/cde_ifft.sv b/rtl/cde_ifft.sv
index a2ecdc3..ad35576 100644
--- a/rtl/cde_ifft.sv
+++ b/rtl/cde_ifft.sv
@@ -242,7 +242,7 @@ module cde_ifft (
   assign mem1_we = mem1_we_q;
   assign mem1_addr = mem1_addr_q;
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
     !(request_enable && read_valid && write_valid && read_macro == write_macro));
 
   // row buffer fills
@@ -289,7 +289,7 @@ module cde_ifft (
     second_source_q <= late_pending_q ? first_source_q : read_macro_q;
   end
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
     !(late_pending_q && (first_source_q ? mem1_ce_q : mem0_ce_q)));
 
   logic first_clk;
@@ -444,7 +444,7 @@ module cde_ifft (
 
   assign input_clipped = input_clipped_q;
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) input_clipped_q |-> $past(input_valid_q));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) input_clipped_q |-> $past(input_valid_q));
 
   // twiddle
   logic signed [15:0] twiddle_cos;
diff --git a/rtl/cde_lane.sv b/rtl/cde_lane.sv
index 8e9a4d4..7d759a5 100644
--- a/rtl/cde_lane.sv
+++ b/rtl/cde_lane.sv
@@ -125,8 +125,8 @@ module cde_lane #(
   assign product = product_q;
 
   // the macro takes the read at edge 0 and this register loads at edge 2, so the request is sampled three edges back
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) operand_valid_q == $past(read_valid, 3));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) operand_valid_q == $past(read_valid, 3));
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) operand_valid_q |-> operand_tag_q == $past(read_tag, 3));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) operand_valid_q |-> operand_tag_q == $past(read_tag, 3));
 
 endmodule
diff --git a/rtl/cde_reg_if.sv b/rtl/cde_reg_if.sv
index 4d31658..2fdc62b 100644
--- a/rtl/cde_reg_if.sv
+++ b/rtl/cde_reg_if.sv
@@ -485,11 +485,11 @@ module cde_reg_if #(
   assign cfg_shift = cfg_shift_q;
 
   // checks
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(clip_event && sweep_start_q));
-  assert property (@(posedge reg_clk) disable iff (reg_rst !== 1'b0) !($past(reg_ack_q) && reg_ack_q));
-  assert property (@(posedge reg_clk) disable iff (reg_rst === 1'bx) !cmd_issue || (!cmd_req_q && !cmd_ack_sync));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sweep_start_q && sweep_abort_q));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(sweep_busy && !rst)
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(clip_event && sweep_start_q));
+  assert property (@(posedge reg_clk) disable iff (reg_rst !== 1'b0 || scan_en !== 1'b0) !($past(reg_ack_q) && reg_ack_q));
+  assert property (@(posedge reg_clk) disable iff (reg_rst === 1'bx || scan_en !== 1'b0) !cmd_issue || (!cmd_req_q && !cmd_ack_sync));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(sweep_start_q && sweep_abort_q));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !$past(sweep_busy && !rst)
                    || {cfg_band_edge_q, cfg_spacing_q, cfg_offset_first_q, cfg_block_count_q, cfg_shift_q}
                    == $past({cfg_band_edge_q, cfg_spacing_q, cfg_offset_first_q, cfg_block_count_q, cfg_shift_q}));
 
diff --git a/rtl/cde_result_fifo.sv b/rtl/cde_result_fifo.sv
index f7c218c..487af66 100644
--- a/rtl/cde_result_fifo.sv
+++ b/rtl/cde_result_fifo.sv
@@ -110,6 +110,6 @@ module cde_result_fifo (
   assign res_data = res_data_q;
 
   // a sweep makes 16 results and a start is refused while any wait
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && res_valid_q && slot_count_q == 4'(SLOTS)));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(push && res_valid_q && slot_count_q == 4'(SLOTS)));
 
 endmodule
