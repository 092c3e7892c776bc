--- a/rtl/ownership.sv
+++ b/rtl/ownership.sv
@@ -78,20 +78,24 @@
     end
   end
 
-  // frozen rule: the larger 2x2 sum wins, and an equal sum goes to the lower phi,
-  // which is the west side
+  // eco rule: a facing local maximum with the larger 3x5 sum wins. An equal sum goes
+  // to the row above, and within the own row to the west side, which has the lower phi.
   always_comb begin
     west_wins = 1'b0;
     east_wins = 1'b0;
     for (int row = 0; row < 3; row++) begin
       logic [XCHG_BITS-1:0] west;
       logic [XCHG_BITS-1:0] east;
+      logic [SUM35_BITS-1:0] west_sum35;
+      logic [SUM35_BITS-1:0] east_sum35;
       west = (row == 0) ? west_above : (row == 1) ? west_row : facing_west;
       east = (row == 0) ? east_above : (row == 1) ? east_row : facing_east;
-      if (west[27] && west[SUM22_BITS-1:0] >= own_sum22[0]) begin
+      west_sum35 = west[SUM22_BITS +: SUM35_BITS];
+      east_sum35 = east[SUM22_BITS +: SUM35_BITS];
+      if (west[27] && west[26] && (west_sum35 > own_sum35[0] || (west_sum35 == own_sum35[0] && row <= 1))) begin
         west_wins = 1'b1;
       end
-      if (east[27] && east[SUM22_BITS-1:0] > own_sum22[1]) begin
+      if (east[27] && east[26] && (east_sum35 > own_sum35[1] || (east_sum35 == own_sum35[1] && row == 0))) begin
         east_wins = 1'b1;
       end
     end
