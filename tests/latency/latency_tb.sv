// Acceptance-to-last-write latency of one bin-vector, without solver traffic
`timescale 1ns/1ps
module latency_tb;

  localparam int BANKS = 9;
  localparam real CLK_HALF = 9.5367 / 2.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic bin_valid = 1'b0;
  logic bin_ready;
  logic [255:0] bin_data = '0;
  logic [8:0] bin_line = '0;
  logic bin_sof = 1'b0;
  logic bin_eof = 1'b0;
  logic res_valid;
  logic [63:0] res_data;
  logic res_last;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic [7:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #10 hclk = ~hclk;

  frf dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .ahb_hresetn(ahb_hresetn),
    .bin_valid(bin_valid), .bin_ready(bin_ready), .bin_data(bin_data), .bin_line(bin_line),
    .bin_sof(bin_sof), .bin_eof(bin_eof), .bin_ovl(1'b0),
    .res_valid(res_valid), .res_ready(1'b1), .res_data(res_data), .res_last(res_last),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write),
    .ahb_size(3'd2), .ahb_burst(3'd0), .ahb_prot(4'd0), .ahb_wdata(ahb_wdata), .ahb_ready(1'b1),
    .ahb_readyout(ahb_readyout), .ahb_rdata(ahb_rdata), .ahb_resp(ahb_resp),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // Cycle count and SRAM writes
  int cycle = 0;
  int accepted = -1;
  int last_write = -1;
  int writes = 0;
  logic [BANKS-1:0] write_now;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
    assign write_now[bank] = dut.u_banks.g_bank[bank].u_bank.u_sram.enable & dut.u_banks.g_bank[bank].u_bank.u_sram.write;
  end

  // Sampled mid-cycle: a strobe seen here acts at the next rising edge
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (bin_valid && bin_ready && accepted < 0) begin
      accepted <= cycle;
    end
    if (accepted >= 0 && |write_now) begin
      last_write <= cycle;
      writes <= writes + $countones(write_now);
    end
  end

  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    ahb_sel <= 1'b1;
    ahb_addr <= address;
    ahb_trans <= 2'b10;
    ahb_write <= 1'b1;
    @(posedge hclk);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_write <= 1'b0;
    ahb_wdata <= data;
    @(posedge hclk);
  endtask

  initial begin
    int phase_offset;
    if (!$value$plusargs("offset=%d", phase_offset)) phase_offset = 3;

    repeat (8) @(posedge hclk);
    ahb_hresetn <= 1'b1;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    // one reference pair, one average, run
    ahb_write_word(12'h004, 32'd0);
    ahb_write_word(12'h000, 32'd1);
    repeat (700) @(posedge clk);

    // one vector, raised part-way into the interval
    repeat (phase_offset) @(negedge clk);
    bin_data <= {8{16'sd1200, -16'sd3400}};
    bin_line <= 9'd0;
    bin_sof <= 1'b1;
    bin_eof <= 1'b1;
    bin_valid <= 1'b1;
    while (!bin_ready) @(negedge clk);
    @(negedge clk);
    bin_valid <= 1'b0;
    repeat (60) @(posedge clk);

    $display("ACCEPTED %0d READY %b RUNNING %b", accepted, dut.u_banks.banks_ready, dut.u_input.st_running);
    $display("INTERVAL %0d", frf_pkg::INTERVAL);
    $display("WRITES %0d", writes);
    $display("LATENCY %0d", last_write - accepted);
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY TIMEOUT");
    $finish;
  end

endmodule
