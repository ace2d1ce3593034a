// Clock gate, forced open by its test enable
module frf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated
);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE(test_enable),
    .CLK(clk),
    .GCLK(gated)
  );

endmodule
