// Shifts a pattern through every scan chain of the frf netlist and compares what comes out
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Chains = 8;
  localparam int MaxLength = 8192;
  localparam real ShiftPeriod = 40.0;
  // Bits between the zero fill and the pseudo-random part of every chain's pattern
  localparam logic [15:0] Marker = 16'b1111_0000_1100_1010;

  logic clk;
  logic hclk;
  logic rst_n;
  logic ahb_hresetn;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic bin_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_last;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  frf dut (
    .clk,
    .rst_n,
    .bin_valid(1'b0),
    .bin_ready,
    .bin_data(256'd0),
    .bin_line(9'd0),
    .bin_sof(1'b0),
    .bin_eof(1'b0),
    .bin_ovl(1'b0),
    .res_valid,
    .res_ready(1'b0),
    .res_data,
    .res_last,
    .hclk,
    .ahb_hresetn,
    .ahb_sel(1'b0),
    .ahb_addr(12'd0),
    .ahb_trans(2'b00),
    .ahb_write(1'b0),
    .ahb_size(3'd2),
    .ahb_burst(3'd0),
    .ahb_prot(4'b0011),
    .ahb_wdata(32'd0),
    .ahb_ready(1'b1),
    .ahb_readyout,
    .ahb_rdata,
    .ahb_resp,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // Both clocks run at the shift period, in phase
  initial begin
    clk = 1'b0;
    forever begin
      #(ShiftPeriod / 2.0);
      clk = ~clk;
    end
  end
  assign hclk = clk;

  int length [Chains];
  logic inverted [Chains];
  logic shifted_in [Chains][MaxLength * 3 + 32];
  logic shifted_out [Chains][MaxLength * 3 + 32];
  int shifts;
  int failures;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Mismatches when the bits from the given input step on arrive after delay shifts
  function automatic int mismatches(input int chain, input int delay, input int first);
    int count;
    count = 0;
    for (int step = delay + first; step < shifts; step++) begin
      if (shifted_out[chain][step] !== (shifted_in[chain][step - delay] ^ inverted[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    logic [31:0] random [Chains];
    int longest;
    int wrong;
    int first_wrong;
    int arrival;

    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MaxLength) begin
        $display("SCAN FAIL chain %0d: no usable +length%0d", chain, chain);
        $finish;
      end
      name = $sformatf("inverted%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      inverted[chain] = value != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      random[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
    end
    // The pattern first fills every chain with zeros, which turns the functional clock
    // enables off, so a clock gate that test_mode does not open stops the shift. Then
    // every flop must carry compared bits, so the chains are filled twice more.
    shifts = 3 * longest + 32;

    // Shift mode with both resets inactive
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    scan_in = 8'd0;

    // Inputs change and outputs are read at the falling edge, half a period from either rising edge
    for (int step = 0; step < shifts; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        shifted_out[chain][step] = scan_out[chain];
        if (step < longest) begin
          shifted_in[chain][step] = 1'b0;
        end else if (step < longest + $bits(Marker)) begin
          shifted_in[chain][step] = Marker[$bits(Marker) - 1 - (step - longest)];
        end else begin
          random[chain] = next_random(random[chain]);
          shifted_in[chain][step] = random[chain][31];
        end
        scan_in[chain] = shifted_in[chain][step];
      end
    end

    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      wrong = mismatches(chain, length[chain], 0);
      if (wrong == 0) begin
        $display("SCAN PASS chain %0d: %0d flops, %0d bits out after exactly %0d shifts", chain, length[chain],
                 shifts - length[chain], length[chain]);
        continue;
      end
      failures++;
      first_wrong = -1;
      for (int step = length[chain]; step < shifts && first_wrong < 0; step++) begin
        if (shifted_out[chain][step] !== (shifted_in[chain][step - length[chain]] ^ inverted[chain])) begin
          first_wrong = step;
        end
      end
      arrival = -1;
      for (int delay = 1; delay < shifts - longest - 32 && arrival < 0; delay++) begin
        if (mismatches(chain, delay, longest) == 0) begin
          arrival = delay;
        end
      end
      $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d; %s", chain,
               length[chain], wrong, shifts - length[chain], first_wrong,
               arrival < 0 ? "no delay matches the pattern" :
                             $sformatf("the pattern arrives after %0d shifts", arrival));
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, Chains);
    end
    $finish;
  end

endmodule
