// Result stores and output stage of the line solver
//
// Three result stores take turns: a store is allocated when its line's window starts,
// filled in place by the response datapath and the line values, and marked complete
// 29 cycles later. The output stage then fetches one word per cycle while res_ready
// allows, multiplies the stored value by its factor (r, or s for H2 with one
// reference), shifts it to the group exponent, saturates or negates it and registers
// the word. A store is freed when its last word is fetched.
module frf_solver_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               allocate,
  output logic [1:0]         alloc_store,
  output logic               alloc_free,
  input  logic [8:0]         line,
  input  logic [7:0]         average,
  input  logic               one_ref,
  input  logic               flags_write,
  input  logic [1:0]         flags_store,
  input  logic [8:0]         frames,
  input  logic               stale,
  input  logic [5:0]         coh_zero,
  input  logic [5:0]         h2_zero,
  input  logic               reference_write,
  input  logic [1:0]         reference_store,
  input  logic               singular,
  input  logic [28:0]        reference,
  input  logic               r_write,
  input  logic [1:0]         r_store,
  input  logic [28:0]        reciprocal,
  input  logic               complete_write,
  input  logic [1:0]         complete_store,
  input  logic               x1_write,
  input  logic [1:0]         x1_store,
  input  logic [2:0]         x1_index,
  input  logic [57:0]        x1_data,
  input  logic               x2_write,
  input  logic [1:0]         x2_store,
  input  logic [2:0]         x2_index,
  input  logic [57:0]        x2_data,
  input  logic               s_write,
  input  logic [1:0]         s_store,
  input  logic [2:0]         s_index,
  input  logic [28:0]        s_data,
  input  logic signed [11:0] s_candidate,
  input  logic               s_nonzero,
  input  logic               c_write,
  input  logic [1:0]         c_store,
  input  logic [2:0]         c_index,
  input  logic [28:0]        c_data,
  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,
  output logic               res_last,
  input  logic               clear_counts,
  output logic [15:0]        st_singular,
  output logic               busy
);

  localparam int STORES = 3;

  function automatic logic signed [11:0] exponent(input logic [28:0] operand);
    return 12'(signed'(operand[27:18]));
  endfunction

  // Largest part exponent of a complex value, and whether any part is nonzero
  function automatic logic signed [11:0] largest(input logic [57:0] operand);
    logic signed [11:0] re_exp;
    logic signed [11:0] im_exp;
    re_exp = exponent(operand[57:29]);
    im_exp = exponent(operand[28:0]);
    if (!operand[17]) begin
      return re_exp;
    end
    if (!operand[46] || im_exp > re_exp) begin
      return im_exp;
    end
    return re_exp;
  endfunction

  function automatic logic nonzero(input logic [57:0] operand);
    return operand[46] || operand[17];
  endfunction

  // Coherence numerator at or above the reference value (D or G11)
  function automatic logic saturates(input logic [28:0] operand, input logic [28:0] limit);
    if (!operand[17] || operand[28]) begin
      return 1'b0;
    end
    if (exponent(operand) != exponent(limit)) begin
      return exponent(operand) > exponent(limit);
    end
    return operand[17:0] >= limit[17:0];
  endfunction

  // Stores
  logic [57:0] store_x1 [STORES][6];
  logic [57:0] store_x2 [STORES][6];
  logic [28:0] store_c [STORES][6];
  logic [28:0] store_r [STORES];
  logic [28:0] store_reference [STORES];
  logic [8:0] store_line [STORES];
  logic [8:0] store_frames [STORES];
  logic [7:0] store_average [STORES];
  logic store_one_ref [STORES];
  logic store_stale [STORES];
  logic store_singular [STORES];
  logic [5:0] store_coh_zero [STORES];
  logic [5:0] store_h2_zero [STORES];
  logic [5:0] store_coh_sat [STORES];
  logic signed [11:0] store_max1 [STORES];
  logic store_max1_valid [STORES];
  logic signed [11:0] store_max2 [STORES];
  logic store_max2_valid [STORES];

  // Store entries. Each entry and write port has its own clock gate, so the wide
  // entries need no hold multiplexers. s writes only the upper half of x2.
  for (genvar b = 0; b < STORES; b++) begin : g_store
    for (genvar r = 0; r < 6; r++) begin : g_entry
      logic x1_hit;
      logic x2_hit;
      logic s_hit;
      logic c_hit;
      logic x1_clk;
      logic x2_upper_clk;
      logic x2_lower_clk;
      logic c_clk;

      assign x1_hit = x1_write && x1_store == 2'(b) && x1_index == 3'(r);
      assign x2_hit = x2_write && x2_store == 2'(b) && x2_index == 3'(r);
      assign s_hit = s_write && s_store == 2'(b) && s_index == 3'(r);
      assign c_hit = c_write && c_store == 2'(b) && c_index == 3'(r);

      frf_clock_gate u_x1_gate (
        .clk(clk),
        .enable(x1_hit),
        .test_enable(scan_en),
        .gated(x1_clk)
      );

      frf_clock_gate u_x2_upper_gate (
        .clk(clk),
        .enable(x2_hit || s_hit),
        .test_enable(scan_en),
        .gated(x2_upper_clk)
      );

      frf_clock_gate u_x2_lower_gate (
        .clk(clk),
        .enable(x2_hit),
        .test_enable(scan_en),
        .gated(x2_lower_clk)
      );

      frf_clock_gate u_c_gate (
        .clk(clk),
        .enable(c_hit),
        .test_enable(scan_en),
        .gated(c_clk)
      );

      logic [57:0] x1_entry;
      logic [28:0] x2_upper;
      logic [28:0] x2_lower;
      logic [28:0] c_entry;

      always_ff @(posedge x1_clk) begin
        x1_entry <= x1_data;
      end

      always_ff @(posedge x2_upper_clk) begin
        x2_upper <= s_hit ? s_data : x2_data[57:29];
      end

      always_ff @(posedge x2_lower_clk) begin
        x2_lower <= x2_data[28:0];
      end

      always_ff @(posedge c_clk) begin
        c_entry <= c_data;
      end

      assign store_x1[b][r] = x1_entry;
      assign store_x2[b][r] = {x2_upper, x2_lower};
      assign store_c[b][r] = c_entry;
    end
  end

  logic c_saturates;

  assign c_saturates = saturates(c_data, store_reference[c_store]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < STORES; b++) begin
      logic signed [11:0] max1;
      logic max1_valid;
      logic signed [11:0] max2;
      logic max2_valid;
      logic signed [11:0] candidate;
      max1 = store_max1[b];
      max1_valid = store_max1_valid[b];
      max2 = store_max2[b];
      max2_valid = store_max2_valid[b];

      if (allocate && alloc_store == 2'(b)) begin
        max1_valid = 1'b0;
        max2_valid = 1'b0;
        store_coh_sat[b] <= '0;
        store_line[b] <= line;
        store_average[b] <= average;
        store_one_ref[b] <= one_ref;
      end

      if (flags_write && flags_store == 2'(b)) begin
        store_frames[b] <= frames;
        store_stale[b] <= stale;
        store_coh_zero[b] <= coh_zero;
        store_h2_zero[b] <= h2_zero;
      end

      if (reference_write && reference_store == 2'(b)) begin
        store_singular[b] <= singular;
        store_reference[b] <= reference;
      end
      if (r_write && r_store == 2'(b)) begin
        store_r[b] <= reciprocal;
      end

      if (x1_write && x1_store == 2'(b)) begin
        candidate = largest(x1_data);
        if (nonzero(x1_data) && (!max1_valid || candidate > max1)) begin
          max1 = candidate;
          max1_valid = 1'b1;
        end
      end
      if (x2_write && x2_store == 2'(b)) begin
        candidate = largest(x2_data);
        if (nonzero(x2_data) && (!max1_valid || candidate > max1)) begin
          max1 = candidate;
          max1_valid = 1'b1;
        end
      end
      if (s_write && s_store == 2'(b)) begin
        if (s_nonzero && (!max2_valid || s_candidate > max2)) begin
          max2 = s_candidate;
          max2_valid = 1'b1;
        end
      end
      if (c_write && c_store == 2'(b)) begin
        store_coh_sat[b][c_index] <= c_saturates;
      end

      store_max1[b] <= max1;
      store_max1_valid[b] <= max1_valid;
      store_max2[b] <= max2;
      store_max2_valid[b] <= max2_valid;
    end
  end

  // Store state
  logic [STORES-1:0] taken;
  logic [STORES-1:0] complete;
  logic [1:0] out_store;
  logic [3:0] out_word;
  logic issue;
  logic issue_last;

  assign alloc_free = !taken[alloc_store] || (issue_last && out_store == alloc_store);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      complete <= '0;
      alloc_store <= '0;
      out_store <= '0;
      out_word <= '0;
    end else begin
      for (int b = 0; b < STORES; b++) begin
        if (allocate && alloc_store == 2'(b)) begin
          taken[b] <= 1'b1;
        end else if (issue_last && out_store == 2'(b)) begin
          taken[b] <= 1'b0;
        end
        if (complete_write && complete_store == 2'(b)) begin
          complete[b] <= 1'b1;
        end else if (issue_last && out_store == 2'(b)) begin
          complete[b] <= 1'b0;
        end
      end
      if (allocate) begin
        alloc_store <= alloc_store == 2'(STORES - 1) ? 2'd0 : alloc_store + 2'd1;
      end
      if (issue) begin
        out_word <= out_word + 4'd1;
      end
      if (issue_last) begin
        out_store <= out_store == 2'(STORES - 1) ? 2'd0 : out_store + 2'd1;
      end
    end
  end

  // Stage 0: fetch from the store
  logic move;
  logic [1:0] ob;
  logic [2:0] response;
  logic [57:0] word_x;
  logic [28:0] word_y;
  logic signed [11:0] group_max;
  logic group_valid;
  logic coherence;
  logic [2:0] coh_index;

  logic skid_valid;

  // The fetch and the stages below move only while the skid register is empty, so
  // res_ready reaches no register but the output and skid registers.
  assign move = !skid_valid;
  assign issue = move && complete[out_store];
  assign issue_last = issue && out_word == 4'd15;
  assign ob = out_store;

  // Word decode, registered for the next word so that only flops drive the wide
  // store multiplexers
  logic [3:0] next_word;
  logic       upper;
  logic       next_upper;
  logic       next_coherence;
  logic [2:0] next_response;
  logic [2:0] next_coh_index;

  assign next_word = out_word + 4'd1;
  assign next_coherence = next_word >= 4'd13;
  assign next_upper = next_word >= 4'd7 && next_word < 4'd13;
  assign next_response = next_word >= 4'd7 ? 3'(next_word - 4'd7) : 3'(next_word - 4'd1);
  assign next_coh_index = 3'(2 * (next_word - 4'd13));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherence <= 1'b0;
      upper <= 1'b0;
      response <= '0;
      coh_index <= '0;
    end else if (issue) begin
      coherence <= next_coherence;
      upper <= next_upper;
      response <= next_response;
      coh_index <= next_coh_index;
    end
  end

  always_comb begin
    word_x = store_x1[ob][response];
    word_y = store_r[ob];
    group_max = store_max1[ob];
    group_valid = store_max1_valid[ob];
    if (coherence) begin
      word_x = {store_c[ob][coh_index], store_c[ob][coh_index + 3'd1]};
    end else if (upper) begin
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

  logic f_valid;
  logic f_header;
  logic f_last;
  logic f_coherence;
  logic f_scaled;
  logic [1:0] f_store;
  logic [57:0] f_x;
  logic [28:0] f_y;
  logic signed [11:0] f_max;
  logic f_zero;
  logic [1:0] f_coh_zero;
  logic [1:0] f_coh_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else if (move) begin
      f_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      f_header <= out_word == 4'd0;
      f_last <= out_word == 4'd15;
      f_coherence <= coherence;
      f_scaled <= store_one_ref[ob] && (upper || coherence);
      f_store <= ob;
      f_x <= word_x;
      f_y <= word_y;
      f_max <= group_max;
      f_zero <= store_stale[ob] || store_singular[ob] || (!coherence && !group_valid);
      f_coh_zero <= {store_coh_zero[ob][coh_index], store_coh_zero[ob][coh_index + 3'd1]};
      f_coh_sat <= {store_coh_sat[ob][coh_index], store_coh_sat[ob][coh_index + 3'd1]};
    end
  end

  // Stage 1: shifts and flags
  logic s1_valid;
  logic s1_header;
  logic s1_last;
  logic s1_coherence;
  logic [1:0] s1_store;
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
      s1_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s1_header <= f_header;
      s1_last <= f_last;
      s1_coherence <= f_coherence;
      s1_store <= f_store;
      s1_a[0] <= f_x[46:29];
      s1_a[1] <= f_x[17:0];
      s1_b <= f_y[17:0];
      for (int i = 0; i < 2; i++) begin
        logic [28:0] operand;
        logic signed [11:0] distance;
        operand = i == 0 ? f_x[57:29] : f_x[28:0];
        if (f_coherence) begin
          distance = 12'sd3 - exponent(operand) - exponent(f_y);
          s1_big[i] <= distance < 0;
          s1_zero[i] <= f_zero || f_coh_zero[1 - i] || !operand[17] || operand[28];
          s1_sat[i] <= f_coh_sat[1 - i];
          s1_negative[i] <= 1'b0;
        end else begin
          if (f_scaled) begin
            distance = f_max - exponent(operand) - exponent(f_y) + 12'sd5;
          end else begin
            distance = f_max - exponent(operand) + 12'sd5;
          end
          s1_big[i] <= 1'b0;
          s1_zero[i] <= f_zero || !operand[17] || !f_y[17];
          s1_sat[i] <= 1'b0;
          s1_negative[i] <= operand[28] ^ f_y[28];
        end
        s1_shift[i] <= distance > 12'sd63 ? 6'd63 : distance[5:0];
      end
    end
  end

  // Stage 2: partial products
  logic m_valid;
  logic m_header;
  logic m_last;
  logic m_coherence;
  logic [1:0] m_store;
  logic [26:0] m_low [2];
  logic [26:0] m_high [2];
  logic [5:0] m_shift [2];
  logic [1:0] m_negative;
  logic [1:0] m_zero;
  logic [1:0] m_big;
  logic [1:0] m_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else if (move) begin
      m_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      m_header <= s1_header;
      m_last <= s1_last;
      m_coherence <= s1_coherence;
      m_store <= s1_store;
      for (int i = 0; i < 2; i++) begin
        m_low[i] <= s1_a[i] * s1_b[8:0];
        m_high[i] <= s1_a[i] * s1_b[17:9];
      end
      m_shift <= s1_shift;
      m_negative <= s1_negative;
      m_zero <= s1_zero;
      m_big <= s1_big;
      m_sat <= s1_sat;
    end
  end

  // Stage 3: mantissa products
  logic s2_valid;
  logic s2_header;
  logic s2_last;
  logic s2_coherence;
  logic [1:0] s2_store;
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
      s2_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s2_header <= m_header;
      s2_last <= m_last;
      s2_coherence <= m_coherence;
      s2_store <= m_store;
      for (int i = 0; i < 2; i++) begin
        s2_product[i] <= (36'(m_high[i]) << 9) + 36'(m_low[i]);
      end
      s2_shift <= m_shift;
      s2_negative <= m_negative;
      s2_zero <= m_zero;
      s2_big <= m_big;
      s2_sat <= m_sat;
    end
  end

  // Stage 4: shift to the group exponent, or take the header
  logic [63:0] header;
  logic [1:0] hb;
  logic signed [11:0] exp1;
  logic signed [11:0] exp2;
  logic header_zeroed;
  logic [5:0] coh_sat_flags;
  logic [35:0] shifted [2];

  for (genvar i = 0; i < 2; i++) begin : g_shift
    assign shifted[i] = s2_product[i] >> s2_shift[i];
  end

  assign hb = s2_store;
  assign header_zeroed = store_stale[hb] || store_singular[hb];
  assign exp1 = store_max1[hb] + exponent(store_r[hb]) - 12'sd29;
  assign exp2 = store_max2[hb] - 12'sd29;
  assign coh_sat_flags = header_zeroed ? 6'd0 : store_coh_sat[hb] & ~store_coh_zero[hb];

  always_comb begin
    header = '0;
    header[8:0] = store_line[hb];
    header[34] = store_one_ref[hb];
    header[62:55] = store_average[hb];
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

  logic s3_valid;
  logic s3_header;
  logic s3_last;
  logic s3_coherence;
  logic [31:0] s3_word [2];
  logic [1:0] s3_over;
  logic [1:0] s3_negative;
  logic [1:0] s3_zero;
  logic [1:0] s3_big;
  logic [1:0] s3_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (move) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s3_header <= s2_header;
      s3_last <= s2_last;
      s3_coherence <= s2_coherence;
      for (int i = 0; i < 2; i++) begin
        s3_word[i] <= s2_header ? header[32 * (1 - i) +: 32] : shifted[i][31:0];
        s3_over[i] <= shifted[i][35:31] != '0;
      end
      s3_negative <= s2_negative;
      s3_zero <= s2_zero;
      s3_big <= s2_big;
      s3_sat <= s2_sat;
    end
  end

  // Stage 5: saturate and negate
  logic [31:0] part [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (s3_header) begin
        part[i] = s3_word[i];
      end else if (s3_zero[i]) begin
        part[i] = '0;
      end else if (s3_coherence && s3_sat[i]) begin
        part[i] = 32'h8000_0000;
      end else if (s3_coherence && (s3_big[i] || s3_over[i])) begin
        part[i] = 32'h7FFF_FFFF;
      end else if (s3_negative[i]) begin
        part[i] = -s3_word[i];
      end else begin
        part[i] = s3_word[i];
      end
    end
  end

  // Output and skid registers
  logic out_free;
  logic skid_last;
  logic [63:0] skid_data;

  assign out_free = !res_valid || res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      res_valid <= skid_valid || s3_valid;
      res_last <= skid_valid ? skid_last : s3_valid && s3_last;
      skid_valid <= 1'b0;
    end else if (s3_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      res_data <= skid_valid ? skid_data : {part[0], part[1]};
    end
    if (!skid_valid) begin
      skid_data <= {part[0], part[1]};
      skid_last <= s3_last;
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

  assign busy = |taken || s1_valid || m_valid || s2_valid || s3_valid || skid_valid || res_valid;

endmodule
