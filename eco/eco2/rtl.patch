diff --git a/rtl/frf.sv b/rtl/frf.sv
index 373e1f2..dd9c5a6 100644
--- a/rtl/frf.sv
+++ b/rtl/frf.sv
@@ -93,6 +93,7 @@ module frf
   logic [15:0] st_avg_done;
   logic [15:0] st_seq_errors;
   logic [15:0] st_singular;
+  logic [7:0] st_rejected;
 
   // register file and its copies
   logic reg_run;
@@ -109,6 +110,7 @@ module frf
   logic [15:0] copy_avg_done;
   logic [15:0] copy_seq_errors;
   logic [15:0] copy_singular;
+  logic [7:0] copy_rejected;
 
   // Scan chains are stitched after synthesis.
   assign scan_out = 8'd0;
@@ -152,6 +154,7 @@ module frf
     .bin_line(bin_line),
     .bin_sof(bin_sof),
     .bin_eof(bin_eof),
+    .bin_ovl(bin_ovl),
     .cfg_load(cfg_load),
     .cfg_run(cfg_run),
     .cfg_one_ref(cfg_one_ref),
@@ -181,6 +184,7 @@ module frf
     .st_frames(st_frames),
     .st_avg_done(st_avg_done),
     .st_seq_errors(st_seq_errors),
+    .st_rejected(st_rejected),
     .clear_counts(clear_counts)
   );
 
@@ -275,7 +279,8 @@ module frf
     .st_frames(copy_frames),
     .st_avg_done(copy_avg_done),
     .st_seq_errors(copy_seq_errors),
-    .st_singular(copy_singular)
+    .st_singular(copy_singular),
+    .st_rejected(copy_rejected)
   );
 
   // clock crossings
@@ -308,6 +313,7 @@ module frf
     .avg_done(st_avg_done),
     .seq_errors(st_seq_errors),
     .singular(st_singular),
+    .rejected(st_rejected),
     .banks_ready(banks_ready),
     .hclk(hclk),
     .ahb_hresetn(ahb_hresetn),
@@ -318,6 +324,7 @@ module frf
     .st_avg_done(copy_avg_done),
     .st_seq_errors(copy_seq_errors),
     .st_singular(copy_singular),
+    .st_rejected(copy_rejected),
     .core_not_ready(core_not_ready)
   );
 
diff --git a/rtl/frf_ahb.sv b/rtl/frf_ahb.sv
index eedaf7c..948eeb5 100644
--- a/rtl/frf_ahb.sv
+++ b/rtl/frf_ahb.sv
@@ -34,7 +34,8 @@ module frf_ahb
   input  logic [8:0] st_frames,
   input  logic [15:0] st_avg_done,
   input  logic [15:0] st_seq_errors,
-  input  logic [15:0] st_singular
+  input  logic [15:0] st_singular,
+  input  logic [7:0] st_rejected
 );
 
   localparam logic [2:0] CTRL = 3'd0;
@@ -110,7 +111,7 @@ module frf_ahb
       PROGRESS: read_value = {st_avg_done, 7'd0, st_frames};
       SEQ_ERRORS: read_value = {16'd0, st_seq_errors};
       SINGULAR: read_value = {16'd0, st_singular};
-      REJECTED: read_value = 32'd0;
+      REJECTED: read_value = {24'd0, st_rejected};
       ID: read_value = ID_VALUE;
     endcase
   end
diff --git a/rtl/frf_input.sv b/rtl/frf_input.sv
index 8223251..da4fe37 100644
--- a/rtl/frf_input.sv
+++ b/rtl/frf_input.sv
@@ -2,7 +2,8 @@
 // bin-vector in only at the end of phase 0, and in the next cycle we decide once whether the
 // vector is counted and update the frame, average and solver pass state from that decision.
 // A counted vector whose address the solver has not yet read for an older pass stays in the
-// input register and is issued again at every phase 0 until the line has been read.
+// input register and is issued again at every phase 0 until the line has been read. A frame
+// whose first vector carries the overload flag is rejected as a whole and only counted.
 module frf_input
   import frf_pkg::*;
 (
@@ -14,6 +15,7 @@ module frf_input
   input  logic [8:0]         bin_line,
   input  logic               bin_sof,
   input  logic               bin_eof,
+  input  logic               bin_ovl,
 
   input  logic               cfg_load,
   input  logic               cfg_run,
@@ -47,6 +49,7 @@ module frf_input
   output logic [8:0]         st_frames,
   output logic [15:0]        st_avg_done,
   output logic [15:0]        st_seq_errors,
+  output logic [7:0]         st_rejected,
   output logic               clear_counts
 );
 
@@ -87,6 +90,7 @@ module frf_input
   logic [8:0]         cur_line;
   logic               cur_sof;
   logic               cur_eof;
+  logic               cur_ovl;
   logic               cur_alt;
   logic               cur_counted;
   logic               cur_held;
@@ -104,6 +108,7 @@ module frf_input
   logic               armed_q;
   logic               frame_open_q;
   logic               frame_counted_q;
+  logic               frame_rejected_q;
   logic               last_open_q;
   logic [8:0]         frames_q;
   logic [9:0]         next_line_q;
@@ -112,6 +117,7 @@ module frf_input
   logic               one_ref_q;
   logic [15:0]        avg_done_q;
   logic [15:0]        seq_errors_q;
+  logic [7:0]         rejected_q;
 
   logic               pend_valid;
   logic               pend_run;
@@ -153,6 +159,8 @@ module frf_input
   logic       in_frame;
   logic       in_order;
   logic       in_sequence;
+  logic       rejected;
+  logic       reject_starts;
   logic       vec_counted;
   logic       seq_error;
   logic       sof_complete;
@@ -174,10 +182,14 @@ module frf_input
   assign in_order = cur_sof | ({1'b0, cur_line} >= next_line_q);
 
   assign in_sequence = take & in_frame & (cur_line < 9'(LINES)) & in_order;
-  assign seq_error = take & !in_sequence;
+
+  // Overload rejection
+  assign rejected = cur_sof ? cur_ovl : frame_rejected_q;
+  assign reject_starts = take & cur_sof & cur_ovl;
+  assign seq_error = take & !in_sequence & !rejected;
 
   // Every write, frame count and pass decision of the vector follows this one bit
-  assign vec_counted = in_sequence;
+  assign vec_counted = in_sequence & !rejected;
 
   assign sof_complete = take & cur_sof & last_open_q;
   assign frames_before = sof_complete ? 9'd0 : frames_q;
@@ -282,6 +294,7 @@ module frf_input
       cur_line <= '0;
       cur_sof <= 1'b0;
       cur_eof <= 1'b0;
+      cur_ovl <= 1'b0;
       cur_alt <= 1'b0;
       cur_counted <= 1'b0;
       cur_held <= 1'b0;
@@ -302,6 +315,7 @@ module frf_input
         cur_line <= bin_line;
         cur_sof <= bin_sof;
         cur_eof <= bin_eof;
+        cur_ovl <= bin_ovl;
         cur_alt <= avg_q[0] ^ (bin_sof & last_open_q);
       end
 
@@ -431,6 +445,7 @@ module frf_input
       armed_q <= 1'b0;
       frame_open_q <= 1'b0;
       frame_counted_q <= 1'b0;
+      frame_rejected_q <= 1'b0;
       last_open_q <= 1'b0;
       frames_q <= '0;
       next_line_q <= '0;
@@ -441,6 +456,7 @@ module frf_input
       armed_q <= 1'b1;
       frame_open_q <= in_frame & !cur_eof;
       frame_counted_q <= !cur_eof & (vec_counted | (frame_counted_q & !cur_sof));
+      frame_rejected_q <= !cur_eof & rejected;
       last_open_q <= !cur_eof & in_last_frame;
       frames_q <= frames_after;
       avg_q <= avg_after;
@@ -454,6 +470,7 @@ module frf_input
         one_ref_q <= cfg_one_ref_q;
       end
     end else if (stop_now) begin
+      // frame_rejected_q may stay, because the first vector taken after a stop has bin_sof
       armed_q <= 1'b0;
       frame_open_q <= 1'b0;
       frame_counted_q <= 1'b0;
@@ -470,9 +487,11 @@ module frf_input
     if (!rst_n) begin
       avg_done_q <= '0;
       seq_errors_q <= '0;
+      rejected_q <= '0;
     end else if (start_now) begin
       avg_done_q <= '0;
       seq_errors_q <= '0;
+      rejected_q <= '0;
     end else begin
       if (sof_complete & eof_complete) begin
         avg_done_q <= avg_done_q + 16'd2;
@@ -484,6 +503,9 @@ module frf_input
       if (seq_error & (seq_errors_q != 16'hFFFF)) begin
         seq_errors_q <= seq_errors_q + 1'b1;
       end
+      if (reject_starts & (rejected_q != 8'hFF)) begin
+        rejected_q <= rejected_q + 1'b1;
+      end
     end
   end
 
@@ -492,6 +514,7 @@ module frf_input
   assign st_frames = frames_q;
   assign st_avg_done = avg_done_q;
   assign st_seq_errors = seq_errors_q;
+  assign st_rejected = rejected_q;
 
   // Pass queue, oldest in slot 0
   logic [2:0]       kept_valid;
diff --git a/rtl/frf_status_cdc.sv b/rtl/frf_status_cdc.sv
index f036409..acc9b51 100644
--- a/rtl/frf_status_cdc.sv
+++ b/rtl/frf_status_cdc.sv
@@ -15,6 +15,7 @@ module frf_status_cdc (
   input  logic [15:0] avg_done,
   input  logic [15:0] seq_errors,
   input  logic [15:0] singular,
+  input  logic [7:0] rejected,
   input  logic banks_ready,
 
   input  logic hclk,
@@ -26,6 +27,7 @@ module frf_status_cdc (
   output logic [15:0] st_avg_done,
   output logic [15:0] st_seq_errors,
   output logic [15:0] st_singular,
+  output logic [7:0] st_rejected,
   output logic core_not_ready
 );
 
@@ -42,6 +44,7 @@ module frf_status_cdc (
   logic [15:0] held_avg_done;
   logic [15:0] held_seq_errors;
   logic [15:0] held_singular;
+  logic [7:0] held_rejected;
 
   // hclk side
   logic req_sync;
@@ -89,6 +92,7 @@ module frf_status_cdc (
       held_avg_done <= avg_done;
       held_seq_errors <= seq_errors;
       held_singular <= singular;
+      held_rejected <= rejected;
     end
   end
 
@@ -121,6 +125,7 @@ module frf_status_cdc (
       st_avg_done <= 16'd0;
       st_seq_errors <= 16'd0;
       st_singular <= 16'd0;
+      st_rejected <= 8'd0;
     end else begin
       if (copy) begin
         copy_valid <= 1'b1;
@@ -131,6 +136,7 @@ module frf_status_cdc (
         st_avg_done <= held_avg_done;
         st_seq_errors <= held_seq_errors;
         st_singular <= held_singular;
+        st_rejected <= held_rejected;
       end
     end
   end
