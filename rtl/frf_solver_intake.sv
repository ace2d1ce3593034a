// Intake of the line solver
//
// Two buffers take turns: one receives the read returns of the next line while the
// other holds the line that the response datapath reads in place. Each return is
// registered at the solver's edge, so the long return bus has a cycle of its own,
// and converted to floating point in the next cycle. C0 and P0 are also kept as
// integers for the exact determinant, with the tag and the sign and zero flags of
// Gyy and g1 that the line's header needs.
module frf_solver_intake
  import frf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               fill,
  input  logic [AVG_W-1:0]   average,
  input  logic [1:0]         rd_valid,
  input  logic [4:0]         rd_entry0,
  input  logic [4:0]         rd_entry1,
  input  logic [63:0]        rd_data0,
  input  logic [63:0]        rd_data1,
  output logic [23:0]        value [2][34],
  output logic               early_valid,
  output logic               early_buffer,
  output logic [23:0]        early_re,
  output logic [23:0]        early_im,
  output logic [63:0]        cross0 [2],
  output logic [63:0]        power0 [2],
  output logic [1:0]         stale,
  output logic [8:0]         frames [2],
  output logic [5:0]         power_low [2],
  output logic [5:0]         g1_zero [2]
);

  logic [4:0]  entry [2];
  logic [63:0] data [2];

  assign entry = '{rd_entry0, rd_entry1};
  assign data = '{rd_data0, rd_data1};

  // Return registers
  logic [1:0]  held_valid;
  logic        held_buffer;
  logic [4:0]  held_entry [2];
  logic [63:0] held_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_buffer <= fill;
    held_entry <= entry;
    held_data <= data;
  end

  // Conversion, upper part first
  logic [28:0] wide [2][2];
  logic [23:0] narrow [2][2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar h = 0; h < 2; h++) begin : g_part
      frf_fp_from_int #(.WIDTH(32)) u_convert (
        .value(h == 0 ? held_data[p][63:32] : held_data[p][31:0]),
        .result(wide[p][h])
      );
      assign narrow[p][h] = {wide[p][h][28], wide[p][h][22:18], wide[p][h][17:0]};
    end
  end

  // Buffer writes. Each term of each buffer has its own clock gate, which saves
  // a hold multiplexer on every one of the 1,632 buffer flops.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar t = 0; t < TERMS - 1; t++) begin : g_term
      logic hit0;
      logic hit1;
      logic write;
      logic term_clk;

      assign hit0 = held_valid[0] && held_entry[0] == term_entry(t);
      assign hit1 = held_valid[1] && held_entry[1] == term_entry(t);
      assign write = held_buffer == 1'(b) && (hit0 || hit1);

      frf_clock_gate u_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated(term_clk)
      );

      logic [23:0] upper;
      logic [23:0] lower;

      always_ff @(posedge term_clk) begin
        upper <= hit0 ? narrow[0][0] : narrow[1][0];
        lower <= hit0 ? narrow[0][1] : narrow[1][1];
      end

      assign value[b][2*t] = upper;
      assign value[b][2*t+1] = lower;
    end
  end

  // The first response's g1, as it is written. A line with one reference reads it
  // in the cycle of its window's advance, which can be the cycle of this write.
  localparam logic [4:0] ENTRY_G1 = term_entry(1);

  always_comb begin
    early_valid = 1'b0;
    early_buffer = held_buffer;
    early_re = narrow[0][0];
    early_im = narrow[0][1];
    for (int p = 0; p < 2; p++) begin
      if (held_valid[p] && held_entry[p] == ENTRY_G1) begin
        early_valid = 1'b1;
        early_re = narrow[p][0];
        early_im = narrow[p][1];
      end
    end
  end

  // Raw words and flags
  logic [1:0] upper_low;
  logic [1:0] lower_low;
  logic [1:0] word_zero;

  for (genvar p = 0; p < 2; p++) begin : g_flag
    assign upper_low[p] = $signed(held_data[p][63:32]) <= 0;
    assign lower_low[p] = $signed(held_data[p][31:0]) <= 0;
    assign word_zero[p] = held_data[p] == '0;
  end

  localparam logic [4:0] ENTRY_C0 = term_entry(0);
  localparam logic [4:0] ENTRY_P0 = term_entry(TERM_P0);
  localparam logic [4:0] ENTRY_TAG = term_entry(TERM_TAG);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        if (held_buffer == 1'(b) && held_valid[p] && held_entry[p] == ENTRY_C0) begin
          cross0[b] <= held_data[p];
        end
        if (held_buffer == 1'(b) && held_valid[p] && held_entry[p] == ENTRY_P0) begin
          power0[b] <= held_data[p];
        end
        if (held_buffer == 1'(b) && held_valid[p] && held_entry[p] == ENTRY_TAG) begin
          stale[b] <= !held_data[p][63] || held_data[p][23:0] != average;
          frames[b] <= held_data[p][32:24];
        end
        for (int k = 0; k < 6; k++) begin
          if (held_buffer == 1'(b) && held_valid[p] && held_entry[p] == term_entry(TERM_P0 + 1 + k / 2)) begin
            power_low[b][k] <= k % 2 == 0 ? upper_low[p] : lower_low[p];
          end
          if (held_buffer == 1'(b) && held_valid[p] && held_entry[p] == term_entry(1 + k)) begin
            g1_zero[b][k] <= word_zero[p];
          end
        end
      end
    end
  end

endmodule
