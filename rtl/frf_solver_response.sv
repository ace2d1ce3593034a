// Response datapath of the line solver
//
// Each line in flight has a slot whose age sets every step: with two references
// n1 and n2 of response k start at ages 2k+1 and 2k+2 on six multipliers and two
// three-term sums, followed by Q = Re(conj(g1) n1 + conj(g2) n2) and Q/Gyy. With one
// reference response k starts at age k with Q = |g1|^2, P = Q Gyy, Q^2 and Gyy^2,
// and R = 1/P then gives s = Gyy^2 R and Q^2 R, with Q^2 and Gyy^2 waiting in a
// six-entry park. Two lines never need the same unit in the same cycle.
module frf_solver_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_valid,
  input  logic [1:0]  slot_one_ref,
  input  logic [4:0]  slot_age [2],
  input  logic [1:0]  slot_store [2],
  input  logic [1:0]  ahead_valid,
  input  logic [1:0]  ahead_one_ref,
  input  logic [4:0]  ahead_age [2],
  input  logic [1:0]  ahead_intake,
  input  logic        fill,
  input  logic [23:0] value [2][34],
  input  logic        early_valid,
  input  logic        early_buffer,
  input  logic [23:0] early_re,
  input  logic [23:0] early_im,
  output logic        x1_write,
  output logic [1:0]  x1_store,
  output logic [2:0]  x1_index,
  output logic [57:0] x1_data,
  output logic        x2_write,
  output logic [1:0]  x2_store,
  output logic [2:0]  x2_index,
  output logic [57:0] x2_data,
  output logic        s_write,
  output logic [1:0]  s_store,
  output logic [2:0]  s_index,
  output logic [28:0] s_data,
  output logic signed [11:0] s_candidate,
  output logic        s_nonzero,
  output logic        c_write,
  output logic [1:0]  c_store,
  output logic [2:0]  c_index,
  output logic [28:0] c_data
);

  localparam logic [28:0] FP_ONE = {1'b0, 10'd0, 18'h20000};

  function automatic logic [28:0] widen(input logic [23:0] narrow);
    return {narrow[23], 5'd0, narrow[22:0]};
  endfunction

  function automatic logic [28:0] negate(input logic [28:0] operand);
    return {~operand[28], operand[27:0]};
  endfunction

  function automatic logic signed [11:0] exponent(input logic [28:0] operand);
    return 12'(signed'(operand[27:18]));
  endfunction

  // Slot events
  logic [1:0] one_power;
  logic [1:0] two_n1;
  logic [1:0] two_n2;
  logic [1:0] one_divide;
  logic [1:0] two_write_c;
  logic [1:0] one_write_s;
  logic [1:0] one_write_c;
  logic [1:0] one_write_c_tail;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [4:0] a;
      logic two;
      logic one;
      a = slot_age[j];
      two = slot_valid[j] && !slot_one_ref[j];
      one = slot_valid[j] && slot_one_ref[j];
      two_n1[j] = two && a >= 5'd8 && a <= 5'd18 && !a[0];
      two_n2[j] = two && a >= 5'd9 && a <= 5'd19 && a[0];
      two_write_c[j] = two && a >= 5'd19 && a <= 5'd29 && a[0];
      one_power[j] = one && a >= 5'd7 && a <= 5'd12;
      one_divide[j] = one && a >= 5'd10 && a <= 5'd15;
      one_write_s[j] = one && a >= 5'd23 && a <= 5'd28;
      one_write_c[j] = one && a >= 5'd23 && a <= 5'd26;
      one_write_c_tail[j] = one && (a == 5'd29 || a == 5'd30);
    end
  end

  // Intake reads: port A (h products), port B (Q products, one-reference g1),
  // port C (Gyy) and the reference values. The port addresses are decoded from the
  // slot context of the next cycle for the age after it and registered, so that both
  // the decode and the port multiplexers get a cycle of their own. Port A defaults to
  // the first response of the buffer being filled, which a line allocated in the
  // next cycle reads at age 0.
  logic       a_buffer;
  logic [2:0] a_index;
  logic       b_buffer;
  logic [3:0] b_term;
  logic       gyy_buffer;
  logic [2:0] gyy_index;
  logic       ref_buffer;
  logic       half_ahead;

  always_comb begin
    a_buffer = fill;
    a_index = '0;
    b_buffer = fill;
    b_term = '0;
    gyy_buffer = fill;
    gyy_index = '0;
    ref_buffer = fill;
    for (int j = 0; j < 2; j++) begin
      logic [5:0] a;
      logic two;
      logic one;
      a = 6'(ahead_age[j]) + 6'd1;
      two = ahead_valid[j] && !ahead_one_ref[j];
      one = ahead_valid[j] && ahead_one_ref[j];
      if (two && a >= 6'd1 && a <= 6'd12) begin
        a_buffer = ahead_intake[j];
        a_index = 3'((a - 6'd1) >> 1);
        ref_buffer = ahead_intake[j];
      end
      if (two && a >= 6'd5 && a <= 6'd15 && a[0]) begin
        gyy_buffer = ahead_intake[j];
        gyy_index = 3'((a - 6'd5) >> 1);
      end
      if (one && a <= 6'd5) begin
        a_buffer = ahead_intake[j];
        a_index = 3'(a);
      end
      if (two && a >= 6'd8 && a <= 6'd16 && !a[0]) begin
        b_buffer = ahead_intake[j];
        b_term = 4'((a - 6'd8) >> 1);
      end
      if (two && a >= 6'd9 && a <= 6'd17 && a[0]) begin
        b_buffer = ahead_intake[j];
        b_term = 4'd6 + 4'((a - 6'd9) >> 1);
      end
      if (one && a >= 6'd7 && a <= 6'd12) begin
        b_buffer = ahead_intake[j];
        b_term = 4'(a - 6'd7);
        gyy_buffer = ahead_intake[j];
        gyy_index = 3'(a - 6'd7);
      end
    end
  end

  always_comb begin
    half_ahead = 1'b0;
    for (int j = 0; j < 2; j++) begin
      if (ahead_valid[j] && !ahead_one_ref[j] && ahead_age[j] >= 5'd1 && ahead_age[j] <= 5'd12) begin
        half_ahead = !ahead_age[j][0];
      end
    end
  end

  // The intake buffer may be refilled from age 16, so g1 and g2 of the last
  // response are kept from their port A read at age 12 for the Q products at 18 and
  // 19.
  logic       late_capture;
  logic       late_g1;
  logic       late_g2;
  logic [57:0] late_g1_value;
  logic [57:0] late_g2_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_capture <= 1'b0;
      late_g1 <= 1'b0;
      late_g2 <= 1'b0;
    end else begin
      late_capture <= 1'b0;
      late_g1 <= 1'b0;
      late_g2 <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        if (ahead_valid[j] && !ahead_one_ref[j]) begin
          if (ahead_age[j] == 5'd12) begin
            late_capture <= 1'b1;
          end
          if (ahead_age[j] == 5'd17) begin
            late_g1 <= 1'b1;
          end
          if (ahead_age[j] == 5'd18) begin
            late_g2 <= 1'b1;
          end
        end
      end
    end
  end

  logic       a_buffer_q;
  logic [2:0] a_index_q;
  logic       b_buffer_q;
  logic [3:0] b_term_q;
  logic       gyy_buffer_q;
  logic [2:0] gyy_index_q;
  logic       ref_buffer_q;

  always_ff @(posedge clk) begin
    a_buffer_q <= a_buffer;
    a_index_q <= a_index;
    b_buffer_q <= b_buffer;
    b_term_q <= b_term;
    gyy_buffer_q <= gyy_buffer;
    gyy_index_q <= gyy_index;
    ref_buffer_q <= ref_buffer;
  end

  logic [28:0] g1_re;
  logic [28:0] g1_im;
  logic [28:0] g2_re;
  logic [28:0] g2_im;
  logic [28:0] b_re;
  logic [28:0] b_im;
  logic [28:0] gyy;
  logic [28:0] g11;
  logic [28:0] g22;
  logic [28:0] g12_re;
  logic [28:0] g12_im;
  logic        half;

  logic early_take;

  assign early_take = early_valid && early_buffer == a_buffer_q && a_index_q == '0;

  always_ff @(posedge clk) begin
    if (early_take) begin
      g1_re <= widen(early_re);
      g1_im <= widen(early_im);
    end else begin
      g1_re <= widen(value[a_buffer_q][2 + 2 * a_index_q]);
      g1_im <= widen(value[a_buffer_q][3 + 2 * a_index_q]);
    end
    g2_re <= widen(value[a_buffer_q][14 + 2 * a_index_q]);
    g2_im <= widen(value[a_buffer_q][15 + 2 * a_index_q]);
    if (late_g1) begin
      {b_re, b_im} <= late_g1_value;
    end else if (late_g2) begin
      {b_re, b_im} <= late_g2_value;
    end else begin
      b_re <= widen(value[b_buffer_q][2 + 2 * b_term_q]);
      b_im <= widen(value[b_buffer_q][3 + 2 * b_term_q]);
    end
    if (late_capture) begin
      late_g1_value <= {g1_re, g1_im};
      late_g2_value <= {g2_re, g2_im};
    end
    gyy <= widen(value[gyy_buffer_q][28 + gyy_index_q]);
    g12_re <= widen(value[ref_buffer_q][0]);
    g12_im <= widen(value[ref_buffer_q][1]);
    g11 <= widen(value[ref_buffer_q][26]);
    g22 <= widen(value[ref_buffer_q][27]);
    half <= half_ahead;
  end

  // Operand selects, registered from the next cycle's slot context
  logic select_one_issue;
  logic select_one_power;
  logic select_one_sum;
  logic select_late_q;
  logic select_late_s;
  logic select_late_q_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_one_issue <= 1'b0;
      select_one_power <= 1'b0;
      select_one_sum <= 1'b0;
      select_late_q <= 1'b0;
      select_late_s <= 1'b0;
      select_late_q_tail <= 1'b0;
    end else begin
      select_one_issue <= 1'b0;
      select_one_power <= 1'b0;
      select_one_sum <= 1'b0;
      select_late_q <= 1'b0;
      select_late_s <= 1'b0;
      select_late_q_tail <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        logic [4:0] a;
        a = ahead_age[j];
        if (ahead_valid[j] && ahead_one_ref[j]) begin
          if (a <= 5'd5) begin
            select_one_issue <= 1'b1;
          end
          if (a >= 5'd7 && a <= 5'd12) begin
            select_one_power <= 1'b1;
          end
          if (a >= 5'd3 && a <= 5'd8) begin
            select_one_sum <= 1'b1;
          end
          if (a >= 5'd20 && a <= 5'd23) begin
            select_late_q <= 1'b1;
          end
          if (a >= 5'd20 && a <= 5'd25) begin
            select_late_s <= 1'b1;
          end
          if (a == 5'd26 || a == 5'd27) begin
            select_late_q_tail <= 1'b1;
          end
        end
      end
    end
  end

  // Multipliers 0 to 5: numerator products, or |g1|^2, P, Q^2 and Gyy^2
  logic [28:0] mul_a [9];
  logic [28:0] mul_b [9];
  logic [28:0] product [9];
  logic [28:0] product_next [9];
  logic [28:0] sum_re;
  logic [28:0] sum_im;
  logic [28:0] q_sum;
  logic [28:0] quotient [6];
  logic [28:0] park_gyy2 [6];
  logic [28:0] park_q2 [6];
  logic [2:0]  late_s_index;
  logic [2:0]  late_q_index;

  always_comb begin
    logic [28:0] scale;
    logic [28:0] cross_im;
    logic [28:0] own_re;
    logic [28:0] own_im;
    logic [28:0] other_re;
    logic [28:0] other_im;
    scale = half ? g11 : g22;
    cross_im = half ? negate(g12_im) : g12_im;
    own_re = half ? g2_re : g1_re;
    own_im = half ? g2_im : g1_im;
    other_re = half ? g1_re : g2_re;
    other_im = half ? g1_im : g2_im;

    mul_a = '{default: '0};
    mul_b = '{default: '0};
    if (select_one_issue) begin
      mul_a[0] = g1_re;
      mul_b[0] = g1_re;
      mul_a[1] = g1_im;
      mul_b[1] = g1_im;
    end else begin
      mul_a[0] = scale;
      mul_b[0] = own_re;
      mul_a[1] = scale;
      mul_b[1] = own_im;
    end
    if (select_one_power) begin
      mul_a[2] = sum_re;
      mul_b[2] = gyy;
      mul_a[3] = sum_re;
      mul_b[3] = sum_re;
      mul_a[4] = gyy;
      mul_b[4] = gyy;
    end else begin
      mul_a[2] = g12_re;
      mul_b[2] = other_re;
      mul_a[3] = cross_im;
      mul_b[3] = other_im;
      mul_a[4] = g12_re;
      mul_b[4] = other_im;
    end
    mul_a[5] = cross_im;
    mul_b[5] = other_re;

    // Q products, or Q^2 R
    if (select_late_q) begin
      mul_a[6] = park_q2[late_q_index];
      mul_b[6] = quotient[late_q_index];
    end else begin
      mul_a[6] = b_re;
      mul_b[6] = sum_re;
    end
    mul_a[7] = b_im;
    mul_b[7] = sum_im;

    // Q/Gyy, or Gyy^2 R and the last two Q^2 R
    mul_a[8] = q_sum;
    mul_b[8] = quotient[late_s_index];
    if (select_late_s) begin
      mul_a[8] = park_gyy2[late_s_index];
    end
    if (select_late_q_tail) begin
      mul_a[8] = park_q2[late_s_index];
    end
  end

  // Late operand indices, registered from the next cycle's slot context
  always_ff @(posedge clk) begin
    late_s_index <= '0;
    late_q_index <= '0;
    for (int j = 0; j < 2; j++) begin
      logic [4:0] a;
      logic two;
      logic one;
      a = ahead_age[j];
      two = ahead_valid[j] && !ahead_one_ref[j];
      one = ahead_valid[j] && ahead_one_ref[j];
      if (two && a >= 5'd16 && a <= 5'd26 && !a[0]) begin
        late_s_index <= 3'((a - 5'd16) >> 1);
      end
      if (one && a >= 5'd20 && a <= 5'd25) begin
        late_s_index <= 3'(a - 5'd20);
      end
      if (one && (a == 5'd26 || a == 5'd27)) begin
        late_s_index <= 3'(a - 5'd22);
      end
      if (one && a >= 5'd20 && a <= 5'd23) begin
        late_q_index <= 3'(a - 5'd20);
      end
    end
  end

  // multipliers, the one forming P unsplit
  for (genvar i = 0; i < 9; i++) begin : g_multiply
    frf_fp_mul #(.SPLIT(i != 2)) u_multiply (.clk(clk), .a(mul_a[i]), .b(mul_b[i]), .p(product[i]), .p_next(product_next[i]));
  end

  // Numerator sums, or Q = |g1|^2
  logic [28:0] sum_re_term [3];
  logic [28:0] sum_im_term [3];
  logic [28:0] negated [6];

  for (genvar i = 0; i < 6; i++) begin : g_negate
    assign negated[i] = negate(product[i]);
  end

  always_comb begin
    if (select_one_sum) begin
      sum_re_term = '{product[0], product[1], 29'd0};
    end else begin
      sum_re_term = '{product[0], negated[2], product[3]};
    end
    sum_im_term = '{product[1], negated[4], negated[5]};
  end

  frf_fp_sum #(.N(3)) u_sum_re (.clk(clk), .term(sum_re_term), .sum(sum_re));
  frf_fp_sum #(.N(3)) u_sum_im (.clk(clk), .term(sum_im_term), .sum(sum_im));

  // Q: products of n1 wait one cycle for those of n2
  logic [28:0] q_previous [2];
  logic [28:0] q_term [4];

  always_ff @(posedge clk) begin
    q_previous <= '{product[6], product[7]};
  end

  assign q_term = '{q_previous[0], q_previous[1], product[6], product[7]};

  frf_fp_sum #(.N(4)) u_sum_q (.clk(clk), .term(q_term), .sum(q_sum));

  // Dividers: 1/Gyy with two references, R = 1/P with one
  logic [5:0]  divide_start;
  logic        divide_power;
  logic [28:0] divide_divisor;

  // Starts, registered from the next cycle's slot context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= '0;
      divide_power <= 1'b0;
    end else begin
      divide_start <= '0;
      divide_power <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        logic [4:0] a;
        a = ahead_age[j];
        if (ahead_valid[j] && !ahead_one_ref[j] && a >= 5'd5 && a <= 5'd15 && a[0]) begin
          divide_start[3'((a - 5'd5) >> 1)] <= 1'b1;
        end
        if (ahead_valid[j] && ahead_one_ref[j] && a >= 5'd9 && a <= 5'd14) begin
          divide_start[3'(a - 5'd9)] <= 1'b1;
          divide_power <= 1'b1;
        end
      end
    end
  end

  // P is taken from the last multiplier stage before its register, which lets R
  // reach the late products a cycle earlier.
  assign divide_divisor = divide_power ? product_next[2] : gyy;

  for (genvar k = 0; k < 6; k++) begin : g_divide
    frf_fp_div u_divide (
      .clk(clk),
      .rst_n(rst_n),
      .start(divide_start[k]),
      .dividend(FP_ONE),
      .divisor(divide_divisor),
      .done(),
      .quotient(quotient[k])
    );
  end

  // Park of Q^2 and Gyy^2, and the largest part exponent of g1 for the H2 group
  function automatic logic signed [11:0] largest(input logic [28:0] re, input logic [28:0] im);
    if (!re[17] || (im[17] && exponent(im) > exponent(re))) begin
      return exponent(im);
    end
    return exponent(re);
  endfunction

  logic signed [11:0] park_exponent [6];
  logic park_nonzero [6];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (one_divide[j]) begin
        park_gyy2[3'(slot_age[j] - 5'd10)] <= product[4];
        park_q2[3'(slot_age[j] - 5'd10)] <= product[3];
      end
      if (one_power[j]) begin
        park_exponent[3'(slot_age[j] - 5'd7)] <= largest(b_re, b_im);
        park_nonzero[3'(slot_age[j] - 5'd7)] <= b_re[17] || b_im[17];
      end
    end
  end

  // Result writes
  logic  x1_write_next;
  logic [1:0] x1_store_next;
  logic [2:0] x1_index_next;
  logic [57:0] x1_data_next;
  logic  x2_write_next;
  logic [1:0] x2_store_next;
  logic [2:0] x2_index_next;
  logic [57:0] x2_data_next;
  logic  s_write_next;
  logic [1:0] s_store_next;
  logic [2:0] s_index_next;
  logic [28:0] s_data_next;
  logic  c_write_next;
  logic [1:0] c_store_next;
  logic [2:0] c_index_next;
  logic [28:0] c_data_next;
  logic signed [11:0] s_candidate_next;
  logic s_nonzero_next;

  always_comb begin
    x1_write_next = 1'b0;
    x1_store_next = slot_store[0];
    x1_index_next = '0;
    x1_data_next = {sum_re, sum_im};
    x2_write_next = 1'b0;
    x2_store_next = slot_store[0];
    x2_index_next = '0;
    x2_data_next = {sum_re, sum_im};
    s_write_next = 1'b0;
    s_store_next = slot_store[0];
    s_index_next = '0;
    s_data_next = product[8];
    c_write_next = 1'b0;
    c_store_next = slot_store[0];
    c_index_next = '0;
    c_data_next = product[8];
    for (int j = 0; j < 2; j++) begin
      logic [4:0] a;
      a = slot_age[j];
      if (two_n1[j]) begin
        x1_write_next = 1'b1;
        x1_store_next = slot_store[j];
        x1_index_next = 3'((a - 5'd8) >> 1);
      end
      if (one_power[j]) begin
        x1_write_next = 1'b1;
        x1_store_next = slot_store[j];
        x1_index_next = 3'(a - 5'd7);
        x1_data_next = {b_re, b_im};
      end
      if (two_n2[j]) begin
        x2_write_next = 1'b1;
        x2_store_next = slot_store[j];
        x2_index_next = 3'((a - 5'd9) >> 1);
      end
      if (one_write_s[j]) begin
        s_write_next = 1'b1;
        s_store_next = slot_store[j];
        s_index_next = 3'(a - 5'd23);
      end
      if (two_write_c[j]) begin
        c_write_next = 1'b1;
        c_store_next = slot_store[j];
        c_index_next = 3'((a - 5'd19) >> 1);
      end
      if (one_write_c[j]) begin
        c_write_next = 1'b1;
        c_store_next = slot_store[j];
        c_index_next = 3'(a - 5'd23);
        c_data_next = product[6];
      end
      if (one_write_c_tail[j]) begin
        c_write_next = 1'b1;
        c_store_next = slot_store[j];
        c_index_next = 3'(a - 5'd25);
      end
    end
  end

  assign s_candidate_next = park_exponent[s_index_next] + exponent(s_data_next);
  assign s_nonzero_next = park_nonzero[s_index_next] && s_data_next[17];

  // Writes are registered to keep the store update out of the datapath cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_write <= 1'b0;
      x2_write <= 1'b0;
      s_write <= 1'b0;
      c_write <= 1'b0;
    end else begin
      x1_write <= x1_write_next;
      x2_write <= x2_write_next;
      s_write <= s_write_next;
      c_write <= c_write_next;
    end
  end

  always_ff @(posedge clk) begin
    x1_store <= x1_store_next;
    x1_index <= x1_index_next;
    x1_data <= x1_data_next;
    x2_store <= x2_store_next;
    x2_index <= x2_index_next;
    x2_data <= x2_data_next;
    s_store <= s_store_next;
    s_index <= s_index_next;
    s_data <= s_data_next;
    s_candidate <= s_candidate_next;
    s_nonzero <= s_nonzero_next;
    c_store <= c_store_next;
    c_index <= c_index_next;
    c_data <= c_data_next;
  end

endmodule
