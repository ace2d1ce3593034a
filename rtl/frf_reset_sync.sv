// Core reset: asynchronous assertion, release through two flops on clk
module frf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  frf_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // scan controls the core reset directly from the pin
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
