diff --git a/tests/banks/frf_banks_tb.sv b/tests/banks/frf_banks_tb.sv
index 5f4aea3..e048082 100644
--- a/tests/banks/frf_banks_tb.sv
+++ b/tests/banks/frf_banks_tb.sv
@@ -103,11 +103,16 @@ module frf_banks_tb;
   int clamps = 0;
 
   function automatic logic [31:0] cut(input longint sum);
-    if (sum == 64'sd2147483648) begin
+    longint kept;
+    longint rest;
+    kept = sum >>> 8;
+    rest = sum - 256 * kept;
+    if (rest > 128 || (rest == 128 && kept[0])) kept++;
+    if (kept > 64'sd8388607) begin
       clamps++;
       return 32'(24'h7f_ffff);
     end
-    return 32'(signed'(24'(sum >>> 8)));
+    return 32'(signed'(24'(kept)));
   endfunction
 
   function automatic longint half(input logic [255:0] data, input int channel, input int part);
diff --git a/tests/lane/frf_lane_tb.sv b/tests/lane/frf_lane_tb.sv
new file mode 100644
index 0000000..83afc40
--- /dev/null
+++ b/tests/lane/frf_lane_tb.sv
@@ -0,0 +1,361 @@
+// Unit testbench of frf_lanes: every slot's product against exact integer rounding
+`timescale 1ns / 1ps
+
+module frf_lane_tb;
+  import frf_pkg::*;
+
+  localparam longint HALF_SCALE = 64'sd8388607;
+
+  logic clk = 1'b0;
+
+  always #5 clk = ~clk;
+
+  // Design under test
+  logic [PHASE_W-1:0] phase = '0;
+  logic in_load;
+  logic [255:0] bin_data = '0;
+  logic [LANES*48-1:0] prod;
+
+  frf_lanes dut (
+    .clk(clk),
+    .in_load(in_load),
+    .bin_data(bin_data),
+    .phase(phase),
+    .prod(prod)
+  );
+
+  assign in_load = phase == '0;
+
+  always @(posedge clk) begin
+    phase <= phase == PHASE_W'(INTERVAL - 1) ? '0 : phase + 1'b1;
+  end
+
+  // Exact reference
+  function automatic longint half(input logic [255:0] data, input int channel, input int part);
+    return longint'(signed'(data[32*channel + 16*part +: 16]));
+  endfunction
+
+  function automatic longint kept_of(input longint sum);
+    longint rest;
+    rest = sum % 256;
+    if (rest < 0) rest += 256;
+    return (sum - rest) / 256;
+  endfunction
+
+  function automatic longint rest_of(input longint sum);
+    return sum - 256 * kept_of(sum);
+  endfunction
+
+  function automatic longint round_even(input longint sum);
+    longint kept;
+    longint rest;
+    kept = kept_of(sum);
+    rest = rest_of(sum);
+    if (rest > 128 || (rest == 128 && kept % 2 != 0)) kept++;
+    return kept;
+  endfunction
+
+  // Real parts clamp every positive value above 2^23-1, imaginary parts wrap
+  function automatic logic [23:0] expect_part(input longint sum, input logic clamp);
+    longint value;
+    value = round_even(sum);
+    if (clamp && value > HALF_SCALE) value = HALF_SCALE;
+    return 24'(value);
+  endfunction
+
+  // One lane's work in a phase
+  typedef struct {
+    logic active;
+    logic full_scale;
+    longint re;
+    longint im;
+  } work_t;
+
+  function automatic work_t slot_work(input logic [255:0] data, input logic [PHASE_W-1:0] phase_now, input int lane);
+    work_t work;
+    int slot;
+    int a;
+    int b;
+    longint ar;
+    longint ai;
+    longint br;
+    longint bi;
+    work = '{1'b0, 1'b0, 0, 0};
+    slot = (int'(phase_now) + INTERVAL - 1) % INTERVAL;
+    if (slot_kind(slot, lane) == KIND_IDLE) return work;
+    a = slot_channel_a(slot, lane);
+    b = slot_channel_b(slot, lane);
+    ar = half(data, a, 1);
+    ai = half(data, a, 0);
+    br = half(data, b, 1);
+    bi = half(data, b, 0);
+    work.active = 1'b1;
+    work.full_scale = (ar == -32768 || ar == 32767) && (ai == -32768 || ai == 32767)
+                   && (br == -32768 || br == 32767) && (bi == -32768 || bi == 32767);
+    work.re = ar * br + ai * bi;
+    work.im = ar * bi - ai * br;
+    return work;
+  endfunction
+
+  // Reference pipeline, from the operand edge to the product register
+  logic [255:0] model_data = '0;
+  work_t stage1 [LANES];
+  work_t stage2 [LANES];
+  work_t stage3 [LANES];
+  int filled = 0;
+  logic checking = 1'b1;
+
+  // The stages are only read at the falling edge, so blocking updates are safe
+  always @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      stage3[lane] = stage2[lane];
+      stage2[lane] = stage1[lane];
+      stage1[lane] = slot_work(model_data, phase, lane);
+    end
+    if (in_load) model_data <= bin_data;
+    filled <= filled < 4 ? filled + 1 : filled;
+  end
+
+  // Comparison and coverage
+  int compared = 0;
+  int errors = 0;
+  int ties_even = 0;
+  int ties_odd = 0;
+  int ties_negative = 0;
+  int above_half = 0;
+  int below_half = 0;
+  int carried = 0;
+  int clamped = 0;
+  int clamped_other = 0;
+  int full_scale = 0;
+  int idle = 0;
+
+  task automatic classify(input longint sum);
+    longint rest;
+    longint kept;
+    rest = rest_of(sum);
+    kept = kept_of(sum);
+    if (rest == 128 && kept % 2 == 0) ties_even++;
+    if (rest == 128 && kept % 2 != 0) ties_odd++;
+    if (rest == 128 && sum < 0) ties_negative++;
+    if (rest == 129) above_half++;
+    if (rest == 127) below_half++;
+    if (rest >= 128 && (kept + 1) % 256 == 0) carried++;
+  endtask
+
+  task automatic check_part(input int lane, input string name, input longint sum, input logic clamp, input logic [23:0] seen);
+    logic [23:0] wanted;
+    wanted = expect_part(sum, clamp);
+    compared++;
+    classify(sum);
+    if (clamp && round_even(sum) > HALF_SCALE) begin
+      clamped++;
+      if (sum != 64'sd2147483648) clamped_other++;
+    end
+    if (seen !== wanted) begin
+      errors++;
+      if (errors <= 10) begin
+        $display("BENCH FAIL lane %0d %s: sum %0d gives %h, expected %h", lane, name, sum, seen, wanted);
+      end
+    end
+  endtask
+
+  always @(negedge clk) begin
+    if (checking && filled >= 4) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (stage3[lane].active) begin
+          if (stage3[lane].full_scale) full_scale++;
+          check_part(lane, "real", stage3[lane].re, 1'b1, prod[48*lane + 24 +: 24]);
+          check_part(lane, "imaginary", stage3[lane].im, 1'b0, prod[48*lane +: 24]);
+        end else begin
+          idle++;
+          if (prod[48*lane +: 48] !== '0) begin
+            errors++;
+            $display("BENCH FAIL lane %0d idle slot gives %h", lane, prod[48*lane +: 48]);
+          end
+        end
+      end
+    end
+  end
+
+  // Stimulus
+  function automatic logic [15:0] sample_half();
+    case ($urandom_range(0, 7))
+      0: return 16'h8000;
+      1: return 16'h7fff;
+      2: return 16'($urandom_range(0, 600)) - 16'd300;
+      3: return 16'($signed(16'($urandom)) >>> $urandom_range(1, 14));
+      default: return 16'($urandom);
+    endcase
+  endfunction
+
+  function automatic logic [31:0] channel(input longint re, input longint im);
+    return {16'(re), 16'(im)};
+  endfunction
+
+  function automatic longint inverse(input longint value);
+    for (longint x = 1; x < 256; x += 2) begin
+      if ((value * x) % 256 == 1 || (value * x) % 256 == -255) return x;
+    end
+    return 0;
+  endfunction
+
+  // A half whose low byte is given and whose upper byte is random
+  function automatic longint with_low_byte(input longint low);
+    logic [15:0] value;
+    value = {8'($urandom), 8'(low)};
+    if ($urandom_range(0, 1) == 0) value[15:8] = {8{value[7]}} ^ 8'($urandom_range(0, 1));
+    return longint'(signed'(value));
+  endfunction
+
+  // A vector whose pair in one slot of one lane has the given fraction in one part
+  function automatic logic [255:0] aimed_vector(input int lane, input int slot, input logic imaginary, input longint rest);
+    logic [255:0] data;
+    int a;
+    int b;
+    longint ar;
+    longint ai;
+    longint br;
+    longint bi;
+    for (int i = 0; i < 16; i++) data[16*i +: 16] = sample_half();
+    a = slot_channel_a(slot, lane);
+    b = slot_channel_b(slot, lane);
+    ar = longint'(signed'(sample_half()));
+    ai = longint'(signed'(sample_half()));
+    br = longint'(signed'(sample_half()));
+    if (slot_kind(slot, lane) == KIND_POWER) begin
+      // the squares of two odd multiples of 8 add to 128 modulo 256
+      ar = 8 * (2 * longint'($urandom_range(0, 2047)) + 1) * ($urandom_range(0, 1) == 0 ? 1 : -1);
+      ai = 8 * (2 * longint'($urandom_range(0, 2047)) + 1) * ($urandom_range(0, 1) == 0 ? 1 : -1);
+      data[32*a +: 32] = channel(ar, ai);
+      return data;
+    end
+    if (imaginary) begin
+      if (ar % 2 == 0) ar = ar + 1;
+      bi = with_low_byte(((rest + ai * br) % 256 + 256) * inverse(ar));
+    end else begin
+      if (ai % 2 == 0) ai = ai + 1;
+      bi = with_low_byte(((rest - ar * br) % 256 + 256) * inverse(ai));
+    end
+    data[32*a +: 32] = channel(ar, ai);
+    data[32*b +: 32] = channel(br, bi);
+    return data;
+  endfunction
+
+  task automatic send(input logic [255:0] data);
+    @(negedge clk);
+    while (phase != '0) @(negedge clk);
+    bin_data = data;
+    @(negedge clk);
+  endtask
+
+  // Product registers loaded directly, as an equivalence check sees them
+  int registers_compared = 0;
+  int registers_carried = 0;
+
+  task automatic register_case(input longint rr, input longint ii, input longint ri, input longint ir);
+    logic [47:0] seen;
+    logic [23:0] wanted_re;
+    logic [23:0] wanted_im;
+    @(negedge clk);
+    force dut.g_lane[0].u_lane.prod_rr = 32'(rr);
+    force dut.g_lane[0].u_lane.prod_ii = 32'(ii);
+    force dut.g_lane[0].u_lane.prod_ri = 32'(ri);
+    force dut.g_lane[0].u_lane.prod_ir = 32'(ir);
+    @(negedge clk);
+    seen = prod[47:0];
+    release dut.g_lane[0].u_lane.prod_rr;
+    release dut.g_lane[0].u_lane.prod_ii;
+    release dut.g_lane[0].u_lane.prod_ri;
+    release dut.g_lane[0].u_lane.prod_ir;
+    wanted_re = expect_part(rr + ii, 1'b1);
+    wanted_im = expect_part(ri - ir, 1'b0);
+    registers_compared++;
+    if (rr + ii >= 64'sd2147483520 && rr + ii < 64'sd2147483648) registers_carried++;
+    if (seen !== {wanted_re, wanted_im}) begin
+      errors++;
+      if (errors <= 10) begin
+        $display("BENCH FAIL registers %0d + %0d and %0d - %0d give %h, expected %h", rr, ii, ri, ir, seen, {wanted_re, wanted_im});
+      end
+    end
+  endtask
+
+  longint edges [] = '{-32768, -32767, -1, 0, 1, 32767};
+  longint small_sums [] = '{128, 384, 640, 896, -128, -384, -640, -896, 127, 129, 383, 385, -127, -129, -383, -385, 255, 256, -256, 0};
+
+  initial begin
+    logic [255:0] data;
+    int lane;
+    int slot;
+
+    // full scale, every channel at -32768 included
+    send({16{16'h8000}});
+    foreach (edges[i]) foreach (edges[j]) foreach (edges[k]) foreach (edges[m]) begin
+      for (int c = 0; c < 16; c++) data[16*c +: 16] = sample_half();
+      data[31:0] = channel(edges[i], edges[j]);
+      data[63:32] = channel(edges[k], edges[m]);
+      send(data);
+    end
+
+    // small ties and neighbours through x1 = 1 and x2 = j
+    foreach (small_sums[i]) foreach (small_sums[j]) begin
+      data = '0;
+      data[31:0] = channel(1, 0);
+      data[63:32] = channel(0, 1);
+      for (int c = 2; c < 8; c++) data[32*c +: 32] = channel(small_sums[(i + c) % small_sums.size()], small_sums[j]);
+      send(data);
+    end
+
+    // aimed at a fraction of one part, anywhere in the range
+    for (int n = 0; n < 20000; n++) begin
+      lane = $urandom_range(0, LANES - 1);
+      slot = $urandom_range(0, INTERVAL - 1);
+      if (slot_kind(slot, lane) == KIND_IDLE) slot = 0;
+      case ($urandom_range(0, 3))
+        0: data = aimed_vector(lane, slot, $urandom_range(0, 1), 127);
+        1: data = aimed_vector(lane, slot, $urandom_range(0, 1), 129);
+        default: data = aimed_vector(lane, slot, $urandom_range(0, 1), 128);
+      endcase
+      send(data);
+    end
+
+    // random vectors
+    for (int n = 0; n < 5000; n++) begin
+      for (int c = 0; c < 16; c++) data[16*c +: 16] = sample_half();
+      send(data);
+    end
+    repeat (2 * INTERVAL + 4) @(negedge clk);
+
+    // register contents that no operands reach, around the clamp and both wraps
+    checking = 1'b0;
+    register_case(64'sd1073741824, 64'sd1073741823, 0, 0);
+    register_case(64'sd1073741824, 64'sd1073741696, 0, 0);
+    register_case(64'sd1073741824, 64'sd1073741695, 0, 0);
+    register_case(64'sd1073741824, 64'sd1073741567, 0, 0);
+    register_case(64'sd2147483647, 64'sd2147483647, 64'sd2147483647, -64'sd2147483648);
+    register_case(-64'sd2147483648, -64'sd2147483648, -64'sd2147483648, 64'sd2147483647);
+    register_case(-64'sd2147483648, 64'sd128, 64'sd2147483647, -64'sd128);
+    register_case(-64'sd2147483648, -64'sd1, 64'sd2147483647, -64'sd1);
+    for (int n = 0; n < 2000; n++) begin
+      longint base;
+      base = 64'sd2147483648 - 64'sd512 + longint'($urandom_range(0, 1023));
+      register_case(64'sd1073741824, base - 64'sd1073741824, 64'sd1073741824, longint'(signed'(32'($urandom))));
+      register_case(longint'(signed'(32'($urandom))), longint'(signed'(32'($urandom))), longint'(signed'(32'($urandom))), longint'(signed'(32'($urandom))));
+    end
+
+    $display("LANES %0d: %0d parts compared, %0d idle slots, ties %0d even, %0d odd, %0d negative, %0d above and %0d below the half, %0d carries over a byte, %0d full-scale pairs, %0d clamped (%0d not at +2^31)",
+             LANES, compared, idle, ties_even, ties_odd, ties_negative, above_half, below_half, carried, full_scale, clamped, clamped_other);
+    $display("registers: %0d cases, %0d rounded up to 2^31", registers_compared, registers_carried);
+    if (errors > 0) begin
+      $display("BENCH FAIL %0d mismatches", errors);
+    end else if (ties_even < 100 || ties_odd < 100 || ties_negative < 100 || above_half < 100 || below_half < 100
+                 || carried < 10 || full_scale < 100 || clamped == 0 || clamped_other != 0 || idle == 0 && INTERVAL * LANES > 21
+                 || registers_carried < 100) begin
+      $display("BENCH FAIL too few cases of a kind, or a clamp below +2^31");
+    end else begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/lane/run.sh b/tests/lane/run.sh
new file mode 100755
index 0000000..aa45212
--- /dev/null
+++ b/tests/lane/run.sh
@@ -0,0 +1,40 @@
+#!/bin/sh
+# Builds and runs the product lane testbench at LANES = 2, 3 and 4
+set -u
+root=$(cd "$(dirname "$0")/../.." && pwd)
+rtl=${RTL_DIR:-$root/rtl}
+status=0
+
+for lanes in ${LANES_LIST:-2 3 4}; do
+  dir=$root/build/lane/lanes$lanes
+  mkdir -p "$dir"
+
+  # package copy with the lane count changed
+  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$rtl/frf_pkg.sv" > "$dir/frf_pkg.sv"
+  if ! grep -q "localparam int LANES = $lanes;" "$dir/frf_pkg.sv"; then
+    echo "FAIL lanes=$lanes: LANES not found in frf_pkg.sv"
+    exit 1
+  fi
+
+  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
+      --timescale 1ns/1ps --top-module frf_lane_tb -Mdir "$dir/obj" \
+      "$dir/frf_pkg.sv" "$rtl/frf_lane.sv" "$rtl/frf_lanes.sv" \
+      "$root/tests/lane/frf_lane_tb.sv" > "$dir/build.log" 2>&1; then
+    echo "FAIL lanes=$lanes: build, see $dir/build.log"
+    status=1
+    continue
+  fi
+
+  for seed in 1 2 3; do
+    log=$dir/seed$seed.log
+    "$dir/obj/Vfrf_lane_tb" +verilator+seed+$seed > "$log" 2>&1
+    if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
+      echo "PASS lanes=$lanes seed=$seed: $(grep '^LANES' "$log")"
+    else
+      echo "FAIL lanes=$lanes seed=$seed: $(grep -m1 'BENCH FAIL' "$log")"
+      status=1
+    fi
+  done
+done
+
+exit $status
