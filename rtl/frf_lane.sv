// Product lane: conjugate multiply of two channels, cut to 24 bits
//
// Each slot of the interval picks two channels of the input data register by the
// phase (S1), forms the four 16 x 16 products (S2) and adds them to the exact real
// and imaginary sums, which are cut to bits 31..8 (S3). A power is conj(a) a, so
// its imaginary sum is zero and no separate datapath is needed.
module frf_lane
  import frf_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic [255:0]        data,
  input  logic [PHASE_W-1:0]  phase,
  output logic [47:0]         prod
);

  // S1 operand select
  logic [INTERVAL-1:0] slot_hit;
  logic [31:0] slot_a [INTERVAL];
  logic [31:0] slot_b [INTERVAL];

  for (genvar s = 0; s < INTERVAL; s++) begin : g_slot
    localparam int CHANNEL_A = slot_channel_a(s, LANE);
    localparam int CHANNEL_B = slot_channel_b(s, LANE);
    localparam int KIND = slot_kind(s, LANE);

    // An idle slot selects nothing, so the multipliers see zeros
    assign slot_hit[s] = KIND != KIND_IDLE && phase == PHASE_W'((s + 1) % INTERVAL);
    assign slot_a[s] = data[32*CHANNEL_A +: 32];
    assign slot_b[s] = data[32*CHANNEL_B +: 32];
  end

  logic [31:0] operand_a_next;
  logic [31:0] operand_b_next;

  always_comb begin
    operand_a_next = '0;
    operand_b_next = '0;
    for (int s = 0; s < INTERVAL; s++) begin
      operand_a_next = operand_a_next | ({32{slot_hit[s]}} & slot_a[s]);
      operand_b_next = operand_b_next | ({32{slot_hit[s]}} & slot_b[s]);
    end
  end

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  always_ff @(posedge clk) begin
    a_re <= operand_a_next[31:16];
    a_im <= operand_a_next[15:0];
    b_re <= operand_b_next[31:16];
    b_im <= operand_b_next[15:0];
  end

  // S2 products
  logic signed [31:0] prod_rr;
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_ri;
  logic signed [31:0] prod_ir;

  always_ff @(posedge clk) begin
    prod_rr <= a_re * b_re;
    prod_ii <= a_im * b_im;
    prod_ri <= a_re * b_im;
    prod_ir <= a_im * b_re;
  end

  // S3 sums and cut
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic [23:0] cut_re;
  logic [23:0] cut_im;

  assign sum_re = 33'(prod_rr) + 33'(prod_ii);
  assign sum_im = 33'(prod_ri) - 33'(prod_ir);

  // Only +2^31 overflows the cut (every operand half at -32768), and only in the real sum
  assign cut_re = sum_re[32:31] == 2'b01 ? 24'h7f_ffff : sum_re[31:8];
  assign cut_im = sum_im[31:8];

  always_ff @(posedge clk) begin
    prod <= {cut_re, cut_im};
  end

endmodule
