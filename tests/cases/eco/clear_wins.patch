# ------------------------------------------------------------------
# clear_wins.patch
# Bad RTL: W1C of FEC_TIMEOUT beats its set
# ------------------------------------------------------------------
#
# Deliberate bad input, applied after eco/rtl.patch. A write of 1 at the
# edge that counts a time-out clears STATUS.FEC_TIMEOUT, where the bit
# must stay set. The fec_timeout run of the bench must fail on it (make
# eco-bench-fails).
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -142,7 +142,7 @@
       sticky[0] <= sticky[0] & !(status_clear & reg_wdata[0]);
       sticky[1] <= fe_reset_seen | (sticky[1] & !(status_clear & reg_wdata[1]));
       sticky[2] <= mac_reset_seen | (sticky[2] & !(status_clear & reg_wdata[2]));
-      sticky[3] <= cnt_timeout | (sticky[3] & !(status_clear & reg_wdata[3]));
+      sticky[3] <= (cnt_timeout | sticky[3]) & !(status_clear & reg_wdata[3]);
     end
   end
 
