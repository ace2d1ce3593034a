// Floating-point multiply in three stages: operands, two half arrays, sum and normalize
//
// The mantissa product leaves out the partial-product bits below bit 12. Their sum
// is below 0.35 of the result's last bit, which adds that much to the truncation
// error and saves about a fifth of the array.
module frf_fp_mul #(
  parameter bit SPLIT = 1'b1
) (
  input  logic        clk,
  input  logic [28:0] a,
  input  logic [28:0] b,
  output logic [28:0] p,
  output logic [28:0] p_next
);

  localparam int DROP = 12;

  logic [28:0] a_q;
  logic [28:0] b_q;
  logic [35:0] partial [18];
  logic [26:0] total_low;
  logic [35:0] total_high;
  logic [35:0] low;
  logic [35:0] high;
  logic [27:0] bottom;
  logic [8:0]  top;
  logic [35:0] product;
  logic        sign;
  logic [9:0]  exponent;
  logic        zero;

  // operands are registered so that their selects stay out of the array cycle
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // partial products above the dropped columns
  always_comb begin
    for (int i = 0; i < 18; i++) begin
      partial[i] = (36'(a_q[17:0] & {18{b_q[i]}}) << i) & ~36'((37'd1 << DROP) - 1);
    end
    total_low = '0;
    total_high = '0;
    for (int i = 0; i < 9; i++) begin
      total_low = total_low + partial[i][26:0];
      total_high = total_high + partial[i + 9];
    end
  end

  // Without SPLIT the halves are added in the array cycle, which keeps p_next short
  always_ff @(posedge clk) begin
    low <= SPLIT ? 36'(total_low) : 36'(total_low) + total_high;
    high <= SPLIT ? total_high : '0;
    sign <= a_q[28] ^ b_q[28];
    exponent <= a_q[27:18] + b_q[27:18];
    zero <= !a_q[17] || !b_q[17];
  end

  // The lower half is below 2^27 (18 by 9 bits), so above bit 26 the sum is the
  // upper half or its increment, which is formed beside the lower add.
  assign bottom = {1'b0, low[26:0]} + {1'b0, high[26:0]};
  assign top = bottom[27] ? low[35:27] + high[35:27] + 9'd1 : low[35:27] + high[35:27];
  assign product = {top, bottom[26:0]};

  // normalize by one bit, truncate
  always_comb begin
    if (zero) begin
      p_next = '0;
    end else if (product[35]) begin
      p_next = {sign, exponent + 10'd1, product[35:18]};
    end else begin
      p_next = {sign, exponent, product[34:17]};
    end
  end

  always_ff @(posedge clk) begin
    p <= p_next;
  end

endmodule
