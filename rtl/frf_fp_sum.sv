// Floating-point sum of N terms in three stages: align, add, normalize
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
  logic [9:0]  distance [N];
  logic signed [SUM_W-1:0] total;
  logic [9:0]  total_max;

  // largest exponent of the nonzero terms
  always_comb begin
    logic seen;
    seen = 1'b0;
    maximum = '0;
    for (int i = 0; i < N; i++) begin
      if (term[i][17] && (!seen || $signed(term[i][27:18]) > $signed(maximum))) begin
        maximum = term[i][27:18];
        seen = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    held <= term;
    held_max <= maximum;
    for (int i = 0; i < N; i++) begin
      distance[i] <= maximum - term[i][27:18];
    end
  end

  // align and add
  always_ff @(posedge clk) begin
    logic signed [SUM_W-1:0] accumulate;
    logic [ALIGN_W-1:0] aligned;
    accumulate = '0;
    for (int i = 0; i < N; i++) begin
      aligned = {held[i][17:0], {GUARD{1'b0}}} >> distance[i];
      if (distance[i] >= 10'(ALIGN_W)) begin
        aligned = '0;
      end
      if (held[i][28]) begin
        accumulate = accumulate - $signed({3'b000, aligned});
      end else begin
        accumulate = accumulate + $signed({3'b000, aligned});
      end
    end
    total <= accumulate;
    total_max <= held_max;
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
