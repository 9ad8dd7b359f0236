# ------------------------------------------------------------------
# rtl.patch
# Metal revision 1: STATUS.FEC_TIMEOUT and CONFIG.REVISION
# ------------------------------------------------------------------
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -57,6 +57,7 @@
   localparam logic [15:0] ADDR_CNT_PL_DISCARD = 16'h0048;
 
   localparam logic [31:0] ID_VALUE            = 32'h5053_4943;
+  localparam logic [3:0]  REVISION            = 4'd1;
 
   // ==================================================================
   // Handshake
@@ -129,18 +130,19 @@
   // ==================================================================
 
   logic       status_clear;
-  logic [2:0] sticky;
+  logic [3:0] sticky;
 
   // A set in the cycle of its clear wins
   assign status_clear = write & (reg_addr == ADDR_STATUS);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sticky <= 3'b001;
+      sticky <= 4'b0001;
     end else begin
       sticky[0] <= sticky[0] & !(status_clear & reg_wdata[0]);
       sticky[1] <= fe_reset_seen | (sticky[1] & !(status_clear & reg_wdata[1]));
       sticky[2] <= mac_reset_seen | (sticky[2] & !(status_clear & reg_wdata[2]));
+      sticky[3] <= cnt_timeout | (sticky[3] & !(status_clear & reg_wdata[3]));
     end
   end
 
@@ -186,8 +188,8 @@
     case (reg_addr)
       ADDR_ID:             read_value = ID_VALUE;
       ADDR_CTRL:           read_value = {24'd0, cfg_max_users, 3'd0, cfg_enable};
-      ADDR_STATUS:         read_value = {26'd0, stat_window, stat_cancelling, 1'b0, sticky};
-      ADDR_CONFIG:         read_value = {28'd0, 4'(LANES)};
+      ADDR_STATUS:         read_value = {26'd0, stat_window, stat_cancelling, sticky};
+      ADDR_CONFIG:         read_value = {24'd0, REVISION, 4'(LANES)};
       ADDR_FMT_MOD:        read_value = {26'd0, cfg_rv, 2'd0, cfg_mod};
       ADDR_FMT_K:          read_value = {20'd0, cfg_k};
       ADDR_FMT_CINIT:      read_value = {1'b0, cfg_cinit};
