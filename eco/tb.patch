# ------------------------------------------------------------------
# tb.patch
# Metal revision 1: checks of FEC_TIMEOUT and REVISION
# ------------------------------------------------------------------
--- a/tb/pampero_sic_tb.sv
+++ b/tb/pampero_sic_tb.sv
@@ -36,6 +36,7 @@
   localparam bit [15:0] A_CNT_PL_DISCARD = 16'h0048;
 
   localparam bit [31:0] ID_VALUE  = 32'h5053_4943;
+  localparam bit [3:0]  REVISION  = 4'd1;
   localparam bit [47:0] ABORT     = 48'h8208_2082_0820;
   localparam real       DRIVE_NS  = 1.0;
 
@@ -548,8 +549,10 @@
   task automatic report_lanes();
     bit [31:0] value;
     reg_read(A_CONFIG, value);
-    if (value[3:0] == 4'd0 || value[31:4] != 28'h0)
+    if (value[3:0] == 4'd0 || value[31:8] != 24'h0)
       fail($sformatf("CONFIG reads 0x%08h", value));
+    if (value[7:4] != REVISION)
+      fail($sformatf("CONFIG.REVISION reads %0d, expected %0d", value[7:4], REVISION));
     $display("FIGURE lanes %0d", value[3:0]);
   endtask
 
@@ -575,6 +578,62 @@
   end
 
   // ==============================================================
+  // Register accesses placed on clk_core edges
+  // ==============================================================
+
+  // Rising edges of clk_core are numbered from 1. The last beat of an LLR
+  // stream is timed at the ports, abort beats aside.
+  longint edge_count;
+  longint last_beat_edge;
+  real    last_beat_at;
+  longint ack_rise_edge;
+  bit     ack_was_high;
+
+  initial begin
+    edge_count = 0;
+    last_beat_edge = -1;
+    last_beat_at = 0.0;
+    ack_rise_edge = -1;
+    ack_was_high = 1'b0;
+  end
+
+  always @(posedge clk_core) begin
+    edge_count++;
+    if (fec_llr_valid === 1'b1 && fec_llr_ready === 1'b1 && fec_llr_last === 1'b1 && fec_llr_data !== ABORT) begin
+      last_beat_edge = edge_count;
+      last_beat_at = $realtime;
+    end
+  end
+
+  // Sampled between edges, so the number is that of the edge reg_ack rose at
+  always @(negedge clk_core) begin
+    if (reg_ack === 1'b1 && !ack_was_high)
+      ack_rise_edge = edge_count;
+    ack_was_high = (reg_ack === 1'b1);
+  end
+
+  task automatic wait_past_edge(input longint number, input real delay_ns);
+    if (edge_count >= number)
+      fail($sformatf("clk_core edge %0d has passed before the access could be placed", number));
+    while (edge_count < number) begin
+      @(posedge clk_core);
+      #(0.1);
+    end
+    #(delay_ns - 0.1);
+  endtask
+
+  // reg_req rises half a cycle before edge 1, so edge 3, where the access
+  // takes place, is the given edge and reg_ack rises at the next one
+  task automatic aimed_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
+                              input longint number, output bit [31:0] rdata);
+    wait_past_edge(number - 3, 0.5 * core_period_ns - 1.0);
+    reg_access(write, addr, wdata, rdata);
+    if (ack_rise_edge != number + 1)
+      fail($sformatf("access to 0x%04h aimed at edge %0d: reg_ack rose at edge %0d, expected %0d",
+                     addr, number, ack_rise_edge, number + 1));
+  endtask
+
+  // ==============================================================
   // Front-end driver
   // ==============================================================
 
@@ -1606,7 +1665,7 @@
     check_reg(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
     reg_write(A_CONFIG, 32'hFFFF_FFFF);
     reg_read(A_CONFIG, value);
-    if (value[31:4] != 28'h0 || value[3:0] == 4'h0 || value[3:0] == 4'hF)
+    if (value[31:8] != 24'h0 || value[7:4] != REVISION || value[3:0] == 4'h0 || value[3:0] == 4'hF)
       fail($sformatf("CONFIG after a write reads 0x%08h", value));
     for (int a = 16'h0030; a <= 16'h0048; a += 4) begin
       reg_write(a[15:0], 32'h0000_0055);
@@ -1783,6 +1842,103 @@
     check_counters(2, -1, 0, 1, 1, 0, 4);
   endtask
 
+  // One window of the timeout case, whose time-out must be counted 8,002
+  // edges after the edge of its last LLR beat
+  task automatic send_timeout_window(input int d, output longint count_edge);
+    longint previous;
+    previous = last_beat_edge;
+    fe_send_full(d);
+    wait_streams(streams_done + 1, 6000, "time-out case stream");
+    @(negedge clk_core);
+    if (last_beat_edge == previous)
+      fail("last LLR beat of the time-out case not seen");
+    count_edge = last_beat_edge + 8002;
+    $display("last LLR beat at edge %0d (%0.3f ns), time-out due at edge %0d", last_beat_edge,
+             last_beat_at, count_edge);
+  endtask
+
+  task automatic run_fec_timeout();
+    int        d;
+    longint    count_edge;
+    bit [31:0] value;
+    d = load_window("timeout", 0);
+    configure(d, 1'b1);
+
+    // Power-up value, then the reset flags cleared
+    check_reg(A_STATUS, 32'h0000_0007, 32'hFFFF_FFFF, "STATUS after the power-up resets");
+    reg_write(A_STATUS, 32'h0000_0007);
+    check_reg(A_STATUS, 32'h0000_0000, 32'h0000_000F, "STATUS after W1C of the reset flags");
+
+    // CNT_TIMEOUT read at the edge that counts the time-out
+    send_timeout_window(d, count_edge);
+    aimed_access(1'b0, A_CNT_TIMEOUT, 32'h0, count_edge, value);
+    if (value !== 32'd0)
+      fail($sformatf("CNT_TIMEOUT read at edge %0d reads %0d, expected 0 from before the time-out",
+                     count_edge, value));
+    wait_idle(12000, "first time-out window");
+    check_reg(A_CNT_TIMEOUT, 1, 32'hFFFF_FFFF, "CNT_TIMEOUT after the first time-out");
+
+    // Set by the time-out, cleared by a written one only
+    check_reg(A_STATUS, 32'h0000_0008, 32'h0000_000F, "STATUS.FEC_TIMEOUT after a time-out");
+    reg_write(A_STATUS, 32'hFFFF_FFF7);
+    check_reg(A_STATUS, 32'h0000_0008, 32'h0000_000F, "STATUS.FEC_TIMEOUT after writing zero to it");
+    reg_write(A_STATUS, 32'h0000_0008);
+    check_reg(A_STATUS, 32'h0000_0000, 32'h0000_000F, "STATUS.FEC_TIMEOUT after W1C");
+
+    // CNT_TIMEOUT read one edge later
+    send_timeout_window(d, count_edge);
+    aimed_access(1'b0, A_CNT_TIMEOUT, 32'h0, count_edge + 1, value);
+    if (value !== 32'd2)
+      fail($sformatf("CNT_TIMEOUT read at edge %0d reads %0d, expected 2 counted at edge %0d",
+                     count_edge + 1, value, count_edge));
+    wait_idle(12000, "second time-out window");
+
+    // W1C one edge before the time-out, with the bit still set from the last
+    send_timeout_window(d, count_edge);
+    aimed_access(1'b1, A_STATUS, 32'h0000_0008, count_edge - 1, value);
+    if (value[3] !== 1'b1)
+      fail($sformatf("W1C at edge %0d returns STATUS 0x%08h, FEC_TIMEOUT was set", count_edge - 1, value));
+    wait_idle(12000, "time-out window of the early W1C");
+    check_reg(A_STATUS, 32'h0000_0008, 32'h0000_000F, "STATUS.FEC_TIMEOUT after W1C one edge before the time-out");
+    check_reg(A_CNT_TIMEOUT, 3, 32'hFFFF_FFFF, "CNT_TIMEOUT after W1C one edge before the time-out");
+    reg_write(A_STATUS, 32'h0000_0008);
+    check_reg(A_STATUS, 32'h0000_0000, 32'h0000_000F, "STATUS.FEC_TIMEOUT after W1C");
+
+    // W1C one edge after the time-out. It returns the bit as set at the time-out edge.
+    send_timeout_window(d, count_edge);
+    aimed_access(1'b1, A_STATUS, 32'h0000_0008, count_edge + 1, value);
+    if (value[3] !== 1'b1)
+      fail($sformatf("W1C at edge %0d returns STATUS 0x%08h, FEC_TIMEOUT not set at edge %0d",
+                     count_edge + 1, value, count_edge));
+    wait_idle(12000, "time-out window of the late W1C");
+    check_reg(A_STATUS, 32'h0000_0000, 32'h0000_000F, "STATUS.FEC_TIMEOUT after W1C one edge after the time-out");
+    check_reg(A_CNT_TIMEOUT, 4, 32'hFFFF_FFFF, "CNT_TIMEOUT after W1C one edge after the time-out");
+
+    // W1C at the time-out edge. It returns the bit from before that edge.
+    send_timeout_window(d, count_edge);
+    aimed_access(1'b1, A_STATUS, 32'h0000_0008, count_edge, value);
+    if (value[3] !== 1'b0)
+      fail($sformatf("W1C at edge %0d returns STATUS 0x%08h, FEC_TIMEOUT set before the time-out edge",
+                     count_edge, value));
+    wait_idle(12000, "time-out window of the W1C at its edge");
+    check_reg(A_STATUS, 32'h0000_0008, 32'h0000_000F, "STATUS.FEC_TIMEOUT after W1C at the time-out edge");
+    check_counters(5, -1, 0, 5, 0, 0, 0);
+
+    // Core reset, then a read in the first cycle after it
+    fork
+      core_reset(3);
+      begin
+        wait (rst_core_n === 1'b0);
+        wait (rst_core_n === 1'b1);
+        reg_read(A_STATUS, value);
+      end
+    join
+    if (value[3] !== 1'b0)
+      fail($sformatf("STATUS.FEC_TIMEOUT set in the first read after core reset (STATUS 0x%08h)", value));
+    if (value !== 32'h0000_0001)
+      fail($sformatf("STATUS read in the first cycle after core reset gives 0x%08h, expected 0x00000001", value));
+  endtask
+
   // ==============================================================
   // Main
   // ==============================================================
@@ -1872,6 +2028,7 @@
       "regport":      run_regport();
       "deadline":     run_deadline();
       "crc_timeout":  run_crc_timeout();
+      "fec_timeout":  run_fec_timeout();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,4 @@
 +test=regport
 +test=deadline
 +test=crc_timeout
++test=fec_timeout
