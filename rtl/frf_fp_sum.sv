// Floating-point sum of N terms in four stages: largest exponent, align, add, normalize
module frf_fp_sum #(
  parameter int N = 3
) (
  input  logic          clk,
  input  logic [28:0]   term [N],
  output logic [28:0]   sum
);

  // four guard bits below the mantissa, growth bits above
  localparam int GUARD = 4;
  localparam int ALIGN_W = 18 + GUARD;
  localparam int SUM_W = ALIGN_W + 3;

  logic [9:0]  maximum;
  logic [28:0] held [N];
  logic [9:0]  held_max;
  logic [ALIGN_W-1:0] aligned [N];
  logic [N-1:0] negative;
  logic [9:0]  aligned_max;
  logic signed [SUM_W-1:0] total;
  logic [9:0]  total_max;

  // largest exponent of the nonzero terms, as a tree
  function automatic logic [10:0] larger(input logic [10:0] a, input logic [10:0] b);
    if (!a[10] || (b[10] && $signed(b[9:0]) > $signed(a[9:0]))) begin
      return b;
    end
    return a;
  endfunction

  always_comb begin
    logic [10:0] pair [(N + 1) / 2];
    logic [10:0] top;
    for (int i = 0; i < N; i += 2) begin
      if (i + 1 < N) begin
        pair[i / 2] = larger({term[i][17], term[i][27:18]}, {term[i + 1][17], term[i + 1][27:18]});
      end else begin
        pair[i / 2] = {term[i][17], term[i][27:18]};
      end
    end
    top = pair[0];
    for (int i = 1; i < (N + 1) / 2; i++) begin
      top = larger(top, pair[i]);
    end
    maximum = top[10] ? top[9:0] : 10'd0;
  end

  // terms wait a cycle with their largest exponent
  always_ff @(posedge clk) begin
    held <= term;
    held_max <= maximum;
  end

  // align to the largest exponent
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      logic [9:0] distance;
      distance = held_max - held[i][27:18];
      if (distance >= 10'(ALIGN_W)) begin
        aligned[i] <= '0;
      end else begin
        aligned[i] <= {held[i][17:0], {GUARD{1'b0}}} >> distance;
      end
      negative[i] <= held[i][28];
    end
    aligned_max <= held_max;
  end

  // add, as a tree of signed terms
  always_ff @(posedge clk) begin
    logic signed [SUM_W-1:0] signed_term [N];
    logic signed [SUM_W-1:0] pair [(N + 1) / 2];
    logic signed [SUM_W-1:0] accumulate;
    for (int i = 0; i < N; i++) begin
      signed_term[i] = negative[i] ? -$signed({3'b000, aligned[i]}) : $signed({3'b000, aligned[i]});
    end
    for (int i = 0; i < (N + 1) / 2; i++) begin
      pair[i] = 2 * i + 1 < N ? signed_term[2 * i] + signed_term[2 * i + 1] : signed_term[2 * i];
    end
    accumulate = '0;
    for (int i = 0; i < (N + 1) / 2; i++) begin
      accumulate = accumulate + pair[i];
    end
    total <= accumulate;
    total_max <= aligned_max;
  end

  // normalize
  always_ff @(posedge clk) begin
    logic [SUM_W-1:0] magnitude;
    logic [4:0] lead;
    logic found;
    logic [SUM_W+16:0] shifted;
    magnitude = total[SUM_W-1] ? SUM_W'(-total) : SUM_W'(total);
    lead = '0;
    found = 1'b0;
    for (int i = 0; i < SUM_W; i++) begin
      if (magnitude[i]) begin
        lead = 5'(i);
        found = 1'b1;
      end
    end
    shifted = {magnitude, 17'd0} >> lead;
    if (found) begin
      sum <= {total[SUM_W-1], total_max + 10'(lead) - 10'(17 + GUARD), shifted[17:0]};
    end else begin
      sum <= '0;
    end
  end

endmodule
