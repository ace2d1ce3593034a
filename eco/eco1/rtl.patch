diff --git a/rtl/frf_lane.sv b/rtl/frf_lane.sv
index 96c2640..f15a7f9 100644
--- a/rtl/frf_lane.sv
+++ b/rtl/frf_lane.sv
@@ -2,8 +2,8 @@
 //
 // Each slot of the interval picks two channels of the input data register by the
 // phase (S1), forms the four 16 x 16 products (S2) and adds them to the exact real
-// and imaginary sums, which are cut to bits 31..8 (S3). A power is conj(a) a, so
-// its imaginary sum is zero and no separate datapath is needed.
+// and imaginary sums, which are rounded half to even at bits 31..8 (S3). A power is
+// conj(a) a, so its imaginary sum is zero and no separate datapath is needed.
 module frf_lane
   import frf_pkg::*;
 #(
@@ -68,18 +68,35 @@ module frf_lane
     prod_ir <= a_im * b_re;
   end
 
-  // S3 sums and cut
+  // S3 sums, rounding and cut
   logic signed [32:0] sum_re;
   logic signed [32:0] sum_im;
-  logic [23:0] cut_re;
-  logic [23:0] cut_im;
 
   assign sum_re = 33'(prod_rr) + 33'(prod_ii);
   assign sum_im = 33'(prod_ri) - 33'(prod_ir);
 
-  // Only +2^31 overflows the cut (every operand half at -32768), and only in the real sum
-  assign cut_re = sum_re[32:31] == 2'b01 ? 24'h7f_ffff : sum_re[31:8];
-  assign cut_im = sum_im[31:8];
+  // Round half to even at bit 8
+  logic round_re;
+  logic round_im;
+  logic [23:0] rounded_re;
+  logic [23:0] rounded_im;
+
+  assign round_re = sum_re[7] && (sum_re[8] || sum_re[6:0] != 7'd0);
+  assign round_im = sum_im[7] && (sum_im[8] || sum_im[6:0] != 7'd0);
+  assign rounded_re = sum_re[31:8] + 24'(round_re);
+  assign rounded_im = sum_im[31:8] + 24'(round_im);
+
+  // A positive real sum that does not fit after rounding is clamped, as +2^31 was
+  // before. Only +2^31 itself gets there (every operand half at -32768), because
+  // every other sum is at most 2^31 - 2^15. The imaginary sum lies within
+  // +-(2^31 - 2^15) and needs no clamp.
+  logic clamp_re;
+  logic [23:0] cut_re;
+  logic [23:0] cut_im;
+
+  assign clamp_re = !sum_re[32] && (sum_re[31] || rounded_re[23]);
+  assign cut_re = clamp_re ? 24'h7f_ffff : rounded_re;
+  assign cut_im = rounded_im;
 
   always_ff @(posedge clk) begin
     prod <= {cut_re, cut_im};
