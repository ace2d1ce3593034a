// ERGENE-FRF top level
module frf
  import frf_pkg::*;
(
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic ahb_hresetn,

  input  logic bin_valid,
  output logic bin_ready,
  input  logic [255:0] bin_data,
  input  logic [8:0] bin_line,
  input  logic bin_sof,
  input  logic bin_eof,
  input  logic bin_ovl,

  output logic res_valid,
  input  logic res_ready,
  output logic [63:0] res_data,
  output logic res_last,

  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [2:0] ahb_burst,
  input  logic [3:0] ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic ahb_resp,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic core_rst_n;
  logic lanes_clk;
  logic banks_clk;
  logic solver_clk;

  // input and pass control
  logic cfg_load;
  logic cfg_run;
  logic cfg_one_ref;
  logic cfg_stop;
  logic [7:0] cfg_avg_m1;
  logic cfg_want;
  logic banks_ready;
  logic [PHASE_W-1:0] phase;
  logic in_load;
  logic vec_issue;
  logic [8:0] vec_line;
  logic vec_alt;
  logic vec_go;
  logic [63:0] tag_rdata;
  logic [63:0] tag_wdata;
  logic vec_replace;
  logic in_busy;
  logic pass_active;
  logic pass_one_ref;
  logic pass_alt;
  logic [AVG_W-1:0] pass_avg;
  logic [9:0] pass_ready_line;
  logic pass_done;
  logic [9:0] read_line;
  logic clear_counts;

  // products and solver reads
  logic [LANES*48-1:0] prod;
  logic bank_busy;
  logic rd_req;
  logic [8:0] rd_line;
  logic rd_alt;
  logic [1:0] rd_valid;
  logic [4:0] rd_entry0;
  logic [4:0] rd_entry1;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;
  logic rd_done;
  logic rd_done_next;
  logic sol_busy;

  // core status
  logic st_running;
  logic st_in_frame;
  logic [8:0] st_frames;
  logic [15:0] st_avg_done;
  logic [15:0] st_seq_errors;
  logic [15:0] st_singular;

  // register file and its copies
  logic reg_run;
  logic reg_one_ref;
  logic [7:0] reg_avg_m1;
  logic cfg_write;
  logic stop_write;
  logic cfg_busy;
  logic core_not_ready;
  logic copy_running;
  logic copy_in_frame;
  logic copy_solver_busy;
  logic [8:0] copy_frames;
  logic [15:0] copy_avg_done;
  logic [15:0] copy_seq_errors;
  logic [15:0] copy_singular;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // core reset
  frf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  // coarse clock gates
  frf_clock_gate u_lanes_gate (
    .clk(clk),
    .enable(bin_valid | in_busy),
    .test_enable(test_mode),
    .gated(lanes_clk)
  );

  frf_clock_gate u_banks_gate (
    .clk(clk),
    .enable(in_busy | bank_busy | rd_req),
    .test_enable(test_mode),
    .gated(banks_clk)
  );

  frf_clock_gate u_solver_gate (
    .clk(clk),
    .enable(pass_active | sol_busy | clear_counts),
    .test_enable(test_mode),
    .gated(solver_clk)
  );

  // core
  frf_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_line(bin_line),
    .bin_sof(bin_sof),
    .bin_eof(bin_eof),
    .cfg_load(cfg_load),
    .cfg_run(cfg_run),
    .cfg_one_ref(cfg_one_ref),
    .cfg_stop(cfg_stop),
    .cfg_avg_m1(cfg_avg_m1),
    .cfg_want(cfg_want),
    .banks_ready(banks_ready),
    .phase(phase),
    .in_load(in_load),
    .vec_issue(vec_issue),
    .vec_line(vec_line),
    .vec_alt(vec_alt),
    .vec_go(vec_go),
    .tag_rdata(tag_rdata),
    .tag_wdata(tag_wdata),
    .vec_replace(vec_replace),
    .in_busy(in_busy),
    .pass_active(pass_active),
    .pass_one_ref(pass_one_ref),
    .pass_alt(pass_alt),
    .pass_avg(pass_avg),
    .pass_ready_line(pass_ready_line),
    .pass_done(pass_done),
    .read_line(read_line),
    .st_running(st_running),
    .st_in_frame(st_in_frame),
    .st_frames(st_frames),
    .st_avg_done(st_avg_done),
    .st_seq_errors(st_seq_errors),
    .clear_counts(clear_counts)
  );

  frf_lanes u_lanes (
    .clk(lanes_clk),
    .in_load(in_load),
    .bin_data(bin_data),
    .phase(phase),
    .prod(prod)
  );

  frf_banks u_banks (
    .clk(banks_clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .prod(prod),
    .vec_issue(vec_issue),
    .vec_alt(vec_alt),
    .vec_go(vec_go),
    .vec_replace(vec_replace),
    .vec_line(vec_line),
    .tag_rdata(tag_rdata),
    .tag_wdata(tag_wdata),
    .banks_ready(banks_ready),
    .bank_busy(bank_busy),
    .rd_req(rd_req),
    .rd_line(rd_line),
    .rd_alt(rd_alt),
    .rd_valid(rd_valid),
    .rd_entry0(rd_entry0),
    .rd_entry1(rd_entry1),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .rd_done(rd_done),
    .rd_done_next(rd_done_next)
  );

  frf_solver u_solver (
    .clk(solver_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pass_active(pass_active),
    .pass_one_ref(pass_one_ref),
    .pass_alt(pass_alt),
    .pass_avg(pass_avg),
    .pass_ready_line(pass_ready_line),
    .pass_done(pass_done),
    .read_line(read_line),
    .rd_req(rd_req),
    .rd_line(rd_line),
    .rd_alt(rd_alt),
    .rd_valid(rd_valid),
    .rd_entry0(rd_entry0),
    .rd_entry1(rd_entry1),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .rd_done(rd_done),
    .rd_done_next(rd_done_next),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .clear_counts(clear_counts),
    .st_singular(st_singular),
    .sol_busy(sol_busy)
  );

  // host side
  frf_ahb u_ahb (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .run(reg_run),
    .one_ref(reg_one_ref),
    .avg_m1(reg_avg_m1),
    .cfg_write(cfg_write),
    .stop_write(stop_write),
    .cfg_busy(cfg_busy),
    .core_not_ready(core_not_ready),
    .st_running(copy_running),
    .st_in_frame(copy_in_frame),
    .st_solver_busy(copy_solver_busy),
    .st_frames(copy_frames),
    .st_avg_done(copy_avg_done),
    .st_seq_errors(copy_seq_errors),
    .st_singular(copy_singular)
  );

  // clock crossings
  frf_cfg_cdc u_cfg_cdc (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .run(reg_run),
    .one_ref(reg_one_ref),
    .avg_m1(reg_avg_m1),
    .cfg_write(cfg_write),
    .stop_write(stop_write),
    .cfg_busy(cfg_busy),
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_load(cfg_load),
    .cfg_run(cfg_run),
    .cfg_one_ref(cfg_one_ref),
    .cfg_avg_m1(cfg_avg_m1),
    .cfg_stop(cfg_stop),
    .cfg_want(cfg_want)
  );

  frf_status_cdc u_status_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .running(st_running),
    .in_frame(st_in_frame),
    .solver_busy(pass_active | sol_busy),
    .frames(st_frames),
    .avg_done(st_avg_done),
    .seq_errors(st_seq_errors),
    .singular(st_singular),
    .banks_ready(banks_ready),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .st_running(copy_running),
    .st_in_frame(copy_in_frame),
    .st_solver_busy(copy_solver_busy),
    .st_frames(copy_frames),
    .st_avg_done(copy_avg_done),
    .st_seq_errors(copy_seq_errors),
    .st_singular(copy_singular),
    .core_not_ready(core_not_ready)
  );

endmodule
