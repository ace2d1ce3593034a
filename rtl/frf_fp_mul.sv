// Floating-point multiply, two stages
module frf_fp_mul (
  input  logic        clk,
  input  logic [28:0] a,
  input  logic [28:0] b,
  output logic [28:0] p
);

  logic [35:0] product;
  logic        sign;
  logic [9:0]  exponent;
  logic        zero;

  // mantissa product
  always_ff @(posedge clk) begin
    product <= a[17:0] * b[17:0];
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
