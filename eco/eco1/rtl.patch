diff --git a/rtl/frf_lane.sv b/rtl/frf_lane.sv
index 96c2640..bee04ba 100644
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
@@ -68,18 +68,52 @@ module frf_lane
     prod_ir <= a_im * b_re;
   end
 
-  // S3 sums and cut
-  logic signed [32:0] sum_re;
-  logic signed [32:0] sum_im;
+  // S3 sums plus a half
+  // An incrementer behind the sum adders missed setup on the frozen layout, so the
+  // half (128, with the difference's carry-in) is added in a carry-save step ahead of
+  // each sum's one adder, which leaves the rounding only bit 8 to correct. The real sum
+  // is 34 bits wide, so that register values beyond any product still clamp as the
+  // exact sum says.
+  logic [33:0] save_re;
+  logic [33:0] carry_re;
+  logic [31:0] save_im;
+  logic [31:0] carry_im;
+
+  assign save_re = 34'(prod_rr) ^ 34'(prod_ii) ^ 34'h80;
+  assign carry_re = 34'(prod_rr) & 34'(prod_ii) | (34'(prod_rr) ^ 34'(prod_ii)) & 34'h80;
+  assign save_im = prod_ri ^ ~prod_ir ^ 32'h81;
+  assign carry_im = prod_ri & ~prod_ir | (prod_ri ^ ~prod_ir) & 32'h81;
+
+  logic [33:0] half_re;
+  logic [31:0] half_im;
+
+  assign half_re = save_re + {carry_re[32:0], 1'b0};
+  assign half_im = save_im + {carry_im[30:0], 1'b0};
+
+  // Round half to even at bit 8
+  // A sum exactly half way leaves zeros below bit 8, and clearing bit 8 then takes
+  // it to the even neighbour.
+  logic tie_re;
+  logic tie_im;
+  logic [23:0] rounded_re;
+  logic [23:0] rounded_im;
+
+  assign tie_re = half_re[7:0] == 8'd0;
+  assign tie_im = half_im[7:0] == 8'd0;
+  assign rounded_re = {half_re[31:9], half_re[8] && !tie_re};
+  assign rounded_im = {half_im[31:9], half_im[8] && !tie_im};
+
+  // A real sum that rounds to 2^23 or more is clamped, as +2^31 was before. Only
+  // +2^31 itself gets there (every operand half at -32768), because every other sum
+  // is at most 2^31 - 2^15. The imaginary sum lies within +-(2^31 - 2^15) and needs
+  // no clamp.
+  logic clamp_re;
   logic [23:0] cut_re;
   logic [23:0] cut_im;
 
-  assign sum_re = 33'(prod_rr) + 33'(prod_ii);
-  assign sum_im = 33'(prod_ri) - 33'(prod_ir);
-
-  // Only +2^31 overflows the cut (every operand half at -32768), and only in the real sum
-  assign cut_re = sum_re[32:31] == 2'b01 ? 24'h7f_ffff : sum_re[31:8];
-  assign cut_im = sum_im[31:8];
+  assign clamp_re = !half_re[33] && half_re[32:31] != 2'b00;
+  assign cut_re = clamp_re ? 24'h7f_ffff : rounded_re;
+  assign cut_im = rounded_im;
 
   always_ff @(posedge clk) begin
     prod <= {cut_re, cut_im};
