diff --git a/rtl/force_tile.sv b/rtl/force_tile.sv
index ee7c0ba..b717e0d 100644
--- a/rtl/force_tile.sv
+++ b/rtl/force_tile.sv
@@ -360,6 +360,8 @@ module force_tile
 
   // STAGE 8: SOFTENING ALIGNED
   // The largest exponent lies in -126 to 128, so nine bits carry it on.
+  // A source at the target's position has no present square, and its four
+  // terms are zero whatever the softening, because the sum counts as absent.
   logic                   softening_present;
   logic [11:0]            softening_mantissa;
   logic signed [9:0]      softening_exponent;
@@ -398,7 +400,7 @@ module force_tile
   always_ff @(posedge stage_clk[8]) begin
     addend_s8 <= addend;
     sum_largest_s8 <= sum_largest;
-    sum_present_s8 <= square_present_s7 | softening_present;
+    sum_present_s8 <= square_present_s7;
   end
 
   // STAGE 9: SOFTENED SUM
