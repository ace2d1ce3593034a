diff --git a/tests/input/frf_input_tb.sv b/tests/input/frf_input_tb.sv
index 5553f7a..aea4b1e 100644
--- a/tests/input/frf_input_tb.sv
+++ b/tests/input/frf_input_tb.sv
@@ -18,6 +18,7 @@ module frf_input_tb;
   logic [8:0]         bin_line = '0;
   logic               bin_sof = 1'b0;
   logic               bin_eof = 1'b0;
+  logic               bin_ovl = 1'b0;
   logic               cfg_load = 1'b0;
   logic               cfg_run = 1'b0;
   logic               cfg_one_ref = 1'b0;
@@ -47,6 +48,7 @@ module frf_input_tb;
   logic [8:0]         st_frames;
   logic [15:0]        st_avg_done;
   logic [15:0]        st_seq_errors;
+  logic [7:0]         st_rejected;
   logic               clear_counts;
 
   frf_input dut (.*);
diff --git a/tests/rejected_frames/rejected_frames_tb.sv b/tests/rejected_frames/rejected_frames_tb.sv
new file mode 100644
index 0000000..bbd527a
--- /dev/null
+++ b/tests/rejected_frames/rejected_frames_tb.sv
@@ -0,0 +1,403 @@
+// Directed bench of the ECO 2 overload rejection on the whole block
+`timescale 1ns/1ps
+module rejected_frames_tb;
+
+  localparam int BANKS = 9;
+  localparam int LINES = 400;
+  localparam int FRAME_LINES = 8;
+  localparam int WRITES_PER_VECTOR = 18;
+  localparam int SETTLE = 150;
+  localparam real CLK_HALF = 9.5367 / 2.0;
+
+  localparam logic [11:0] CTRL = 12'h000;
+  localparam logic [11:0] AVERAGES = 12'h004;
+  localparam logic [11:0] STATUS = 12'h008;
+  localparam logic [11:0] PROGRESS = 12'h00C;
+  localparam logic [11:0] SEQ_ERRORS = 12'h010;
+  localparam logic [11:0] REJECTED = 12'h018;
+
+  // RUN with one reference, and one reference alone
+  localparam logic [31:0] RUN_ONE_REF = 32'd3;
+  localparam logic [31:0] STOP_ONE_REF = 32'd2;
+
+  logic clk = 1'b0;
+  logic hclk = 1'b0;
+  logic rst_n = 1'b0;
+  logic ahb_hresetn = 1'b0;
+  logic bin_valid = 1'b0;
+  logic bin_ready;
+  logic [255:0] bin_data = '0;
+  logic [8:0] bin_line = '0;
+  logic bin_sof = 1'b0;
+  logic bin_eof = 1'b0;
+  logic bin_ovl = 1'b0;
+  logic res_valid;
+  logic [63:0] res_data;
+  logic res_last;
+  logic ahb_sel = 1'b0;
+  logic [11:0] ahb_addr = '0;
+  logic [1:0] ahb_trans = '0;
+  logic ahb_write = 1'b0;
+  logic [31:0] ahb_wdata = '0;
+  logic ahb_readyout;
+  logic [31:0] ahb_rdata;
+  logic ahb_resp;
+  logic [7:0] scan_out;
+
+  always #(CLK_HALF) clk = ~clk;
+  always #10 hclk = ~hclk;
+
+  frf dut (
+    .clk(clk), .hclk(hclk), .rst_n(rst_n), .ahb_hresetn(ahb_hresetn),
+    .bin_valid(bin_valid), .bin_ready(bin_ready), .bin_data(bin_data), .bin_line(bin_line),
+    .bin_sof(bin_sof), .bin_eof(bin_eof), .bin_ovl(bin_ovl),
+    .res_valid(res_valid), .res_ready(1'b1), .res_data(res_data), .res_last(res_last),
+    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write),
+    .ahb_size(3'd2), .ahb_burst(3'd0), .ahb_prot(4'd0), .ahb_wdata(ahb_wdata), .ahb_ready(1'b1),
+    .ahb_readyout(ahb_readyout), .ahb_rdata(ahb_rdata), .ahb_resp(ahb_resp),
+    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
+  );
+
+  int errors = 0;
+
+  task automatic fail(input string text);
+    errors++;
+    $display("BENCH FAIL %0t: %s", $realtime, text);
+  endtask
+
+  // SRAM writes after the tag sweep, whose last write comes a cycle after banks_ready
+  int writes = 0;
+  int counted = 0;
+  logic [BANKS-1:0] write_now;
+
+  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
+    assign write_now[bank] = dut.u_banks.g_bank[bank].u_bank.u_sram.enable & dut.u_banks.g_bank[bank].u_bank.u_sram.write;
+  end
+
+  always @(negedge clk) begin
+    if (dut.u_banks.banks_ready && !dut.u_banks.sweep_zero && rst_n) begin
+      writes <= writes + $countones(write_now);
+    end
+  end
+
+  // Result lines
+  int passes = 0;
+  int word_index = 0;
+  int next_line = 0;
+  logic [63:0] line_words [16];
+
+  function automatic real mantissa_value(input logic [31:0] mantissa, input logic [7:0] exponent);
+    return real'($signed(mantissa)) * (2.0 ** real'($signed(exponent)));
+  endfunction
+
+  task automatic check_line();
+    int line;
+    int frames;
+    int average;
+    logic stale;
+    real value;
+    line = int'(line_words[0][8:0]);
+    frames = int'(line_words[0][17:9]);
+    stale = line_words[0][36];
+    average = int'(line_words[0][62:55]);
+    if (line != next_line) begin
+      fail($sformatf("pass %0d: line %0d arrived, expected %0d", passes, line, next_line));
+    end
+    if (average != passes) begin
+      fail($sformatf("pass %0d: line %0d names average %0d", passes, line, average));
+    end
+    if (line < FRAME_LINES) begin
+      if (stale || frames != 2) begin
+        fail($sformatf("pass %0d: line %0d has %0d frames, stale %b, expected 2 counted frames", passes, line, frames, stale));
+      end
+      // Every response is twice the reference in counted frames and -3 times in rejected ones
+      for (int word = 1; word <= 6; word++) begin
+        value = mantissa_value(line_words[word][63:32], line_words[0][25:18]);
+        if (value < 1.999 || value > 2.001) begin
+          fail($sformatf("pass %0d: line %0d H1 of y%0d is %f, expected 2", passes, line, word, value));
+        end
+        value = mantissa_value(line_words[word][31:0], line_words[0][25:18]);
+        if (value < -0.001 || value > 0.001) begin
+          fail($sformatf("pass %0d: line %0d H1 of y%0d has imaginary part %f", passes, line, word, value));
+        end
+      end
+    end else if (!stale) begin
+      fail($sformatf("pass %0d: line %0d is not stale", passes, line));
+    end
+  endtask
+
+  logic line_done = 1'b0;
+
+  always @(posedge clk) begin
+    line_done <= 1'b0;
+    if (rst_n && res_valid) begin
+      line_words[word_index] <= res_data;
+      word_index <= res_last ? 0 : word_index + 1;
+      if (res_last) begin
+        line_done <= 1'b1;
+        if (word_index != 15) begin
+          fail($sformatf("result line of %0d words", word_index + 1));
+        end
+      end
+    end
+  end
+
+  always @(negedge clk) begin
+    if (line_done) begin
+      check_line();
+      if (next_line == LINES - 1) begin
+        next_line <= 0;
+        passes <= passes + 1;
+      end else begin
+        next_line <= next_line + 1;
+      end
+    end
+  end
+
+  // AHB transfers, driven 4 ns after the hclk edge
+  task automatic ahb_address(input logic [11:0] address, input logic write);
+    @(posedge hclk);
+    #4;
+    ahb_sel = 1'b1;
+    ahb_addr = address;
+    ahb_trans = 2'b10;
+    ahb_write = write;
+  endtask
+
+  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data);
+    ahb_address(address, 1'b1);
+    @(posedge hclk);
+    #4;
+    ahb_sel = 1'b0;
+    ahb_trans = 2'b00;
+    ahb_write = 1'b0;
+    ahb_wdata = data;
+    @(posedge hclk);
+  endtask
+
+  task automatic ahb_read_word(input logic [11:0] address, output logic [31:0] data);
+    ahb_address(address, 1'b0);
+    @(posedge hclk);
+    #4;
+    ahb_sel = 1'b0;
+    ahb_trans = 2'b00;
+    @(negedge hclk);
+    data = ahb_rdata;
+  endtask
+
+  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
+                                 input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    ahb_read_word(address, value);
+    if ((value & mask) != expected) begin
+      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
+    end
+  endtask
+
+  task automatic settle();
+    repeat (SETTLE) @(posedge clk);
+  endtask
+
+  task automatic expect_writes(input string what);
+    if (writes != WRITES_PER_VECTOR * counted) begin
+      fail($sformatf("%s: %0d SRAM writes, expected %0d for %0d counted vectors", what, writes, WRITES_PER_VECTOR * counted, counted));
+    end
+  endtask
+
+  // Vectors. bin_ovl is high between vectors, so only the value taken with a vector counts.
+  task automatic send_vector(input int line, input logic sof, input logic eof, input logic ovl,
+                             input int gain, input logic is_counted);
+    logic [31:0] reference;
+    logic [31:0] response;
+    reference = {16'sd4096, 16'sd0};
+    response = {16'(gain * 4096), 16'sd0};
+    @(negedge clk);
+    bin_line <= 9'(line);
+    bin_sof <= sof;
+    bin_eof <= eof;
+    bin_ovl <= ovl;
+    bin_data <= {{6{response}}, 32'd0, reference};
+    bin_valid <= 1'b1;
+    while (!bin_ready) @(negedge clk);
+    @(negedge clk);
+    bin_valid <= 1'b0;
+    bin_ovl <= 1'b1;
+    bin_sof <= 1'b1;
+    if (is_counted) begin
+      counted++;
+    end
+  endtask
+
+  task automatic send_frame(input int lines, input logic eof, input logic ovl, input int gain,
+                            input int ovl_line = -1);
+    for (int line = 0; line < lines; line++) begin
+      send_vector(line, line == 0, eof && line == lines - 1, line == 0 ? ovl : line == ovl_line, gain, !ovl);
+    end
+  endtask
+
+
+  task automatic wait_core_ready();
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      repeat (20) @(posedge hclk);
+      ahb_read_word(STATUS, value);
+      polls++;
+    end while (value[3] && polls < 200);
+    if (value[3]) begin
+      fail("core not ready after the reset");
+    end
+  endtask
+
+  initial begin
+    logic [31:0] value;
+
+    repeat (8) @(posedge hclk);
+    ahb_hresetn <= 1'b1;
+    repeat (8) @(posedge clk);
+    rst_n <= 1'b1;
+
+    // N = 2, one reference
+    ahb_write_word(AVERAGES, 32'd1);
+    ahb_write_word(CTRL, RUN_ONE_REF);
+    wait_core_ready();
+
+    // Rejected first frame, with a repeated line and a line out of range inside it
+    send_vector(0, 1'b1, 1'b0, 1'b1, -3, 1'b0);
+    send_vector(1, 1'b0, 1'b0, 1'b0, -3, 1'b0);
+    send_vector(1, 1'b0, 1'b0, 1'b0, -3, 1'b0);
+    send_vector(450, 1'b0, 1'b0, 1'b0, -3, 1'b0);
+    send_vector(2, 1'b0, 1'b1, 1'b0, -3, 1'b0);
+    settle();
+    expect_writes("rejected first frame");
+    expect_register(PROGRESS, 32'hFFFF_FFFF, 32'd0, "rejected first frame, frames and averages");
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd1, "rejected first frame");
+    expect_register(SEQ_ERRORS, 32'hFFFF_FFFF, 32'd0, "sequence errors inside a rejected frame");
+    expect_register(STATUS, 32'h6, 32'h0, "rejected first frame, in frame and solver busy");
+
+    // Counted frame with the flag on a later vector
+    send_frame(FRAME_LINES, 1'b1, 1'b0, 2, 3);
+    settle();
+    expect_writes("counted frame");
+    expect_register(PROGRESS, 32'h1FF, 32'd1, "counted frame");
+
+    // Rejected middle frame, which would have been the last
+    send_frame(FRAME_LINES, 1'b1, 1'b1, -3);
+    settle();
+    expect_writes("rejected middle frame");
+    expect_register(PROGRESS, 32'h1FF, 32'd1, "rejected middle frame");
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd2, "rejected middle frame");
+    expect_register(STATUS, 32'h4, 32'h0, "rejected middle frame starts no pass");
+    if (passes != 0 || next_line != 0) begin
+      fail("results after a rejected last frame");
+    end
+
+    // Last frame of average 0
+    send_frame(FRAME_LINES, 1'b1, 1'b0, 2);
+    wait (passes == 1);
+    settle();
+    expect_writes("average 0");
+    expect_register(PROGRESS, 32'hFFFF_01FF, 32'h0001_0000, "average 0 complete");
+
+    // Average 1, whose frames are closed by the sof of rejected frames
+    send_frame(FRAME_LINES, 1'b0, 1'b0, 2);
+    send_frame(4, 1'b0, 1'b1, -3);
+    settle();
+    expect_register(PROGRESS, 32'h1FF, 32'd1, "rejected frame closes the first frame");
+    expect_register(STATUS, 32'h2, 32'h2, "rejected frame open");
+    send_frame(FRAME_LINES, 1'b0, 1'b0, 2);
+    send_vector(0, 1'b1, 1'b1, 1'b1, -3, 1'b0);
+    wait (passes == 2);
+    settle();
+    expect_writes("average 1");
+    expect_register(PROGRESS, 32'hFFFF_01FF, 32'h0002_0000, "rejected frame closes the last frame");
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd4, "average 1");
+
+    // A vector after a rejected frame closed by its eof is out of frame
+    send_vector(5, 1'b0, 1'b0, 1'b0, 2, 1'b0);
+    settle();
+    expect_register(SEQ_ERRORS, 32'hFFFF_FFFF, 32'd1, "vector after a rejected frame");
+
+    // RUN cleared in a rejected frame abandons the first frame's average and keeps the count
+    send_frame(FRAME_LINES, 1'b1, 1'b0, 2);
+    send_frame(4, 1'b0, 1'b1, -3);
+    ahb_write_word(CTRL, STOP_ONE_REF);
+    settle();
+    expect_writes("stop in a rejected frame");
+    expect_register(PROGRESS, 32'hFFFF_01FF, 32'h0002_0000, "stop in a rejected frame");
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd5, "stop keeps the count");
+    expect_register(STATUS, 32'h7, 32'h0, "stopped");
+
+    // An overload frame while RUN is clear is not counted
+    send_vector(0, 1'b1, 1'b1, 1'b1, -3, 1'b0);
+    settle();
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd5, "frame while RUN is clear");
+
+    // Restart clears the count
+    ahb_write_word(CTRL, RUN_ONE_REF);
+    settle();
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd0, "restart");
+    expect_register(SEQ_ERRORS, 32'hFFFF_FFFF, 32'd0, "restart");
+
+    // Saturation
+    for (int frame = 0; frame < 260; frame++) begin
+      send_vector(frame % LINES, 1'b1, 1'b1, 1'b1, -3, 1'b0);
+      if (frame == 253) begin
+        settle();
+        expect_register(REJECTED, 32'hFFFF_FFFF, 32'd254, "254 rejected frames");
+      end
+    end
+    settle();
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd255, "260 rejected frames");
+    expect_register(PROGRESS, 32'h1FF, 32'd0, "260 rejected frames");
+    expect_writes("260 rejected frames");
+
+    // Core reset in an open rejected frame
+    send_frame(3, 1'b0, 1'b1, -3);
+    @(negedge clk);
+    rst_n <= 1'b0;
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd255, "copy during the core reset");
+    @(negedge clk);
+    rst_n <= 1'b1;
+    wait_core_ready();
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd0, "after the core reset");
+    send_vector(3, 1'b0, 1'b0, 1'b0, 2, 1'b0);
+    send_frame(FRAME_LINES, 1'b0, 1'b0, 2);
+    send_vector(0, 1'b1, 1'b1, 1'b1, -3, 1'b0);
+    settle();
+    expect_writes("after the core reset");
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd1, "after the core reset");
+    expect_register(SEQ_ERRORS, 32'hFFFF_FFFF, 32'd0, "after the core reset");
+
+    // AHB reset: the copy reads zero until the next snapshot, the core keeps its count
+    @(posedge hclk);
+    #4;
+    ahb_hresetn = 1'b0;
+    repeat (2) @(posedge hclk);
+    #4;
+    ahb_hresetn = 1'b1;
+    ahb_read_word(REJECTED, value);
+    if (value != 32'd0) begin
+      fail($sformatf("REJECTED reads %08h in the first access after the AHB reset", value));
+    end
+    settle();
+    expect_register(REJECTED, 32'hFFFF_FFFF, 32'd1, "after the AHB reset");
+
+    if (passes != 2) begin
+      fail($sformatf("%0d solver passes, expected 2", passes));
+    end
+    $display("COUNTED %0d WRITES %0d PASSES %0d", counted, writes, passes);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  end
+
+  initial begin
+    #2000000;
+    fail("watchdog");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/rejected_frames/run.sh b/tests/rejected_frames/run.sh
new file mode 100755
index 0000000..212b876
--- /dev/null
+++ b/tests/rejected_frames/run.sh
@@ -0,0 +1,17 @@
+#!/bin/bash
+# Builds and runs the directed bench of rejected frames on the RTL, from any folder
+set -euo pipefail
+cd "$(dirname "$0")/../.."
+rtl_dir=${RTL_DIR:-rtl}
+out=build/rejected_frames
+sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+mkdir -p $out
+verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module rejected_frames_tb \
+  -Mdir $out/obj -DFUNCTIONAL -I$rtl_dir \
+  $rtl_dir/frf_pkg.sv $(ls $rtl_dir/*.sv | grep -v frf_pkg.sv) \
+  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
+  tests/models/sg13g2_slgcp_1.v \
+  tests/rejected_frames/rejected_frames_tb.sv > $out/build.log 2>&1 || { echo "BENCH FAIL: build, see $out/build.log"; exit 1; }
+$out/obj/Vrejected_frames_tb > $out/run.log 2>&1 || true
+cat $out/run.log
+grep -q "^BENCH PASS" $out/run.log && ! grep -q "BENCH FAIL" $out/run.log
