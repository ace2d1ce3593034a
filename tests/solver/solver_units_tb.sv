// Unit checks of the exact determinant, the divider and the multiplier
module solver_units_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic        det_start = 1'b0;
  logic [31:0] g11, g22, g12_re, g12_im;
  logic        det_done;
  logic signed [65:0] det;

  logic        div_start = 1'b0;
  logic [28:0] dividend, divisor;
  logic        div_done;
  logic [28:0] quotient;

  logic [28:0] mul_a, mul_b;
  logic [28:0] product;

  int errors = 0;

  frf_solver_det u_det (.clk, .rst_n, .start(det_start), .g11, .g22, .g12_re, .g12_im, .done(det_done), .det);
  frf_fp_div u_div (.clk, .rst_n, .start(div_start), .dividend, .divisor, .done(div_done), .quotient);
  frf_fp_mul u_mul (.clk, .a(mul_a), .b(mul_b), .p(product));

  function automatic real fp_value(input logic [28:0] f);
    real v;
    v = real'(f[17:0]) * (2.0 ** (real'($signed(f[27:18])) - 17.0));
    return f[28] ? -v : v;
  endfunction

  task automatic check_det(input logic [31:0] a, input logic [31:0] b, input logic [31:0] re, input logic [31:0] im);
    logic signed [65:0] expected;
    expected = 66'($signed(a)) * 66'($signed(b)) - 66'($signed(re)) * 66'($signed(re)) - 66'($signed(im)) * 66'($signed(im));
    g11 = a; g22 = b; g12_re = re; g12_im = im;
    @(negedge clk) det_start = 1'b1;
    @(negedge clk) det_start = 1'b0;
    wait (det_done);
    @(negedge clk);
    if (det !== expected) begin
      $display("det mismatch %0d %0d %0d %0d: got %0d expected %0d", $signed(a), $signed(b), $signed(re), $signed(im), det, expected);
      errors++;
    end
  endtask

  task automatic check_div(input logic [28:0] a, input logic [28:0] b);
    real expected, got;
    dividend = a; divisor = b;
    @(negedge clk) div_start = 1'b1;
    @(negedge clk) div_start = 1'b0;
    wait (div_done);
    @(negedge clk);
    expected = fp_value(a) / fp_value(b);
    got = fp_value(quotient);
    // truncation toward zero, below one part in 2^17
    if (expected < 0.0) begin
      expected = -expected;
      got = -got;
    end
    if (got > expected || got < expected * (1.0 - 2.0 ** -17) || !quotient[17]) begin
      $display("div mismatch: got %e expected %e", got, expected);
      errors++;
    end
  endtask

  // truncated below the exact product by less than 1.35 of the result's last bit
  task automatic check_mul(input logic [28:0] a, input logic [28:0] b);
    real expected, got, unit;
    mul_a = a; mul_b = b;
    repeat (3) @(negedge clk);
    expected = fp_value(a) * fp_value(b);
    got = fp_value(product);
    unit = 2.0 ** (real'($signed(product[27:18])) - 17.0);
    if (expected < 0.0) begin
      expected = -expected;
      got = -got;
    end
    if (got > expected || got < expected - 1.35 * unit || !product[17] || product[28] != (a[28] ^ b[28])) begin
      $display("mul mismatch: got %e expected %e", got, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_det(32'd7, 32'd9, 32'd3, 32'hFFFF_FFFC);
    check_det(32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'd0);
    check_det(32'h8000_0000, 32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0000);
    check_det(32'd0, 32'd0, 32'd0, 32'd0);
    repeat (200) check_det($urandom, $urandom, $urandom, $urandom);
    check_div({1'b0, 10'd0, 18'h20000}, {1'b0, 10'd0, 18'h20000});
    check_div({1'b0, 10'd0, 18'h20000}, {1'b0, 10'd5, 18'h3FFFF});
    check_div({1'b1, 10'd3, 18'h3FFFF}, {1'b0, 10'h3F0, 18'h20001});
    repeat (200) check_div({1'b0, 10'($urandom_range(0, 60)), 1'b1, 17'($urandom)}, {1'b0, 10'($urandom_range(0, 60)), 1'b1, 17'($urandom)});
    check_mul({1'b0, 10'd0, 18'h3FFFF}, {1'b0, 10'd0, 18'h3FFFF});
    check_mul({1'b1, 10'd3, 18'h20000}, {1'b0, 10'h3F0, 18'h20000});
    check_mul({1'b0, 10'd1, 18'h2FFFF}, {1'b1, 10'd2, 18'h2AAAB});
    repeat (2000) check_mul({1'($urandom), 10'($urandom_range(0, 60)), 1'b1, 17'($urandom)}, {1'($urandom), 10'($urandom_range(0, 60)), 1'b1, 17'($urandom)});
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
