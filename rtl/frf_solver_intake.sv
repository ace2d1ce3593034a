// Intake of the line solver
//
// Two buffers take turns: one receives the read returns of the next line while the
// other holds the line that the response datapath reads in place. Each 32-bit part is
// converted to floating point as it arrives and kept with its 5-bit exponent (the
// position of the leading one). C0 and P0 are also kept as integers for the exact
// determinant, and the tag is compared with the pass's average on arrival.
module frf_solver_intake
  import frf_pkg::*;
(
  input  logic               clk,
  input  logic               fill,
  input  logic [AVG_W-1:0]   average,
  input  logic [1:0]         rd_valid,
  input  logic [4:0]         rd_entry0,
  input  logic [4:0]         rd_entry1,
  input  logic [63:0]        rd_data0,
  input  logic [63:0]        rd_data1,
  output logic [23:0]        value [2][34],
  output logic [63:0]        cross0 [2],
  output logic [63:0]        power0 [2],
  output logic [1:0]         stale,
  output logic [8:0]         frames [2]
);

  logic [4:0]  entry [2];
  logic [63:0] data [2];
  logic [28:0] wide [2][2];
  logic [23:0] narrow [2][2];

  assign entry = '{rd_entry0, rd_entry1};
  assign data = '{rd_data0, rd_data1};

  // conversion, upper part first
  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar h = 0; h < 2; h++) begin : g_part
      frf_fp_from_int #(.WIDTH(32)) u_convert (
        .value(h == 0 ? data[p][63:32] : data[p][31:0]),
        .result(wide[p][h])
      );
      assign narrow[p][h] = {wide[p][h][28], wide[p][h][22:18], wide[p][h][17:0]};
    end
  end

  // buffer writes
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < TERMS - 1; t++) begin
        if (fill == 1'(b) && rd_valid[0] && entry[0] == term_entry(t)) begin
          value[b][2*t] <= narrow[0][0];
          value[b][2*t+1] <= narrow[0][1];
        end else if (fill == 1'(b) && rd_valid[1] && entry[1] == term_entry(t)) begin
          value[b][2*t] <= narrow[1][0];
          value[b][2*t+1] <= narrow[1][1];
        end
      end
    end
  end

  localparam logic [4:0] ENTRY_C0 = term_entry(0);
  localparam logic [4:0] ENTRY_P0 = term_entry(TERM_P0);
  localparam logic [4:0] ENTRY_TAG = term_entry(TERM_TAG);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        if (fill == 1'(b) && rd_valid[p] && entry[p] == ENTRY_C0) begin
          cross0[b] <= data[p];
        end
        if (fill == 1'(b) && rd_valid[p] && entry[p] == ENTRY_P0) begin
          power0[b] <= data[p];
        end
        if (fill == 1'(b) && rd_valid[p] && entry[p] == ENTRY_TAG) begin
          stale[b] <= !data[p][63] || data[p][23:0] != average;
          frames[b] <= data[p][32:24];
        end
      end
    end
  end

endmodule
