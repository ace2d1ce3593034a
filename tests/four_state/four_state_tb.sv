// Four-state check: no control output of frf is unknown once both resets have acted
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_HALF = 4.76835ns;
  localparam realtime HCLK_HALF = 10ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  logic bin_valid = 1'b0;
  logic bin_ready;
  logic [255:0] bin_data = '0;
  logic [8:0] bin_line = 9'd0;
  logic bin_sof = 1'b0;
  logic bin_eof = 1'b0;
  logic bin_ovl = 1'b0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic res_last;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = 12'd0;
  logic [1:0] ahb_trans = 2'd0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = 3'd0;
  logic [3:0] ahb_prot = 4'd0;
  logic [31:0] ahb_wdata = 32'd0;
  logic ahb_ready = 1'b1;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #3.1ns;
    forever #(HCLK_HALF) hclk = !hclk;
  end

  frf dut (.*);

  // both resets have acted once held for their minimum lengths
  bit checking = 1'b0;
  int unknowns = 0;
  int checks = 0;

  task automatic check_outputs(input string clock_name);
    if (checking) begin
      checks++;
      // a reduction, because Icarus misjudges $isunknown of a concatenation
      if ((^{bin_ready, res_valid, res_last, ahb_readyout, ahb_resp, scan_out}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("FOUR-STATE FAIL %0t at %s: bin_ready %b res_valid %b res_last %b ahb_readyout %b ahb_resp %b scan_out %b",
                   $realtime, clock_name, bin_ready, res_valid, res_last, ahb_readyout, ahb_resp, scan_out);
        end
      end
    end
  endtask

  int accepted = 0;
  int words = 0;

  always @(posedge clk) begin
    check_outputs("clk");
    if (bin_valid === 1'b1 && bin_ready === 1'b1) begin
      accepted++;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      words++;
    end
  end

  always @(posedge hclk) begin
    check_outputs("hclk");
  end

  task automatic ahb_write_word(input logic [11:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #1ns;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_addr = addr;
    @(posedge hclk);
    #1ns;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = data;
  endtask

  task automatic send_vector(input int line, input bit sof, input bit eof);
    @(posedge clk);
    #1ns;
    bin_valid = 1'b1;
    bin_line = 9'(line);
    bin_sof = sof;
    bin_eof = eof;
    for (int c = 0; c < 8; c++) begin
      bin_data[32*c +: 32] = {16'(1000 * (c + 1) + line), 16'(-500 * c + 3 * line)};
    end
    @(posedge clk);
    for (int wait_cycles = 0; bin_ready !== 1'b1 && wait_cycles < 2000; wait_cycles++) begin
      @(posedge clk);
    end
    #1ns;
    bin_valid = 1'b0;
  endtask

  initial begin
    // The resets are held beyond their minimum lengths (4 clk, 2 hclk) before the
    // check starts.
    #50ns;
    checking = 1'b1;
    #100ns;
    @(posedge hclk);
    #1ns;
    ahb_hresetn = 1'b1;
    #37ns;
    rst_n = 1'b1;

    // configuration and one average of one frame
    ahb_write_word(12'h004, 32'd0);
    ahb_write_word(12'h000, 32'd1);
    repeat (600) @(posedge clk);
    for (int line = 0; line < 400; line += 25) begin
      send_vector(line, line == 0, line == 375);
    end
    repeat (8000) @(posedge clk);

    if (unknowns == 0 && checks > 1000) begin
      $display("FOUR-STATE PASS %0d checks, %0d vectors taken, %0d result words", checks, accepted, words);
    end else begin
      $display("FOUR-STATE FAIL %0d unknown of %0d checks, %0d vectors taken, %0d result words", unknowns, checks, accepted, words);
    end
    $finish;
  end

endmodule
