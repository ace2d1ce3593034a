// Status snapshot from the core (clk) to the register file (hclk).
// The core takes a snapshot of its status into held registers at least 16 clk cycles
// after the previous one, as soon as the four-phase handshake is idle, and the hclk
// side copies it while the request is high, its second synchronizer stage serving as
// the acknowledge. The hclk copy has no tie to the core reset, so it keeps the last
// snapshot while the core is in reset. The core-ready flag crosses on its own
// synchronizer, because snapshots stop during a core reset.
module frf_status_cdc (
  input  logic clk,
  input  logic rst_n,
  input  logic running,
  input  logic in_frame,
  input  logic solver_busy,
  input  logic [8:0] frames,
  input  logic [15:0] avg_done,
  input  logic [15:0] seq_errors,
  input  logic [15:0] singular,
  input  logic banks_ready,

  input  logic hclk,
  input  logic ahb_hresetn,
  output logic st_running,
  output logic st_in_frame,
  output logic st_solver_busy,
  output logic [8:0] st_frames,
  output logic [15:0] st_avg_done,
  output logic [15:0] st_seq_errors,
  output logic [15:0] st_singular,
  output logic core_not_ready
);

  // clk side
  logic [3:0] spacing;
  logic req;
  logic ack_sync;
  logic capture;
  logic core_ready;
  logic held_running;
  logic held_in_frame;
  logic held_solver_busy;
  logic [8:0] held_frames;
  logic [15:0] held_avg_done;
  logic [15:0] held_seq_errors;
  logic [15:0] held_singular;

  // hclk side
  logic req_sync;
  logic copy;
  logic copy_valid;
  logic ready_sync;

  frf_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_sync),
    .q(ack_sync)
  );

  // snapshot request
  assign capture = (spacing == 4'd15) & !req & !ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 4'd0;
      req <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (capture) begin
        spacing <= 4'd0;
      end else if (spacing != 4'd15) begin
        spacing <= spacing + 4'd1;
      end
      if (capture) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
      core_ready <= banks_ready;
    end
  end

  // held snapshot
  always_ff @(posedge clk) begin
    if (capture) begin
      held_running <= running;
      held_in_frame <= in_frame;
      held_solver_busy <= solver_busy;
      held_frames <= frames;
      held_avg_done <= avg_done;
      held_seq_errors <= seq_errors;
      held_singular <= singular;
    end
  end

  // hclk copy
  frf_sync u_req_sync (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .d(req),
    .q(req_sync)
  );

  frf_sync u_ready_sync (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .d(core_ready),
    .q(ready_sync)
  );

  // The snapshot stays put while the request is high, so copying on every cycle of
  // it is safe and needs no edge detector.
  assign copy = req_sync;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      copy_valid <= 1'b0;
      st_running <= 1'b0;
      st_in_frame <= 1'b0;
      st_solver_busy <= 1'b0;
      st_frames <= 9'd0;
      st_avg_done <= 16'd0;
      st_seq_errors <= 16'd0;
      st_singular <= 16'd0;
    end else begin
      if (copy) begin
        copy_valid <= 1'b1;
        st_running <= held_running;
        st_in_frame <= held_in_frame;
        st_solver_busy <= held_solver_busy;
        st_frames <= held_frames;
        st_avg_done <= held_avg_done;
        st_seq_errors <= held_seq_errors;
        st_singular <= held_singular;
      end
    end
  end

  // The copy is zero after an hclk reset until the next snapshot arrives, so the core
  // is reported not ready until then.
  assign core_not_ready = !ready_sync | !copy_valid;

endmodule
