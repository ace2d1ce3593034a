// Input data register and product lanes
module frf_lanes
  import frf_pkg::*;
(
  input  logic                   clk,
  input  logic                   in_load,
  input  logic [255:0]           bin_data,
  input  logic [PHASE_W-1:0]     phase,
  output logic [LANES*48-1:0]    prod
);

  logic [255:0] data;

  always_ff @(posedge clk) begin
    if (in_load) begin
      data <= bin_data;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    frf_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .data(data),
      .phase(phase),
      .prod(prod[48*lane +: 48])
    );
  end

endmodule
