--- a/rtl/kwdr_drain_path.sv
+++ b/rtl/kwdr_drain_path.sv
@@ -52,8 +52,10 @@
   logic [14:0] group_magnitude;          // |D|
   logic [9:0]  group_fraction;
   logic [11:0] group_luma;
+  logic        group_halve;              // D < 0 and s >= 24
 
   logic        below_noise;
+  logic [9:0]  chosen_gain;
 
   logic [9:0]  select_gain;
   logic [15:0] select_detail;
@@ -150,15 +152,17 @@
     group_magnitude <= detail_up[15] ? detail_down : detail_up[14:0];
     group_fraction <= pick_base[9:0];
     group_luma <= pick_luma;
+    group_halve <= detail_up[15] & pick_base[14] & pick_base[13];
   end
 
   // GAIN SELECT
-  // The detail gain is chosen one stage before it is applied. The detail sign
-  // (group_detail[15]) is a register of the stage before.
+  // The detail gain is chosen one stage before it is applied. A negative detail on a base
+  // in the top eight segments gets half the gain, truncated, against dark halos.
   assign below_noise = group_magnitude < {3'd0, noise_threshold};
+  assign chosen_gain = below_noise ? cfg_gain_low : cfg_gain_high;
 
   always_ff @(posedge path_clk) begin
-    select_gain <= below_noise ? cfg_gain_low : cfg_gain_high;
+    select_gain <= group_halve ? {1'b0, chosen_gain[9:1]} : chosen_gain;
     select_detail <= group_detail;
     select_step <= {1'b0, knot_high} - {1'b0, knot_low};
     select_fraction <= group_fraction;
