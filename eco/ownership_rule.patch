--- a/rtl/ownership.sv
+++ b/rtl/ownership.sv
@@ -78,8 +78,8 @@
     end
   end
 
-  // frozen rule: the larger 2x2 sum wins, and an equal sum goes to the lower phi,
-  // which is the west side
+  // 3x5 rule: a facing local maximum with the larger 3x5 sum wins, and an equal sum
+  // goes to the lower eta (the row above), then to the lower phi (the west side)
   always_comb begin
     west_wins = 1'b0;
     east_wins = 1'b0;
@@ -88,10 +88,10 @@
       logic [XCHG_BITS-1:0] east;
       west = (row == 0) ? west_above : (row == 1) ? west_row : facing_west;
       east = (row == 0) ? east_above : (row == 1) ? east_row : facing_east;
-      if (west[27] && west[SUM22_BITS-1:0] >= own_sum22[0]) begin
+      if (west[27] && west[26] && (west[25:12] > own_sum35[0] || (west[25:12] == own_sum35[0] && row < 2))) begin
         west_wins = 1'b1;
       end
-      if (east[27] && east[SUM22_BITS-1:0] > own_sum22[1]) begin
+      if (east[27] && east[26] && (east[25:12] > own_sum35[1] || (east[25:12] == own_sum35[1] && row == 0))) begin
         east_wins = 1'b1;
       end
     end
