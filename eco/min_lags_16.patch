Release 1.2: a window is fitted only on 16 weighted lags or more (runs/min_lags_16.rst).

--- a/rtl/top/top_profile.sv
+++ b/rtl/top/top_profile.sv
@@ -384,7 +384,7 @@
             win_slot   <= slot;
             win_index  <= index;
             win_parity <= parity;
-            win_few    <= weighted < 6'd3;
+            win_few    <= weighted < 6'd16;
             win_wsum   <= wsum;
             win_anchor <= 19'({2'd0, centre, 7'd0} - lowest);
             win_seq    <= seq;
