// Line solver of ERGENE-FRF
//
// Each 16-cycle window reads one line into the read buffer while the line read in the
// previous window, held in the window copy, streams through the response datapath as
// twelve half-responses (two references) or six responses (one reference). The
// datapath writes numerators, coherence numerators and the line's reciprocal r into
// one of three result buffers, and the output stage multiplies them out, aligns them
// to the group exponent and sends the 16 words. Windows advance only when the read is
// complete and a result buffer is free, so backpressure on res_ready stops the reads.
module frf_solver
  import frf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pass_active,
  input  logic               pass_one_ref,
  input  logic               pass_alt,
  input  logic [AVG_W-1:0]   pass_avg,
  input  logic [9:0]         pass_ready_line,
  output logic               pass_done,
  output logic [9:0]         read_line,
  output logic               rd_req,
  output logic [8:0]         rd_line,
  output logic               rd_alt,
  input  logic [1:0]         rd_valid,
  input  logic [4:0]         rd_entry0,
  input  logic [4:0]         rd_entry1,
  input  logic [63:0]        rd_data0,
  input  logic [63:0]        rd_data1,
  input  logic               rd_done,
  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,
  output logic               res_last,
  input  logic               clear_counts,
  output logic [15:0]        st_singular,
  output logic               sol_busy
);

  localparam logic [28:0] FP_ONE = {1'b0, 10'd0, 18'h20000};
  localparam int BUFFERS = 3;
  localparam int WORDS = 17;
  localparam int TOKEN_STAGES = 23;
  localparam int LINE_STAGES = 29;

  typedef struct packed {
    logic       valid;
    logic       one_ref;
    logic       half;
    logic [2:0] index;
    logic [1:0] buffer;
  } token_t;

  function automatic logic [28:0] negate(input logic [28:0] value);
    return {~value[28], value[27:0]};
  endfunction

  function automatic logic signed [11:0] exponent(input logic [28:0] value);
    return 12'(signed'(value[27:18]));
  endfunction

  // Window control
  logic [3:0] step;
  logic go;
  logic advance;
  logic decide;
  logic can_advance;
  logic line_ready;
  logic start_read;
  logic [9:0] next_line;

  logic rb_valid;
  logic rb_done;
  logic [8:0] rb_line;
  logic rb_one_ref;
  logic [AVG_W-1:0] rb_avg;
  logic rb_stale;
  logic [8:0] rb_frames;
  logic req_one_ref;
  logic [AVG_W-1:0] req_avg;

  logic [BUFFERS-1:0] busy;
  logic [BUFFERS-1:0] complete;
  logic [1:0] alloc_buffer;
  logic [1:0] out_buffer;

  assign advance = step == 4'd15 && go;
  assign decide = step == 4'd14 || (step == 4'd15 && !go);
  assign can_advance = !rb_valid || ((rb_done || rd_done) && !busy[alloc_buffer]);
  assign line_ready = pass_active && next_line < pass_ready_line && next_line < 10'(LINES);
  assign start_read = decide && can_advance && line_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd15;
      go <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      if (step != 4'd15) begin
        step <= step + 4'd1;
      end else if (go) begin
        step <= 4'd0;
      end
      go <= decide && can_advance && (rb_valid || line_ready);
      rd_req <= start_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      rd_line <= next_line[8:0];
      rd_alt <= pass_alt;
      req_one_ref <= pass_one_ref;
      req_avg <= pass_avg;
    end
    if (advance) begin
      rb_line <= rd_line;
      rb_one_ref <= req_one_ref;
      rb_avg <= req_avg;
    end
  end

  // Pass progress
  logic last_read;

  assign last_read = rd_done && rb_line == 9'(LINES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_line <= '0;
      read_line <= '0;
      pass_done <= 1'b0;
      rb_valid <= 1'b0;
      rb_done <= 1'b0;
    end else begin
      pass_done <= last_read;
      if (last_read) begin
        read_line <= '0;
      end else if (rd_done) begin
        read_line <= {1'b0, rb_line} + 10'd1;
      end
      if (start_read) begin
        next_line <= next_line + 10'd1;
      end else if (pass_done) begin
        next_line <= '0;
      end
      if (advance) begin
        rb_valid <= rd_req;
        rb_done <= 1'b0;
      end else if (rd_done) begin
        rb_done <= 1'b1;
      end
    end
  end

  // Read buffer
  logic [63:0] rb [WORDS];

  for (genvar e = 0; e < WORDS; e++) begin : g_read
    always_ff @(posedge clk) begin
      if (rd_valid[0] && rd_entry0 == 5'(e)) begin
        rb[e] <= rd_data0;
      end else if (rd_valid[1] && rd_entry1 == 5'(e)) begin
        rb[e] <= rd_data1;
      end
    end
  end

  // Tag check
  logic tag_arrives;
  logic [63:0] tag_word;

  assign tag_arrives = (rd_valid[0] && rd_entry0 == 5'(TERM_TAG)) || (rd_valid[1] && rd_entry1 == 5'(TERM_TAG));
  assign tag_word = rd_valid[0] && rd_entry0 == 5'(TERM_TAG) ? rd_data0 : rd_data1;

  always_ff @(posedge clk) begin
    if (tag_arrives) begin
      rb_stale <= !tag_word[63] || tag_word[23:0] != rb_avg;
      rb_frames <= tag_word[32:24];
    end
  end

  // Window copy
  logic [63:0] wc [WORDS];
  logic wc_valid;
  logic [8:0] wc_line;
  logic wc_one_ref;
  logic [7:0] wc_avg;
  logic wc_stale;
  logic [8:0] wc_frames;
  logic [1:0] wc_buffer;

  always_ff @(posedge clk) begin
    if (advance) begin
      wc <= rb;
      wc_line <= rb_line;
      wc_one_ref <= rb_one_ref;
      wc_avg <= rb_avg[7:0];
      wc_stale <= rb_stale;
      wc_frames <= rb_frames;
      wc_buffer <= alloc_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc_valid <= 1'b0;
      alloc_buffer <= '0;
    end else begin
      if (advance) begin
        wc_valid <= rb_valid;
      end else if (step == 4'd15) begin
        wc_valid <= 1'b0;
      end
      if (advance && rb_valid) begin
        alloc_buffer <= alloc_buffer == 2'(BUFFERS - 1) ? 2'd0 : alloc_buffer + 2'd1;
      end
    end
  end

  // Terms of the window line
  logic [63:0] term [TERMS - 1];

  for (genvar t = 0; t < TERMS - 1; t++) begin : g_term
    localparam int ENTRY = term_entry(t);
    assign term[t] = wc[ENTRY];
  end

  logic [63:0] g1_word [6];
  logic [63:0] g2_word [6];
  logic [31:0] gyy_word [6];

  for (genvar k = 0; k < 6; k++) begin : g_response
    assign g1_word[k] = term[1 + k];
    assign g2_word[k] = term[7 + k];
    assign gyy_word[k] = k % 2 == 0 ? term[TERM_P0 + 1 + k / 2][63:32] : term[TERM_P0 + 1 + k / 2][31:0];
  end

  // Tokens: one per half-response, and one per line
  token_t token [TOKEN_STAGES];
  token_t line_token [LINE_STAGES];
  token_t inject;

  always_comb begin
    inject = '0;
    inject.one_ref = wc_one_ref;
    inject.buffer = wc_buffer;
    if (wc_valid && wc_one_ref && step <= 4'd5) begin
      inject.valid = 1'b1;
      inject.index = step[2:0];
    end
    if (wc_valid && !wc_one_ref && step >= 4'd1 && step <= 4'd12) begin
      inject.valid = 1'b1;
      inject.index = 3'((step - 4'd1) >> 1);
      inject.half = !step[0];
    end
  end

  assign token[0] = inject;
  assign line_token[0] = '{valid: wc_valid && step == 4'd0, one_ref: wc_one_ref, half: 1'b0, index: 3'd0, buffer: wc_buffer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < TOKEN_STAGES; i++) begin
        token[i] <= '0;
      end
      for (int i = 1; i < LINE_STAGES; i++) begin
        line_token[i] <= '0;
      end
    end else begin
      for (int i = 1; i < TOKEN_STAGES; i++) begin
        token[i] <= token[i-1];
      end
      for (int i = 1; i < LINE_STAGES; i++) begin
        line_token[i] <= line_token[i-1];
      end
    end
  end

  // Conversion (stage 0)
  logic [31:0] convert_re_in;
  logic [31:0] convert_im_in;
  logic [31:0] convert_power_in;
  logic [28:0] convert_re;
  logic [28:0] convert_im;
  logic [28:0] convert_power;

  always_comb begin
    if (!token[0].valid) begin
      convert_re_in = term[0][63:32];
      convert_im_in = term[0][31:0];
    end else if (token[0].half) begin
      convert_re_in = g2_word[token[0].index][63:32];
      convert_im_in = g2_word[token[0].index][31:0];
    end else begin
      convert_re_in = g1_word[token[0].index][63:32];
      convert_im_in = g1_word[token[0].index][31:0];
    end
    if (token[0].valid && !token[0].half) begin
      convert_power_in = gyy_word[token[0].index];
    end else if (step == 4'd0) begin
      convert_power_in = term[TERM_P0][31:0];
    end else begin
      convert_power_in = term[TERM_P0][63:32];
    end
  end

  frf_fp_from_int #(.WIDTH(32)) u_convert_re (.value(convert_re_in), .result(convert_re));
  frf_fp_from_int #(.WIDTH(32)) u_convert_im (.value(convert_im_in), .result(convert_im));
  frf_fp_from_int #(.WIDTH(32)) u_convert_power (.value(convert_power_in), .result(convert_power));

  // Own value of a token at stage i+1 is converted[i], its power is power[i]
  logic [57:0] converted [7];
  logic [28:0] power [7];

  always_ff @(posedge clk) begin
    converted[0] <= {convert_re, convert_im};
    power[0] <= convert_power;
    for (int i = 1; i < 7; i++) begin
      converted[i] <= converted[i-1];
      power[i] <= power[i-1];
    end
  end

  // Reference constants, two references
  logic [28:0] ref_g11;
  logic [28:0] ref_g22;
  logic [28:0] ref_g12_re;
  logic [28:0] ref_g12_im;

  always_ff @(posedge clk) begin
    if (wc_valid && !wc_one_ref && step == 4'd0) begin
      ref_g12_re <= convert_re;
      ref_g12_im <= convert_im;
      ref_g22 <= convert_power;
    end
    if (wc_valid && !wc_one_ref && step == 4'd2) begin
      ref_g11 <= convert_power;
    end
  end

  // Numerator products (stage 2)
  logic [28:0] product_a [6];
  logic [28:0] product_b [6];
  logic [28:0] product [6];
  logic [57:0] own;
  logic [57:0] other;
  logic [28:0] scale;
  logic [28:0] cross_re;
  logic [28:0] cross_im;

  assign own = converted[1];
  assign other = token[2].half ? converted[2] : converted[0];
  assign scale = token[2].half ? ref_g11 : ref_g22;
  assign cross_re = ref_g12_re;
  assign cross_im = token[2].half ? negate(ref_g12_im) : ref_g12_im;

  always_comb begin
    if (token[2].one_ref) begin
      product_a = '{own[57:29], own[28:0], power[1], 29'd0, 29'd0, 29'd0};
      product_b = '{own[57:29], own[28:0], power[1], 29'd0, 29'd0, 29'd0};
    end else begin
      product_a = '{scale, scale, cross_re, cross_im, cross_re, cross_im};
      product_b = '{own[57:29], own[28:0], other[57:29], other[28:0], other[28:0], other[57:29]};
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_numerator
    frf_fp_mul u_mul (.clk(clk), .a(product_a[i]), .b(product_b[i]), .p(product[i]));
  end

  // Numerator sums (stages 4 to 6)
  logic [28:0] sum_re_term [3];
  logic [28:0] sum_im_term [3];
  logic [28:0] sum_re;
  logic [28:0] sum_im;
  logic [28:0] product_negated [6];

  for (genvar i = 0; i < 6; i++) begin : g_negate
    assign product_negated[i] = negate(product[i]);
  end

  always_comb begin
    if (token[4].one_ref) begin
      sum_re_term = '{product[0], product[1], 29'd0};
      sum_im_term = '{product[2], 29'd0, 29'd0};
    end else begin
      sum_re_term = '{product[0], product_negated[2], product[3]};
      sum_im_term = '{product[1], product_negated[4], product_negated[5]};
    end
  end

  frf_fp_sum #(.N(3)) u_sum_re (.clk(clk), .term(sum_re_term), .sum(sum_re));
  frf_fp_sum #(.N(3)) u_sum_im (.clk(clk), .term(sum_im_term), .sum(sum_im));

  // Q products (stage 7): conj(u) n, or P and Q^2 with one reference
  logic [28:0] q_a [2];
  logic [28:0] q_b [2];
  logic [28:0] q_product [2];

  always_comb begin
    if (token[7].one_ref) begin
      q_a = '{sum_re, sum_re};
      q_b = '{power[6], sum_re};
    end else begin
      q_a = '{converted[6][57:29], converted[6][28:0]};
      q_b = '{sum_re, sum_im};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_q
    frf_fp_mul u_mul (.clk(clk), .a(q_a[i]), .b(q_b[i]), .p(q_product[i]));
  end

  // Q sum of both halves (stages 9 to 11)
  logic [28:0] q_previous [2];
  logic [28:0] q_term [4];
  logic [28:0] q_sum;

  always_ff @(posedge clk) begin
    q_previous <= q_product;
  end

  assign q_term = '{q_previous[0], q_previous[1], q_product[0], q_product[1]};

  frf_fp_sum #(.N(4)) u_sum_q (.clk(clk), .term(q_term), .sum(q_sum));

  // Gyy^2 and Q^2 wait for 1/P with one reference
  localparam int SQUARE_DELAY = 13;
  localparam int QQ_DELAY = 11;
  logic [28:0] square_delay [SQUARE_DELAY];
  logic [28:0] qq_delay [QQ_DELAY];

  always_ff @(posedge clk) begin
    square_delay[0] <= sum_im;
    qq_delay[0] <= q_product[1];
    for (int i = 1; i < SQUARE_DELAY; i++) begin
      square_delay[i] <= square_delay[i-1];
    end
    for (int i = 1; i < QQ_DELAY; i++) begin
      qq_delay[i] <= qq_delay[i-1];
    end
  end

  // Response dividers: 1/Gyy (stage 2) or 1/P (stage 9)
  logic [5:0] divide_start;
  logic [28:0] divide_divisor [6];
  logic [28:0] reciprocal [6];

  for (genvar k = 0; k < 6; k++) begin : g_divide
    logic two_start;
    logic one_start;

    assign two_start = token[2].valid && !token[2].one_ref && !token[2].half && token[2].index == 3'(k);
    assign one_start = token[9].valid && token[9].one_ref && token[9].index == 3'(k);
    assign divide_start[k] = two_start || one_start;
    assign divide_divisor[k] = one_start ? q_product[0] : power[1];

    frf_fp_div u_divide (
      .clk(clk),
      .rst_n(rst_n),
      .start(divide_start[k]),
      .dividend(FP_ONE),
      .divisor(divide_divisor[k]),
      .done(),
      .quotient(reciprocal[k])
    );
  end

  // Coherence products: Q/Gyy (stage 12), or s and Q^2/P (stage 20)
  logic [28:0] c_a [2];
  logic [28:0] c_b [2];
  logic [28:0] c_product [2];

  always_comb begin
    if (token[20].valid && token[20].one_ref) begin
      c_a = '{square_delay[SQUARE_DELAY-1], qq_delay[QQ_DELAY-1]};
      c_b = '{reciprocal[token[20].index], reciprocal[token[20].index]};
    end else begin
      c_a = '{q_sum, 29'd0};
      c_b = '{reciprocal[token[12].index], 29'd0};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_c
    frf_fp_mul u_mul (.clk(clk), .a(c_a[i]), .b(c_b[i]), .p(c_product[i]));
  end

  // Line values: exact determinant, reference value, 1/D or 1/G11
  logic signed [65:0] determinant;
  logic [65:0] reference_in;
  logic [28:0] reference_convert;
  logic [28:0] reference_value;
  logic [28:0] line_reciprocal;

  frf_solver_det u_det (
    .clk(clk),
    .rst_n(rst_n),
    .start(line_token[0].valid),
    .g11(term[TERM_P0][63:32]),
    .g22(term[TERM_P0][31:0]),
    .g12_re(term[0][63:32]),
    .g12_im(term[0][31:0]),
    .done(),
    .det(determinant)
  );

  assign reference_in = line_token[8].one_ref ? 66'(signed'(term[TERM_P0][63:32])) : determinant;

  frf_fp_from_int #(.WIDTH(66)) u_convert_reference (.value(reference_in), .result(reference_convert));

  always_ff @(posedge clk) begin
    if (line_token[8].valid) begin
      reference_value <= reference_convert;
    end
  end

  frf_fp_div u_divide_line (
    .clk(clk),
    .rst_n(rst_n),
    .start(line_token[9].valid),
    .dividend(FP_ONE),
    .divisor(reference_value),
    .done(),
    .quotient(line_reciprocal)
  );

  // Result buffers
  logic [57:0] store_x1 [BUFFERS][6];
  logic [57:0] store_x2 [BUFFERS][6];
  logic [28:0] store_c [BUFFERS][6];
  logic [28:0] store_r [BUFFERS];
  logic [28:0] store_reference [BUFFERS];
  logic [8:0] store_line [BUFFERS];
  logic [8:0] store_frames [BUFFERS];
  logic [7:0] store_avg [BUFFERS];
  logic store_one_ref [BUFFERS];
  logic store_stale [BUFFERS];
  logic store_singular [BUFFERS];
  logic [5:0] store_coh_zero [BUFFERS];
  logic [5:0] store_h2_zero [BUFFERS];
  logic [5:0] store_coh_sat [BUFFERS];
  logic signed [11:0] store_max1 [BUFFERS];
  logic store_max1_valid [BUFFERS];
  logic signed [11:0] store_max2 [BUFFERS];
  logic store_max2_valid [BUFFERS];

  // Write ports
  logic port_a;
  logic port_b;
  logic port_s;
  logic port_c;
  token_t token_a;
  token_t token_b;
  token_t token_s;
  token_t token_c;
  logic [57:0] data_a;
  logic [57:0] data_b;
  logic [28:0] data_s;
  logic [28:0] data_c;

  always_comb begin
    if (token[3].valid && token[3].one_ref) begin
      port_a = 1'b1;
      token_a = token[3];
      data_a = converted[2];
    end else begin
      port_a = token[7].valid && !token[7].one_ref && !token[7].half;
      token_a = token[7];
      data_a = {sum_re, sum_im};
    end
    port_b = token[7].valid && !token[7].one_ref && token[7].half;
    token_b = token[7];
    data_b = {sum_re, sum_im};
    port_s = token[22].valid && token[22].one_ref;
    token_s = token[22];
    data_s = c_product[0];
    if (token[22].valid && token[22].one_ref) begin
      port_c = 1'b1;
      token_c = token[22];
      data_c = c_product[1];
    end else begin
      port_c = token[14].valid && !token[14].one_ref && token[14].half;
      token_c = token[14];
      data_c = c_product[0];
    end
  end

  // Largest part exponent of a complex value, and whether any part is nonzero
  function automatic logic signed [11:0] largest(input logic [57:0] value);
    logic signed [11:0] re_exp;
    logic signed [11:0] im_exp;
    re_exp = exponent(value[57:29]);
    im_exp = exponent(value[28:0]);
    if (!value[17]) begin
      return re_exp;
    end
    if (!value[46] || im_exp > re_exp) begin
      return im_exp;
    end
    return re_exp;
  endfunction

  function automatic logic nonzero(input logic [57:0] value);
    return value[46] || value[17];
  endfunction

  // Coherence numerator at or above the reference value (D or G11)
  function automatic logic saturates(input logic [28:0] value, input logic [28:0] reference);
    if (!value[17] || value[28]) begin
      return 1'b0;
    end
    if (exponent(value) != exponent(reference)) begin
      return exponent(value) > exponent(reference);
    end
    return value[17:0] >= reference[17:0];
  endfunction

  // Candidates of the H2 group and the saturation test, from the token's own buffer.
  // The stored g1 is looked up one stage ahead of s to keep the read out of the compare path.
  logic [57:0] s_partner;
  logic signed [11:0] s_partner_exp;
  logic s_partner_nonzero;
  logic signed [11:0] s_candidate;
  logic s_nonzero;
  logic c_saturates;

  assign s_partner = store_x1[token[TOKEN_STAGES-2].buffer][token[TOKEN_STAGES-2].index];

  always_ff @(posedge clk) begin
    s_partner_exp <= largest(s_partner);
    s_partner_nonzero <= nonzero(s_partner);
  end

  assign s_candidate = s_partner_exp + exponent(data_s);
  assign s_nonzero = s_partner_nonzero && data_s[17];
  assign c_saturates = saturates(data_c, store_reference[token_c.buffer]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic signed [11:0] max1;
      logic max1_valid;
      logic signed [11:0] max2;
      logic max2_valid;
      logic signed [11:0] candidate;
      max1 = store_max1[b];
      max1_valid = store_max1_valid[b];
      max2 = store_max2[b];
      max2_valid = store_max2_valid[b];

      if (line_token[0].valid && line_token[0].buffer == 2'(b)) begin
        max1_valid = 1'b0;
        max2_valid = 1'b0;
        store_coh_sat[b] <= '0;
        store_line[b] <= wc_line;
        store_frames[b] <= wc_frames;
        store_avg[b] <= wc_avg;
        store_one_ref[b] <= wc_one_ref;
        store_stale[b] <= wc_stale;
        for (int k = 0; k < 6; k++) begin
          store_coh_zero[b][k] <= signed'(gyy_word[k]) <= 0;
          store_h2_zero[b][k] <= wc_one_ref && g1_word[k] == '0;
        end
      end

      if (line_token[8].valid && line_token[8].buffer == 2'(b)) begin
        store_singular[b] <= signed'(reference_in) <= 0;
      end
      if (line_token[9].valid && line_token[9].buffer == 2'(b)) begin
        store_reference[b] <= reference_value;
      end
      if (line_token[20].valid && line_token[20].buffer == 2'(b)) begin
        store_r[b] <= line_reciprocal;
      end

      if (port_a && token_a.buffer == 2'(b)) begin
        store_x1[b][token_a.index] <= data_a;
        candidate = largest(data_a);
        if (nonzero(data_a) && (!max1_valid || candidate > max1)) begin
          max1 = candidate;
          max1_valid = 1'b1;
        end
      end
      if (port_b && token_b.buffer == 2'(b)) begin
        store_x2[b][token_b.index] <= data_b;
        candidate = largest(data_b);
        if (nonzero(data_b) && (!max1_valid || candidate > max1)) begin
          max1 = candidate;
          max1_valid = 1'b1;
        end
      end
      if (port_s && token_s.buffer == 2'(b)) begin
        store_x2[b][token_s.index] <= {data_s, 29'd0};
        if (s_nonzero && (!max2_valid || s_candidate > max2)) begin
          max2 = s_candidate;
          max2_valid = 1'b1;
        end
      end
      if (port_c && token_c.buffer == 2'(b)) begin
        store_c[b][token_c.index] <= data_c;
        store_coh_sat[b][token_c.index] <= c_saturates;
      end

      store_max1[b] <= max1;
      store_max1_valid[b] <= max1_valid;
      store_max2[b] <= max2;
      store_max2_valid[b] <= max2_valid;
    end
  end

  // Buffer state
  logic issue;
  logic issue_last;
  logic [3:0] out_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      complete <= '0;
      out_buffer <= '0;
      out_word <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (advance && rb_valid && alloc_buffer == 2'(b)) begin
          busy[b] <= 1'b1;
        end else if (issue_last && out_buffer == 2'(b)) begin
          busy[b] <= 1'b0;
        end
        if (line_token[LINE_STAGES-1].valid && line_token[LINE_STAGES-1].buffer == 2'(b)) begin
          complete[b] <= 1'b1;
        end else if (issue_last && out_buffer == 2'(b)) begin
          complete[b] <= 1'b0;
        end
      end
      if (issue) begin
        out_word <= out_word + 4'd1;
      end
      if (issue_last) begin
        out_buffer <= out_buffer == 2'(BUFFERS - 1) ? 2'd0 : out_buffer + 2'd1;
      end
    end
  end

  // Output stage 1: operands, shifts and flags
  logic move;
  logic [1:0] ob;
  logic zeroed;
  logic [2:0] response;
  logic [57:0] word_x;
  logic [28:0] word_y;
  logic signed [11:0] group_max;
  logic group_valid;
  logic coherence;
  logic [28:0] coh_first;
  logic [28:0] coh_second;
  logic [2:0] coh_index;

  assign move = !res_valid || res_ready;
  assign issue = move && complete[out_buffer];
  assign issue_last = issue && out_word == 4'd15;
  assign ob = out_buffer;
  assign zeroed = store_stale[ob] || store_singular[ob];
  assign coherence = out_word >= 4'd13;
  assign coh_index = 3'(2 * (out_word - 4'd13));
  assign coh_first = store_c[ob][coh_index];
  assign coh_second = store_c[ob][coh_index + 3'd1];

  always_comb begin
    response = 3'(out_word - 4'd1);
    word_x = store_x1[ob][response];
    word_y = store_r[ob];
    group_max = store_max1[ob];
    group_valid = store_max1_valid[ob];
    if (out_word >= 4'd7) begin
      response = 3'(out_word - 4'd7);
      if (store_one_ref[ob]) begin
        word_x = store_x1[ob][response];
        word_y = store_x2[ob][response][57:29];
        group_max = store_max2[ob];
        group_valid = store_max2_valid[ob];
      end else begin
        word_x = store_x2[ob][response];
      end
    end
  end

  // Right shift that places a part in its word, with flags for zero and overflow
  logic [1:0] s1_valid_bits;
  logic s1_valid;
  logic s1_header;
  logic s1_last;
  logic s1_coherence;
  logic [1:0] s1_buffer;
  logic [17:0] s1_a [2];
  logic [17:0] s1_b;
  logic [5:0] s1_shift [2];
  logic [1:0] s1_negative;
  logic [1:0] s1_zero;
  logic [1:0] s1_big;
  logic [1:0] s1_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (move) begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s1_header <= out_word == 4'd0;
      s1_last <= out_word == 4'd15;
      s1_coherence <= coherence;
      s1_buffer <= ob;
      if (coherence) begin
        s1_a[0] <= coh_first[17:0];
        s1_a[1] <= coh_second[17:0];
        s1_b <= store_r[ob][17:0];
        for (int i = 0; i < 2; i++) begin
          logic [28:0] value;
          logic signed [11:0] distance;
          logic [2:0] index;
          index = coh_index + 3'(i);
          value = i == 0 ? coh_first : coh_second;
          distance = 12'sd3 - exponent(value) - exponent(store_r[ob]);
          s1_shift[i] <= distance > 12'sd63 ? 6'd63 : distance[5:0];
          s1_big[i] <= distance < 0;
          s1_zero[i] <= zeroed || store_coh_zero[ob][index] || !value[17] || value[28];
          s1_sat[i] <= store_coh_sat[ob][index];
          s1_negative[i] <= 1'b0;
        end
      end else begin
        s1_a[0] <= word_x[46:29];
        s1_a[1] <= word_x[17:0];
        s1_b <= word_y[17:0];
        for (int i = 0; i < 2; i++) begin
          logic [28:0] value;
          logic signed [11:0] distance;
          value = i == 0 ? word_x[57:29] : word_x[28:0];
          if (store_one_ref[ob] && out_word >= 4'd7) begin
            distance = group_max - exponent(value) - exponent(word_y) + 12'sd5;
          end else begin
            distance = group_max - exponent(value) + 12'sd5;
          end
          s1_shift[i] <= distance > 12'sd63 ? 6'd63 : distance[5:0];
          s1_big[i] <= 1'b0;
          s1_zero[i] <= zeroed || !group_valid || !value[17] || !word_y[17];
          s1_sat[i] <= 1'b0;
          s1_negative[i] <= value[28] ^ word_y[28];
        end
      end
    end
  end

  // Output stage 2: products
  logic s2_valid;
  logic s2_header;
  logic s2_last;
  logic s2_coherence;
  logic [1:0] s2_buffer;
  logic [35:0] s2_product [2];
  logic [5:0] s2_shift [2];
  logic [1:0] s2_negative;
  logic [1:0] s2_zero;
  logic [1:0] s2_big;
  logic [1:0] s2_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (move) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s2_header <= s1_header;
      s2_last <= s1_last;
      s2_coherence <= s1_coherence;
      s2_buffer <= s1_buffer;
      s2_product[0] <= s1_a[0] * s1_b;
      s2_product[1] <= s1_a[1] * s1_b;
      s2_shift <= s1_shift;
      s2_negative <= s1_negative;
      s2_zero <= s1_zero;
      s2_big <= s1_big;
      s2_sat <= s1_sat;
    end
  end

  // Output stage 3: format
  logic [31:0] part [2];
  logic [63:0] header;
  logic [1:0] hb;
  logic signed [11:0] exp1;
  logic signed [11:0] exp2;
  logic header_zeroed;
  logic [5:0] coh_sat_flags;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [35:0] shifted;
      shifted = s2_product[i] >> s2_shift[i];
      if (s2_zero[i]) begin
        part[i] = '0;
      end else if (s2_coherence && s2_sat[i]) begin
        part[i] = 32'h8000_0000;
      end else if (s2_coherence && (s2_big[i] || shifted[35:31] != '0)) begin
        part[i] = 32'h7FFF_FFFF;
      end else if (s2_negative[i]) begin
        part[i] = -shifted[31:0];
      end else begin
        part[i] = shifted[31:0];
      end
    end
  end

  assign hb = s2_buffer;
  assign header_zeroed = store_stale[hb] || store_singular[hb];
  assign exp1 = store_max1[hb] + exponent(store_r[hb]) - 12'sd29;
  assign exp2 = store_max2[hb] - 12'sd29;
  assign coh_sat_flags = header_zeroed ? 6'd0 : store_coh_sat[hb] & ~store_coh_zero[hb];

  always_comb begin
    header = '0;
    header[8:0] = store_line[hb];
    header[34] = store_one_ref[hb];
    header[62:55] = store_avg[hb];
    if (store_stale[hb]) begin
      header[36] = 1'b1;
    end else begin
      header[17:9] = store_frames[hb];
      header[35] = store_singular[hb];
      header[42:37] = store_coh_zero[hb];
      header[48:43] = store_h2_zero[hb];
      header[54:49] = coh_sat_flags;
      if (!header_zeroed && store_max1_valid[hb]) begin
        header[25:18] = exp1[7:0];
      end
      if (!header_zeroed && store_one_ref[hb] && store_max2_valid[hb]) begin
        header[33:26] = exp2[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (move) begin
      res_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      res_data <= s2_header ? header : {part[0], part[1]};
      res_last <= s2_last;
    end
  end

  // Singular line count
  logic singular_sent;

  assign singular_sent = move && s2_valid && s2_header && header[35];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_singular <= '0;
    end else if (clear_counts) begin
      st_singular <= '0;
    end else if (singular_sent && st_singular != 16'hFFFF) begin
      st_singular <= st_singular + 16'd1;
    end
  end

  assign sol_busy = rb_valid || wc_valid || |busy || s1_valid || s2_valid || res_valid || step != 4'd15 || go;

endmodule
