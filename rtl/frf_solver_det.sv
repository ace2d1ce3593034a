// Exact reference determinant G11 G22 - |G12|^2 from 32-bit sums
//
// One 32 x 17 signed multiplier forms the six half products in turn, and a 66-bit
// accumulator adds them, so D is exact also when the references are nearly
// coherent. The operands are registered before the multiplier, the product takes
// six cycles, and D is ready 15 cycles after start.
module frf_solver_det (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [31:0]        g11,
  input  logic [31:0]        g22,
  input  logic [31:0]        g12_re,
  input  logic [31:0]        g12_im,
  output logic               done,
  output logic [65:0]        det
);

  logic [2:0] count;
  logic       running;
  logic       product_valid;
  logic       product_last;
  logic       product_upper;
  logic       product_first;
  logic       product_negate;
  logic signed [48:0] product;
  logic signed [19:0] partial_low [6];
  logic signed [19:0] partial_high [6];
  logic signed [35:0] partial [6];
  logic [20:0] pair_low [3];
  logic        pair_carry [3];
  logic signed [17:0] pair_odd [3];
  logic signed [14:0] pair_even [3];
  logic signed [41:0] pair [3];
  logic [23:0] join_low;
  logic [1:0]  join_carry;
  logic [24:0] join_two;
  logic signed [23:0] join_one;
  logic signed [17:0] join_zero;
  logic       join_valid;
  logic       join_last;
  logic       join_upper;
  logic       join_first;
  logic       join_negate;
  logic       half_valid;
  logic       half_last;
  logic       half_upper;
  logic       half_first;
  logic       half_negate;
  logic       sum_valid;
  logic       sum_last;
  logic       sum_upper;
  logic       sum_first;
  logic       sum_negate;
  logic       pair_valid;
  logic       pair_last;
  logic       pair_upper;
  logic       pair_first;
  logic       pair_negate;
  logic       partial_valid;
  logic       partial_last;
  logic       partial_upper;
  logic       partial_first;
  logic       partial_negate;
  logic signed [31:0] left;
  logic signed [16:0] right;
  logic signed [31:0] left_q;
  logic signed [16:0] right_q;
  logic       operand_valid;
  logic       operand_last;
  logic       operand_upper;
  logic       operand_first;
  logic       operand_negate;
  logic signed [65:0] term;
  logic       upper_last;
  logic [65:0] addend;
  logic [33:0] lower_sum;
  logic [32:0] lower;
  logic [32:0] upper;
  logic [32:0] upper_addend;
  logic        upper_carry;
  logic        upper_first;
  logic        upper_valid;


  // operand select
  always_comb begin
    case (count)
      3'd0: begin left = g11; right = {1'b0, g22[15:0]}; end
      3'd1: begin left = g11; right = {g22[31], g22[31:16]}; end
      3'd2: begin left = g12_re; right = {1'b0, g12_re[15:0]}; end
      3'd3: begin left = g12_re; right = {g12_re[31], g12_re[31:16]}; end
      3'd4: begin left = g12_im; right = {1'b0, g12_im[15:0]}; end
      default: begin left = g12_im; right = {g12_im[31], g12_im[31:16]}; end
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      half_valid <= 1'b0;
      half_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      join_valid <= 1'b0;
      join_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      upper_valid <= 1'b0;
      upper_last <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        count <= count + 3'd1;
        if (count == 3'd5) begin
          running <= 1'b0;
        end
      end
      operand_valid <= running;
      operand_last <= running && count == 3'd5;
      half_valid <= operand_valid;
      half_last <= operand_last;
      partial_valid <= half_valid;
      partial_last <= half_last;
      sum_valid <= partial_valid;
      sum_last <= partial_last;
      pair_valid <= sum_valid;
      pair_last <= sum_last;
      join_valid <= pair_valid;
      join_last <= pair_last;
      product_valid <= join_valid;
      product_last <= join_last;
      upper_valid <= product_valid;
      upper_last <= product_last;
      done <= upper_last;
    end
  end

  // operands, then multiply in six cycles: six partial products from two halves of
  // the left operand, three pair sums in two halves, product in two halves
  always_ff @(posedge clk) begin
    left_q <= left;
    right_q <= right;
    operand_upper <= count[0];
    operand_first <= count == 3'd0;
    operand_negate <= count != 3'd0 && count != 3'd1;

    partial_low[5] <= $signed({1'b0, left_q[15:0]}) * $signed(right_q[16:15]);
    partial_high[5] <= $signed(left_q[31:16]) * $signed(right_q[16:15]);
    for (int i = 0; i < 5; i++) begin
      partial_low[i] <= $signed({1'b0, left_q[15:0]}) * $signed({1'b0, right_q[3 * i +: 3]});
      partial_high[i] <= $signed(left_q[31:16]) * $signed({1'b0, right_q[3 * i +: 3]});
    end
    half_upper <= operand_upper;
    half_first <= operand_first;
    half_negate <= operand_negate;

    for (int i = 0; i < 6; i++) begin
      partial[i] <= (36'(partial_high[i]) <<< 16) + 36'(partial_low[i]);
    end
    partial_upper <= half_upper;
    partial_first <= half_first;
    partial_negate <= half_negate;

    for (int i = 0; i < 3; i++) begin
      {pair_carry[i], pair_low[i]} <= {partial[2 * i + 1][17:0], 3'd0} + {1'b0, partial[2 * i][20:0]};
      pair_odd[i] <= partial[2 * i + 1][35:18];
      pair_even[i] <= partial[2 * i][35:21];
    end
    sum_upper <= partial_upper;
    sum_first <= partial_first;
    sum_negate <= partial_negate;

    for (int i = 0; i < 3; i++) begin
      pair[i] <= {21'(pair_odd[i]) + 21'(pair_even[i]) + 21'(pair_carry[i]), pair_low[i]};
    end
    pair_upper <= sum_upper;
    pair_first <= sum_first;
    pair_negate <= sum_negate;
    {join_carry, join_low} <= {2'd0, pair[2][11:0], 12'd0} + {2'd0, pair[1][17:0], 6'd0} + {2'd0, pair[0][23:0]};
    join_two <= pair[2][36:12];
    join_one <= pair[1][41:18];
    join_zero <= pair[0][41:24];
    join_upper <= pair_upper;
    join_first <= pair_first;
    join_negate <= pair_negate;

    product <= {join_two + 25'(join_one) + 25'(join_zero) + 25'(join_carry), join_low};
    product_upper <= join_upper;
    product_first <= join_first;
    product_negate <= join_negate;
  end

  // accumulate in two halves, the upper one a cycle later with the carry of the lower

  assign term = product_upper ? (66'(product) <<< 16) : 66'(product);
  assign addend = product_negate ? ~term : term;
  assign lower_sum = {1'b0, product_first ? 33'd0 : lower} + {1'b0, addend[32:0]} + 34'(product_negate);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      lower <= lower_sum[32:0];
    end
    upper_addend <= addend[65:33];
    upper_carry <= lower_sum[33];
    upper_first <= product_first;
    if (upper_valid) begin
      upper <= (upper_first ? 33'd0 : upper) + upper_addend + 33'(upper_carry);
    end
  end

  assign det = {upper, lower};

endmodule
