// AHB-Lite slave and register file of ERGENE-FRF.
// The slave never inserts wait states and always answers OKAY. The address phase is
// registered and a write takes effect at the end of its data phase, while a read is
// answered in its data phase from the registers as they stand then, so a read that
// follows a write to the same register returns the new value.
module frf_ahb
  import frf_pkg::*;
(
  input  logic hclk,
  input  logic ahb_hresetn,

  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic ahb_resp,

  output logic run,
  output logic one_ref,
  output logic [7:0] avg_m1,
  output logic cfg_write,
  output logic stop_write,
  input  logic cfg_busy,

  input  logic core_not_ready,
  input  logic st_running,
  input  logic st_in_frame,
  input  logic st_solver_busy,
  input  logic [8:0] st_frames,
  input  logic [15:0] st_avg_done,
  input  logic [15:0] st_seq_errors,
  input  logic [15:0] st_singular
);

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] AVERAGES = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] PROGRESS = 3'd3;
  localparam logic [2:0] SEQ_ERRORS = 3'd4;
  localparam logic [2:0] SINGULAR = 3'd5;
  localparam logic [2:0] REJECTED = 3'd6;
  localparam logic [2:0] ID = 3'd7;

  localparam logic [31:0] ID_VALUE = {24'h465246, 4'(LANES), 4'h0};

  logic access;
  logic in_window;
  logic word_write;
  logic write_ctrl;
  logic write_averages;
  logic read_active;
  logic [2:0] read_index;
  logic [31:0] read_value;

  assign ahb_readyout = 1'b1;
  assign ahb_resp = 1'b0;

  // address phase
  assign access = ahb_sel & ahb_ready & ahb_trans[1];
  assign in_window = ahb_addr[11:5] == 7'd0;
  assign word_write = access & ahb_write & (ahb_size == 3'd2) & in_window;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      write_ctrl <= 1'b0;
      write_averages <= 1'b0;
      read_active <= 1'b0;
      read_index <= 3'd0;
    end else begin
      write_ctrl <= word_write & (ahb_addr[4:2] == CTRL);
      write_averages <= word_write & (ahb_addr[4:2] == AVERAGES);
      read_active <= access & !ahb_write & in_window;
      if (access) begin
        read_index <= ahb_addr[4:2];
      end
    end
  end

  // data phase writes
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      run <= 1'b0;
      one_ref <= 1'b0;
      avg_m1 <= 8'd0;
    end else begin
      if (write_ctrl) begin
        run <= ahb_wdata[0];
        one_ref <= ahb_wdata[1];
      end
      if (write_averages) begin
        avg_m1 <= ahb_wdata[7:0];
      end
    end
  end

  assign cfg_write = write_ctrl | write_averages;
  assign stop_write = write_ctrl & run & !ahb_wdata[0];

  // data phase reads
  always_comb begin
    case (read_index)
      CTRL: read_value = {30'd0, one_ref, run};
      AVERAGES: read_value = {24'd0, avg_m1};
      STATUS: read_value = {27'd0, cfg_busy, core_not_ready, st_solver_busy, st_in_frame, st_running};
      PROGRESS: read_value = {st_avg_done, 7'd0, st_frames};
      SEQ_ERRORS: read_value = {16'd0, st_seq_errors};
      SINGULAR: read_value = {16'd0, st_singular};
      REJECTED: read_value = 32'd0;
      ID: read_value = ID_VALUE;
    endcase
  end

  assign ahb_rdata = read_active ? read_value : 32'd0;

endmodule
