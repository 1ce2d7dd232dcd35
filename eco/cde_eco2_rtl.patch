diff --git a/rtl/cde_reg_if.sv b/rtl/cde_reg_if.sv
--- a/rtl/cde_reg_if.sv
+++ b/rtl/cde_reg_if.sv
@@ -56,7 +56,7 @@ module cde_reg_if #(
   localparam logic [2:0] CMD_READ_IDLE    = 3'b110;
   localparam logic [2:0] CMD_READ_CLIPPED = 3'b111;
 
-  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [3:0]  REVISION = 4'd2;
   localparam logic [31:0] ID_VALUE = 32'hCDE1_0000 | {24'd0, REVISION, 4'd0} | 32'(LANES);
 
   localparam logic [1:0] STATE_IDLE     = 2'd0;
@@ -73,6 +73,8 @@ module cde_reg_if #(
   logic [15:0] block_count_q;
   logic [4:0]  shift_q;
   logic [3:0]  sticky_q;
+  logic        busy_last_q;
+  logic        ended_q;
   logic        cmd_req_q;
   logic [1:0]  cmd_state_q;
   logic [2:0]  cmd_code_q;
@@ -255,6 +257,8 @@ module cde_reg_if #(
   logic       start_commit;
   logic [3:0] sticky_set;
   logic [3:0] sticky_clear;
+  logic       ended_set;
+  logic       ended_clear;
 
   assign start_commit = cmd_commit & ~cmd_lost & (cmd_code_q == CMD_START);
   assign sticky_set[0] = start_commit & (cmd_response_q == 2'b00);
@@ -263,11 +267,15 @@ module cde_reg_if #(
   assign sticky_set[3] = cmd_lost & ~cmd_code_q[2];
   assign sticky_clear = (write && is_status) ? reg_wdata[11:8] : 4'b0000;
 
+  // end of a sweep, seen as the synchronized busy falling
+  assign ended_set = busy_last_q & ~busy_sync;
+  assign ended_clear = write & is_status & reg_wdata[12];
+
   // read data
   always_comb begin
     case (reg_addr)
       ADDR_ID:           read_data = ID_VALUE;
-      ADDR_STATUS:       read_data = {20'd0, sticky_q, 4'd0, results_sync, core_reset_sync, cmd_busy, busy_sync};
+      ADDR_STATUS:       read_data = {19'd0, ended_q, sticky_q, 4'd0, results_sync, core_reset_sync, cmd_busy, busy_sync};
       ADDR_BAND_EDGE:    read_data = {21'd0, band_edge_q};
       ADDR_SPACING:      read_data = {22'd0, spacing_q};
       ADDR_OFFSET_FIRST: read_data = {23'd0, offset_first_q};
@@ -286,10 +294,14 @@ module cde_reg_if #(
       reg_ack_q <= 1'b0;
       reg_rdata_q <= '0;
       sticky_q <= '0;
+      busy_last_q <= 1'b0;
+      ended_q <= 1'b0;
     end else begin
       reg_ack_q <= respond;
       reg_rdata_q <= (respond && !reg_we) ? read_data : 32'd0;
       sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
+      busy_last_q <= busy_sync;
+      ended_q <= (ended_q & ~ended_clear) | ended_set;
     end
   end
 
