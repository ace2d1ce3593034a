// Configuration transfer from the register file (hclk) to the core (clk).
// A four-phase request and acknowledge carries RUN, ONE_REF, N-1 and the stop flag in
// held registers that change only while the handshake is idle, so the core copies
// them whole. A write during a transfer leaves a pending flag that starts the next one,
// and the core's want flag (set by its reset) asks for a fresh copy the same way. The
// acknowledge is the second stage of the core's request synchronizer.
module frf_cfg_cdc (
  input  logic hclk,
  input  logic ahb_hresetn,
  input  logic run,
  input  logic one_ref,
  input  logic [7:0] avg_m1,
  input  logic cfg_write,
  input  logic stop_write,
  output logic cfg_busy,

  input  logic clk,
  input  logic rst_n,
  output logic cfg_load,
  output logic cfg_run,
  output logic cfg_one_ref,
  output logic [7:0] cfg_avg_m1,
  output logic cfg_stop,
  input  logic cfg_want
);

  // hclk side
  logic awake;
  logic pending;
  logic stop_flag;
  logic req;
  logic ack_sync;
  logic want_sync;
  logic launch;
  logic held_run;
  logic held_one_ref;
  logic [7:0] held_avg_m1;
  logic held_stop;

  // clk side
  logic req_sync;
  logic req_seen;
  logic load;

  frf_sync u_ack_sync (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .d(req_sync),
    .q(ack_sync)
  );

  frf_sync u_want_sync (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .d(cfg_want),
    .q(want_sync)
  );

  // request
  // Pending and stop come out of reset set, so the register file's reset values and
  // a stop reach the core even if the host writes in the first cycle after reset.
  // Awake holds the launch off while ahb_hresetn is low, since the held data have no
  // reset and would otherwise follow the register file. The core has taken or dropped
  // a copy sent before the reset within four clk cycles, which the two-cycle minimum
  // of ahb_hresetn covers.
  assign launch = awake & (pending | want_sync) & !req & !ack_sync;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      awake <= 1'b0;
      pending <= 1'b1;
      stop_flag <= 1'b1;
      req <= 1'b0;
    end else begin
      awake <= 1'b1;
      pending <= cfg_write | (pending & !launch);
      stop_flag <= stop_write | (stop_flag & !launch);
      if (launch) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // held data
  // No reset here: a reset of either side in mid-transfer must leave the copy that
  // the core may be sampling untouched.
  always_ff @(posedge hclk) begin
    if (launch) begin
      held_run <= run;
      held_one_ref <= one_ref;
      held_avg_m1 <= avg_m1;
      held_stop <= stop_flag;
    end
  end

  assign cfg_busy = pending | req;

  // core copy
  frf_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  assign load = req_sync & !req_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      cfg_load <= 1'b0;
      cfg_run <= 1'b0;
      cfg_one_ref <= 1'b0;
      cfg_avg_m1 <= 8'd0;
      cfg_stop <= 1'b0;
    end else begin
      req_seen <= req_sync;
      cfg_load <= load;
      if (load) begin
        cfg_run <= held_run;
        cfg_one_ref <= held_one_ref;
        cfg_avg_m1 <= held_avg_m1;
        cfg_stop <= held_stop;
      end
    end
  end

endmodule
