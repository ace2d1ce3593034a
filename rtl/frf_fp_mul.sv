// Floating-point multiply, two stages
//
// The mantissa product leaves out the partial-product bits below bit 12. Their sum
// is below 0.35 of the result's last bit, which adds that much to the truncation
// error and saves about a fifth of the array.
module frf_fp_mul (
  input  logic        clk,
  input  logic [28:0] a,
  input  logic [28:0] b,
  output logic [28:0] p
);

  localparam int DROP = 12;

  logic [35:0] partial [18];
  logic [35:0] total;
  logic [35:0] product;
  logic        sign;
  logic [9:0]  exponent;
  logic        zero;

  // partial products above the dropped columns
  always_comb begin
    for (int i = 0; i < 18; i++) begin
      partial[i] = (36'(a[17:0] & {18{b[i]}}) << i) & ~36'((37'd1 << DROP) - 1);
    end
    total = '0;
    for (int i = 0; i < 18; i++) begin
      total = total + partial[i];
    end
  end

  always_ff @(posedge clk) begin
    product <= total;
    sign <= a[28] ^ b[28];
    exponent <= a[27:18] + b[27:18];
    zero <= !a[17] || !b[17];
  end

  // normalize by one bit, truncate
  always_ff @(posedge clk) begin
    if (zero) begin
      p <= '0;
    end else if (product[35]) begin
      p <= {sign, exponent + 10'd1, product[35:18]};
    end else begin
      p <= {sign, exponent, product[34:17]};
    end
  end

endmodule
