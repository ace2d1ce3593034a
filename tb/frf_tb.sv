// Self-checking top-level testbench of frf, driven by the generated cases in tests/cases
module frf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LongestInterval = 11;
  localparam int CommandDepth = 1 << 16;
  localparam int ExpectDepth = 1 << 19;
  localparam int RecordWords = 52;
  localparam int WordsPerLine = 16;
  localparam int Lines = 400;
  localparam int LineCycles = 16;
  localparam int CoreResetMinimum = 4;
  localparam int AhbResetMinimum = 2;
  localparam int SweepCycles = 512;
  localparam int SweepSlack = 32 + LongestInterval;
  // A status snapshot every 16 cycles and one handshake each way land within 40 cycles
  localparam int SnapshotSettle = 40;
  localparam int DrainTail = 64;
  localparam int VectorTimeout = 200000;
  localparam int SteadySkip = 16;
  localparam int MaxErrors = 5;
  localparam real HclkPeriod = 20.0;
  localparam real HclkStart = 3.217;
  localparam real AhbDrive = 4.0;

  // Case file opcodes
  localparam logic [7:0] OpEnd = 8'h00;
  localparam logic [7:0] OpVector = 8'h01;
  localparam logic [7:0] OpAhbWrite = 8'h02;
  localparam logic [7:0] OpAhbRead = 8'h03;
  localparam logic [7:0] OpIdle = 8'h04;
  localparam logic [7:0] OpDrain = 8'h05;
  localparam logic [7:0] OpCoreReset = 8'h06;
  localparam logic [7:0] OpAhbReset = 8'h07;
  localparam logic [7:0] OpWaitReady = 8'h08;
  localparam logic [7:0] OpResReady = 8'h09;
  localparam logic [7:0] OpWaitLine = 8'h0a;
  localparam logic [7:0] OpLineRate = 8'h0b;
  localparam logic [7:0] OpHoldCheck = 8'h0c;
  localparam logic [7:0] OpResStall = 8'h0d;

  localparam logic [7:0] RecordEnd = 8'h00;
  localparam logic [7:0] RecordLine = 8'h01;
  localparam logic [7:0] RecordSync = 8'h02;
  localparam logic [7:0] RecordDrain = 8'h03;
  localparam logic [7:0] Sentinel = 8'hff;

  // Register offsets
  localparam logic [11:0] AddressControl = 12'h000;
  localparam logic [11:0] AddressAverages = 12'h004;
  localparam logic [11:0] AddressStatus = 12'h008;
  localparam logic [11:0] AddressRejected = 12'h018;
  localparam logic [11:0] AddressIdentity = 12'h01c;
  localparam logic [11:0] AddressUnused = 12'h020;

  // Ports of the design
  logic clk;
  logic rst_n;
  logic bin_valid;
  logic bin_ready;
  logic [255:0] bin_data;
  logic [8:0] bin_line;
  logic bin_sof;
  logic bin_eof;
  logic bin_ovl;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic res_last;
  logic hclk;
  logic ahb_hresetn;
  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [2:0] ahb_burst;
  logic [3:0] ahb_prot;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  frf dut (
    .clk,
    .rst_n,
    .bin_valid,
    .bin_ready,
    .bin_data,
    .bin_line,
    .bin_sof,
    .bin_eof,
    .bin_ovl,
    .res_valid,
    .res_ready,
    .res_data,
    .res_last,
    .hclk,
    .ahb_hresetn,
    .ahb_sel,
    .ahb_addr,
    .ahb_trans,
    .ahb_write,
    .ahb_size,
    .ahb_burst,
    .ahb_prot,
    .ahb_wdata,
    .ahb_ready,
    .ahb_readyout,
    .ahb_rdata,
    .ahb_resp,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // The block is the only slave on its bus
  assign ahb_ready = ahb_readyout;

  // Run state
  string case_name;
  string case_folder;
  string revision;
  int interval;
  real period_ns;
  real clk_drive;
  longint clk_cycle;
  longint max_cycles;
  int errors;
  logic finished;

  logic [319:0] commands [0:CommandDepth-1];
  logic [63:0] expected [0:ExpectDepth-1];

  // Result checker state
  int expect_index;
  int word_count;
  logic [63:0] line_words [0:WordsPerLine-1];
  int lines_checked;
  logic skip_to_last;
  int skip_count;

  // Domain state
  logic core_checks_on;
  logic ahb_checks_on;
  int sweep_guard;
  int since_release;
  int quiet_cycles;
  logic seen_ready;
  longint last_ready_cycle;
  logic held_valid;
  logic [63:0] held_data;
  logic held_last;
  logic clk_aligned;
  logic ahb_aligned;
  longint release_cycle;

  // Receiver pattern
  logic [1:0] ready_mode;
  logic [31:0] ready_random;
  logic [31:0] junk_random;
  logic stalling;
  int stall_cycles;
  int stall_phase;

  // Throughput measurement
  int stretch_vectors;
  longint stretch_mark_cycle;
  longint stretch_last_cycle;
  logic stretch_backpressure;
  real stretch_start_ns;
  real stretch_last_ns;
  int best_vectors;
  real best_interval;
  logic best_backpressure;
  int averages_written;
  int smallest_average;
  real idle_start_ns;
  real idle_end_ns;
  real replay_start_ns;
  real replay_end_ns;
  int vectors_taken;

  // Line rate and hold checks
  longint header_cycle [0:Lines-1];
  int header_average [0:Lines-1];
  logic rate_armed;
  int rate_average;
  int rate_next_line;
  longint rate_first_cycle;
  longint rate_last_cycle;
  int rate_misses;
  string rate_first_miss;
  logic hold_armed;
  int hold_average;
  int vector_line;
  longint vector_cycle;
  logic vector_reported;

  // Failure report
  function automatic void fail(input string message);
    errors++;
    if (errors > MaxErrors) begin
      return;
    end
    $display("BENCH FAIL case=%s t=%0.3f ns: %s", case_name, $realtime, message);
    if (errors == MaxErrors) begin
      $display("BENCH FAIL case=%s: stopped after %0d errors", case_name, errors);
      finished = 1'b1;
      $finish;
    end
  endfunction

  // Stop at once, since nothing after this point can be judged
  task automatic abort(input string message);
    fail(message);
    finished = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic longint magnitude(input logic [31:0] mantissa);
    longint value;
    value = longint'($signed(mantissa));
    return value < 0 ? -value : value;
  endfunction

  function automatic real scaled(input logic [31:0] mantissa, input int exponent);
    return real'($signed(mantissa)) * (2.0 ** real'(exponent));
  endfunction

  function automatic real limit_one(input real value);
    return value > 1.0 ? 1.0 : value;
  endfunction

  function automatic real absolute(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Clocks
  initial begin
    period_ns = 9.5367;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.4f ns", period_ns);
    end
    clk_drive = period_ns / 4.0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts at an odd offset so that its edges sweep across the clk phase
  initial begin
    hclk = 1'b0;
    #(HclkStart);
    forever begin
      hclk = ~hclk;
      #(HclkPeriod / 2.0);
    end
  end

  // Cycle count and watchdog
  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    if (clk_cycle > max_cycles && !finished) begin
      $display("BENCH FAIL case=%s: watchdog, no end after %0d clk cycles", case_name, max_cycles);
      $finish;
    end
  end

  // Power-on reset: both asserted from the start, released after their minimum
  // lengths. It has an initial block of its own, because Verilator's function
  // splitting for coverage builds cut the main block inside this fork
  // (undeclared __Vfork_1__sync in the generated C++).
  logic power_on_done = 1'b0;

  initial begin
    #1.0;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    fork
      begin
        repeat (CoreResetMinimum) @(posedge clk);
        #(clk_drive);
        rst_n = 1'b1;
        release_cycle = clk_cycle;
      end
      begin
        repeat (AhbResetMinimum) @(posedge hclk);
        #(AhbDrive);
        ahb_hresetn = 1'b1;
      end
    join
    power_on_done = 1'b1;
  end

  // Receiver
  initial begin
    forever begin
      @(posedge clk);
      #(clk_drive);
      ready_random = next_random(ready_random);

      // A stall ends in the cycle of the given phase of the interval counter
      if (stalling) begin
        if (stall_cycles > 0) begin
          stall_cycles--;
        end else if ((clk_cycle - last_ready_cycle) % longint'(interval) == longint'(stall_phase)) begin
          stalling = 1'b0;
        end
      end
      if (stalling) begin
        res_ready = 1'b0;
        continue;
      end
      case (ready_mode)
        2'd0: res_ready = 1'b1;
        2'd1: res_ready = ready_random[15];
        2'd2: res_ready = ready_random[15:0] < 16'd6554;
        default: res_ready = 1'b1;
      endcase
    end
  end

  // Core-side monitor, sampling in the middle of each clk cycle for the next edge
  always @(negedge clk) begin
    if (!core_checks_on && !rst_n && $realtime > 0.0) begin
      core_checks_on = 1'b1;
    end
    if (core_checks_on && !finished) begin
      monitor_core();
    end
  end

  task automatic monitor_core();
    if (!rst_n) begin
      if (bin_ready) begin
        fail("bin_ready high while rst_n is asserted");
      end
      if (res_valid) begin
        fail("res_valid high while rst_n is asserted");
      end
      held_valid = 1'b0;
      last_ready_cycle = -1;
      sweep_guard = SweepCycles;
      since_release = 0;
      quiet_cycles = 0;
      seen_ready = 1'b0;
      rate_armed = 1'b0;
      hold_armed = 1'b0;
      vector_cycle = -1;
      return;
    end

    // Ready only in phase 0, and not during the tag sweep
    if (sweep_guard > 0) begin
      if (bin_ready) begin
        fail($sformatf("bin_ready high %0d cycles after rst_n release, inside the %0d-cycle tag sweep",
                       SweepCycles - sweep_guard, SweepCycles));
      end
      sweep_guard--;
    end
    if (bin_ready) begin
      if (last_ready_cycle >= 0 && ((clk_cycle - last_ready_cycle) % longint'(interval)) != 0) begin
        fail($sformatf("bin_ready high %0d cycles after its previous high, not a multiple of the interval %0d",
                       clk_cycle - last_ready_cycle, interval));
      end
      last_ready_cycle = clk_cycle;
      seen_ready = 1'b1;
      quiet_cycles = 0;
    end else if (!seen_ready) begin
      since_release++;
      if (since_release == SweepCycles + SweepSlack) begin
        fail($sformatf("bin_ready still low %0d cycles after rst_n release", since_release));
      end
    end else if (results_complete()) begin
      // With no result outstanding no pass is open, so no vector can be held
      quiet_cycles++;
      if (quiet_cycles == 2 * interval + 1) begin
        fail($sformatf("bin_ready low for %0d cycles with no result outstanding", quiet_cycles));
      end
    end else begin
      quiet_cycles = 0;
    end
    check_hold();

    // Result hold under backpressure
    if (held_valid) begin
      if (!res_valid) begin
        fail("res_valid withdrawn while res_ready was low");
      end else if (res_data !== held_data || res_last !== held_last) begin
        fail($sformatf("result word changed while res_ready was low: %016h last %0b became %016h last %0b",
                       held_data, held_last, res_data, res_last));
      end
    end
    held_valid = res_valid && !res_ready;
    held_data = res_data;
    held_last = res_last;

    if (rate_armed && rate_next_line > 0 && !res_ready) begin
      fail($sformatf("line rate of average %0d: res_ready low after line %0d", rate_average, rate_next_line - 1));
      rate_armed = 1'b0;
    end
    if (res_valid && res_ready) begin
      take_word(res_data, res_last);
    end
  endtask

  // A vector may be held only while the older pass has not read its line, and that read
  // is long done once the line's header has been taken. bin_ready low at a phase 0 shows
  // a hold decided interval - 1 cycles before, in the cycle after the vector came in.
  task automatic check_hold();
    if (bin_valid && bin_ready) begin
      vector_line = int'(bin_line);
      vector_cycle = clk_cycle;
      vector_reported = 1'b0;
      return;
    end
    if (!hold_armed || vector_cycle < 0 || vector_reported || bin_ready) begin
      return;
    end
    if ((clk_cycle - vector_cycle) % longint'(interval) != 0 || vector_line >= Lines) begin
      return;
    end
    if (header_average[vector_line] == hold_average && header_cycle[vector_line] <= clk_cycle - interval) begin
      fail($sformatf("vector of line %0d held at a phase 0, %0d cycles after the header of line %0d of average %0d",
                     vector_line, clk_cycle - header_cycle[vector_line], vector_line, hold_average));
      vector_reported = 1'b1;
    end
  endtask

  // Headers of the armed average, lines 0 to 399 in order and LineCycles apart
  task automatic note_header(input int line, input int average);
    header_cycle[line] = clk_cycle;
    header_average[line] = average;
    if (!rate_armed || average != rate_average) begin
      return;
    end
    if (line != rate_next_line) begin
      fail($sformatf("line rate of average %0d: header of line %0d where line %0d was due", average, line,
                     rate_next_line));
      rate_armed = 1'b0;
      return;
    end
    if (line == 0) begin
      rate_first_cycle = clk_cycle;
    end else if (clk_cycle - rate_last_cycle != longint'(LineCycles)) begin
      rate_misses++;
      if (rate_misses == 1) begin
        rate_first_miss = $sformatf("line %0d %0d cycles after line %0d", line, clk_cycle - rate_last_cycle,
                                    line - 1);
      end
    end
    rate_last_cycle = clk_cycle;
    rate_next_line++;
    if (rate_next_line < Lines) begin
      return;
    end

    rate_armed = 1'b0;
    $display("line rate of average %0d: headers of lines 0 to %0d in %0d cycles (%0d at %0d a line)", average,
             Lines - 1, clk_cycle - rate_first_cycle, (Lines - 1) * LineCycles, LineCycles);
    if (rate_misses != 0) begin
      fail($sformatf("line rate of average %0d: %0d of %0d header gaps are not %0d cycles, the first is %s",
                     average, rate_misses, Lines - 1, LineCycles, rate_first_miss));
    end
  endtask

  // AHB monitor
  always @(negedge hclk) begin
    if (!ahb_checks_on && !ahb_hresetn && $realtime > 0.0) begin
      ahb_checks_on = 1'b1;
    end
    if (ahb_checks_on && !finished) begin
      if (ahb_readyout !== 1'b1) begin
        fail("ahb_readyout low, the slave has no wait states");
      end
      if (ahb_resp !== 1'b0) begin
        fail("ahb_resp is not OKAY");
      end
    end
  end

  // Result stream against expect.hex
  task automatic take_word(input logic [63:0] data, input logic last);
    if (skip_to_last) begin
      skip_count++;
      if (last || skip_count >= WordsPerLine) begin
        skip_to_last = 1'b0;
      end
      return;
    end

    if (word_count == 0) begin
      if (expected[expect_index][63:56] != RecordLine) begin
        fail($sformatf("unexpected result word %016h: %s", data, next_record_text()));
        return;
      end
      check_header(data);
      note_header(int'(expected[expect_index][8:0]), int'(expected[expect_index][47:24]));
    end

    line_words[word_count] = data;
    if (last !== (word_count == WordsPerLine - 1)) begin
      fail($sformatf("%s word %0d: res_last is %0b", line_text(), word_count, last));
    end

    if (word_count == WordsPerLine - 1) begin
      check_line();
      expect_index = expect_index + RecordWords;
      lines_checked++;
      word_count = 0;
    end else begin
      word_count++;
    end
  endtask

  function automatic string next_record_text();
    case (expected[expect_index][63:56])
      RecordEnd: return "every expected line has arrived";
      RecordSync: return $sformatf("the next expected record is the marker of reset %0d, which has not been applied",
                                   expected[expect_index][15:0]);
      RecordDrain: return "every line expected before the next DRAIN has arrived";
      default: return $sformatf("expect.hex record type %02h at word %0d", expected[expect_index][63:56], expect_index);
    endcase
  endfunction

  function automatic string line_text();
    return $sformatf("line %0d average %0d", expected[expect_index][8:0], expected[expect_index][47:24]);
  endfunction

  task automatic check_header(input logic [63:0] header);
    logic [63:0] want;
    logic [63:0] mask;
    want = expected[expect_index + 1];
    mask = expected[expect_index + 2];
    if (((header ^ want) & mask) != 64'd0) begin
      fail($sformatf("%s header: expected %016h under mask %016h, got %016h (differing bits %016h)",
                     line_text(), want, mask, header, (header ^ want) & mask));
    end
    if (header[63]) begin
      fail($sformatf("%s header: bit 63 set", line_text()));
    end
  endtask

  task automatic check_line();
    logic [63:0] header;
    logic one_ref;
    int exponent1;
    int exponent2;
    logic [5:0] must_set;
    logic [5:0] must_clear;
    logic [5:0] saturated;
    string problem;

    header = line_words[0];
    one_ref = header[34];
    exponent1 = int'($signed(header[25:18]));
    exponent2 = int'($signed(header[33:26]));
    must_set = expected[expect_index + 3][5:0];
    must_clear = expected[expect_index + 3][13:8];
    saturated = header[54:49];

    // Exponents from the groups
    if (one_ref) begin
      problem = group_problem(1, 6, exponent1);
      if (problem != "") begin
        fail($sformatf("%s EXP1 %0d, words 1-6: %s", line_text(), exponent1, problem));
      end
      problem = group_problem(7, 12, exponent2);
      if (problem != "") begin
        fail($sformatf("%s EXP2 %0d, words 7-12: %s", line_text(), exponent2, problem));
      end
    end else begin
      problem = group_problem(1, 12, exponent1);
      if (problem != "") begin
        fail($sformatf("%s EXP1 %0d, words 1-12: %s", line_text(), exponent1, problem));
      end
      if (exponent2 != 0) begin
        fail($sformatf("%s EXP2 is %0d with two references", line_text(), exponent2));
      end
    end

    // Coefficients
    for (int k = 1; k <= 12; k++) begin
      int exponent;
      int base;
      exponent = (one_ref && k >= 7) ? exponent2 : exponent1;
      base = expect_index + 4 + 3 * (k - 1);
      check_value($sformatf("word %0d real", k), scaled(line_words[k][63:32], exponent),
                  $bitstoreal(expected[base]), $bitstoreal(expected[base + 2]), line_words[k][63:32], exponent);
      check_value($sformatf("word %0d imaginary", k), scaled(line_words[k][31:0], exponent),
                  $bitstoreal(expected[base + 1]), $bitstoreal(expected[base + 2]), line_words[k][31:0], exponent);
    end

    // Coherence and its saturation flags
    for (int j = 0; j < 6; j++) begin
      logic [31:0] fraction;
      real want;
      real bound;
      real got;
      fraction = j[0] ? line_words[13 + j / 2][31:0] : line_words[13 + j / 2][63:32];
      want = $bitstoreal(expected[expect_index + 40 + 2 * j]);
      bound = $bitstoreal(expected[expect_index + 41 + 2 * j]);
      got = real'(fraction) / 2147483648.0;
      if (fraction > 32'h8000_0000) begin
        fail($sformatf("%s coherence %0d: %08h is above 1.0", line_text(), j, fraction));
      end
      if (saturated[j] != (fraction == 32'h8000_0000)) begin
        fail($sformatf("%s coherence %0d: %08h with COH_SAT %0b", line_text(), j, fraction, saturated[j]));
      end
      if (must_set[j] && !saturated[j]) begin
        fail($sformatf("%s coherence %0d: COH_SAT clear, exact value %0.9g", line_text(), j, want));
      end
      if (must_clear[j] && saturated[j]) begin
        fail($sformatf("%s coherence %0d: COH_SAT set, exact value %0.9g", line_text(), j, want));
      end
      if (bound == 0.0) begin
        if (got != want) begin
          fail($sformatf("%s coherence %0d: expected exactly %0.9g, got %08h", line_text(), j, want, fraction));
        end
      end else if (absolute(limit_one(got) - limit_one(want)) > bound) begin
        fail($sformatf("%s coherence %0d: expected %0.12g within %0.3g, got %08h = %0.12g (error %0.3g)",
                       line_text(), j, want, bound, fraction, got, absolute(limit_one(got) - limit_one(want))));
      end
    end
  endtask

  // Largest mantissa magnitude in [2^29, 2^31-1], or all zero with exponent zero
  function automatic string group_problem(input int first, input int last, input int exponent);
    longint largest;
    largest = 0;
    for (int k = first; k <= last; k++) begin
      if (magnitude(line_words[k][63:32]) > largest) begin
        largest = magnitude(line_words[k][63:32]);
      end
      if (magnitude(line_words[k][31:0]) > largest) begin
        largest = magnitude(line_words[k][31:0]);
      end
    end
    if (largest == 0) begin
      return exponent == 0 ? "" : "every mantissa is zero but the exponent is not";
    end
    if (largest < (64'd1 << 29) || largest > (64'd1 << 31) - 1) begin
      return $sformatf("largest mantissa magnitude %0d is outside [2^29, 2^31-1]", largest);
    end
    return "";
  endfunction

  task automatic check_value(input string what, input real got, input real want, input real bound,
                             input logic [31:0] mantissa, input int exponent);
    if (bound == 0.0) begin
      if (got != want) begin
        fail($sformatf("%s %s: expected exactly %0.17g, got %08h * 2^%0d = %0.17g",
                       line_text(), what, want, mantissa, exponent, got));
      end
    end else if (absolute(got - want) > bound) begin
      fail($sformatf("%s %s: expected %0.17g within %0.3g, got %08h * 2^%0d = %0.17g (error %0.3g)",
                     line_text(), what, want, bound, mantissa, exponent, got, absolute(got - want)));
    end
  endtask

  // Drop what a reset made unpredictable, up to the matching marker
  task automatic resynchronize(input int sync_id, input logic line_continues);
    int index;
    int dropped;
    index = expect_index;
    dropped = 0;
    while (!(expected[index][63:56] == RecordSync && expected[index][15:0] == 16'(sync_id))) begin
      if (expected[index][63:56] == RecordLine) begin
        index = index + RecordWords;
        dropped++;
      end else if (expected[index][63:56] == RecordDrain) begin
        index = index + 1;
      end else if (expected[index][63:56] == RecordSync) begin
        fail($sformatf("reset %0d reaches the marker of reset %0d first", sync_id, expected[index][15:0]));
        return;
      end else begin
        fail($sformatf("no marker for reset %0d in expect.hex", sync_id));
        return;
      end
    end
    if (dropped != 0 || word_count != 0) begin
      $display("reset %0d at %0.3f ns: %0d expected lines dropped, %0d words of a line in flight", sync_id,
               $realtime, dropped, word_count);
    end
    skip_to_last = line_continues && word_count != 0;
    skip_count = word_count;
    word_count = 0;
    expect_index = index + 1;
  endtask

  function automatic logic results_complete();
    return word_count == 0 && !skip_to_last && expected[expect_index][63:56] != RecordLine;
  endfunction

  // Stimulus alignment
  task automatic align_clk();
    if (!clk_aligned) begin
      @(posedge clk);
      #(clk_drive);
    end
    clk_aligned = 1'b1;
    ahb_aligned = 1'b0;
  endtask

  task automatic next_clk();
    @(posedge clk);
    #(clk_drive);
    clk_aligned = 1'b1;
    ahb_aligned = 1'b0;
  endtask

  task automatic align_hclk();
    if (!ahb_aligned) begin
      @(posedge hclk);
      #(AhbDrive);
    end
    ahb_aligned = 1'b1;
    clk_aligned = 1'b0;
  endtask

  // AHB-Lite master, one transfer with an idle cycle after it
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, input logic [2:0] size = 3'd2, input logic select = 1'b1);
    logic ready;
    align_hclk();
    ahb_sel = select;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    ahb_burst = 3'd0;
    ahb_prot = 4'b0011;
    do begin
      @(negedge hclk);
      ready = ahb_ready;
      @(posedge hclk);
      #(AhbDrive);
    end while (!ready);

    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = write ? wdata : 32'd0;
    do begin
      @(negedge hclk);
      ready = ahb_ready;
      rdata = ahb_rdata;
      @(posedge hclk);
      #(AhbDrive);
    end while (!ready);
    ahb_aligned = 1'b1;
    clk_aligned = 1'b0;
  endtask

  // Vectors
  task automatic present_vector(input logic [319:0] command, input logic sustained);
    int gap;
    int waited;
    logic taken;
    gap = int'(command[287:272]);
    align_clk();
    if (gap > 0) begin
      bin_valid = 1'b0;
      repeat (gap) begin
        junk_random = next_random(junk_random);
        bin_data = {8{junk_random}};
        bin_line = junk_random[8:0];
        bin_sof = junk_random[9];
        bin_eof = junk_random[10];
        bin_ovl = junk_random[11];
        next_clk();
      end
    end

    bin_line = command[8:0];
    bin_sof = command[9];
    bin_eof = command[10];
    bin_ovl = command[11];
    bin_data = command[267:12];
    bin_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      taken = bin_ready;
      @(posedge clk);
      #(clk_drive);
      waited++;
      if (waited > VectorTimeout) begin
        abort($sformatf("vector for line %0d not taken after %0d cycles", command[8:0], VectorTimeout));
      end
    end while (!taken);
    bin_valid = 1'b0;
    vectors_taken++;
    if (averages_written < smallest_average) begin
      smallest_average = averages_written;
    end
    note_acceptance(sustained && gap == 0);
  endtask

  // Sustained replay: consecutive vectors without a gap
  task automatic note_acceptance(input logic continues);
    if (!continues) begin
      close_stretch();
      stretch_vectors = 0;
      stretch_backpressure = ready_mode != 2'd0;
      stretch_start_ns = $realtime;
    end
    stretch_vectors++;
    if (stretch_vectors == SteadySkip) begin
      stretch_mark_cycle = clk_cycle;
    end
    stretch_last_cycle = clk_cycle;
    stretch_last_ns = $realtime;
  endtask

  task automatic close_stretch();
    if (stretch_vectors > SteadySkip + 1 && stretch_vectors > best_vectors) begin
      best_vectors = stretch_vectors;
      best_interval = real'(stretch_last_cycle - stretch_mark_cycle) / real'(stretch_vectors - SteadySkip);
      best_backpressure = stretch_backpressure;
      replay_start_ns = stretch_start_ns;
      replay_end_ns = stretch_last_ns;
    end
    stretch_vectors = 0;
  endtask

  // Resets
  task automatic core_reset(input int cycles, input logic both, input int sync_id, input int status_after = 0,
                            input logic [31:0] status_want = 32'd0, input logic [31:0] status_mask = 32'd0,
                            input logic [11:0] status_address = AddressStatus);
    if (cycles < CoreResetMinimum) begin
      fail($sformatf("case asks for a rst_n pulse of %0d cycles, below the minimum of %0d", cycles, CoreResetMinimum));
    end
    if (sync_id == 0) begin
      fail("a core reset in cmds.hex has no sync id");
    end
    align_clk();
    rst_n = 1'b0;
    if (both) begin
      ahb_hresetn = 1'b0;
    end
    resynchronize(sync_id, 1'b0);

    // The next command starts in the first cycle after the last release
    if (both) begin
      fork
        begin
          repeat (cycles) @(posedge clk);
          #(clk_drive);
          rst_n = 1'b1;
          release_cycle = clk_cycle;
        end
        begin
          repeat (AhbResetMinimum) @(posedge hclk);
        end
      join
      @(posedge hclk);
      #(AhbDrive);
      ahb_hresetn = 1'b1;
      ahb_aligned = 1'b1;
      clk_aligned = 1'b0;
    end else begin
      fork
        begin
          repeat (cycles) @(posedge clk);
          #(clk_drive);
          rst_n = 1'b1;
          release_cycle = clk_cycle;
        end
        if (status_after > 0) begin
          status_in_reset(status_after, status_want, status_mask, status_address);
        end
      join
      clk_aligned = 1'b1;
      ahb_aligned = 1'b0;
    end
  endtask

  // The copy must hold through the reset, also when a snapshot was crossing as it began
  task automatic status_in_reset(input int after, input logic [31:0] want, input logic [31:0] mask,
                                 input logic [11:0] address);
    logic [31:0] status;
    repeat (after) @(posedge hclk);
    #(AhbDrive);
    ahb_aligned = 1'b1;
    ahb_transfer(1'b0, address, 32'd0, status);
    if (rst_n) begin
      fail($sformatf("read of %03h %0d hclk cycles into rst_n ended after the release", address, after));
    end else if ((status & mask) != want) begin
      fail($sformatf("%03h reads %08h %0d hclk cycles into rst_n: expected %08h under mask %08h", address,
                     status, after, want, mask));
    end
  endtask

  task automatic ahb_reset(input int cycles, input int sync_id);
    if (cycles < AhbResetMinimum) begin
      fail($sformatf("case asks for an ahb_hresetn pulse of %0d cycles, below the minimum of %0d", cycles,
                     AhbResetMinimum));
    end
    align_hclk();
    ahb_hresetn = 1'b0;

    // Without a marker the result stream is expected to carry on unchanged
    if (sync_id != 0) begin
      resynchronize(sync_id, 1'b1);
    end
    repeat (cycles) @(posedge hclk);
    #(AhbDrive);
    ahb_hresetn = 1'b1;
    ahb_aligned = 1'b1;
    clk_aligned = 1'b0;
  endtask

  task automatic wait_ready(input longint timeout);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + real'(timeout) * period_ns;
    forever begin
      ahb_transfer(1'b0, AddressStatus, 32'd0, status);

      // Well inside the tag sweep a fresh snapshot must show the core not ready
      if (!status[3] && clk_cycle - release_cycle >= longint'(SnapshotSettle) &&
          clk_cycle - release_cycle < longint'(SweepCycles)) begin
        fail($sformatf("STATUS.CORE_NOT_READY clear %0d cycles after rst_n release, inside the tag sweep",
                       clk_cycle - release_cycle));
      end
      if (!status[3]) begin
        break;
      end
      if ($realtime > deadline) begin
        abort($sformatf("STATUS.CORE_NOT_READY still set after %0d cycles", timeout));
      end
      repeat (8) @(posedge hclk);
      #(AhbDrive);
    end
  endtask

  task automatic res_stall(input int cycles, input int phase);
    align_clk();
    if (last_ready_cycle < 0) begin
      abort("RES_STALL before bin_ready has shown the interval counter");
    end
    stall_cycles = cycles;
    stall_phase = phase % interval;
    stalling = 1'b1;
    while (stalling) begin
      next_clk();
    end
  endtask

  task automatic wait_line(input int line, input int average, input longint timeout);
    longint start;
    align_clk();
    start = clk_cycle;
    while (header_average[line] != average) begin
      if (clk_cycle - start > timeout) begin
        abort($sformatf("WAIT_LINE: no header of line %0d of average %0d after %0d cycles", line, average, timeout));
      end
      next_clk();
    end
  endtask

  task automatic drain(input longint timeout);
    longint start;
    align_clk();
    start = clk_cycle;
    while (!results_complete()) begin
      if (clk_cycle - start > timeout) begin
        abort($sformatf("DRAIN: %s not received after %0d cycles (%0d words of it)", line_text(), timeout,
                       word_count));
      end
      next_clk();
    end
    if (expected[expect_index][63:56] != RecordDrain) begin
      abort($sformatf("DRAIN: expect.hex has no drain point here, %s", next_record_text()));
    end
    repeat (DrainTail) next_clk();
    expect_index = expect_index + 1;
  endtask

  // Command sequence
  task automatic run_commands();
    logic [319:0] command;
    logic [31:0] rdata;
    logic previous_vector;
    previous_vector = 1'b0;
    for (int index = 0; index < CommandDepth; index++) begin
      command = commands[index];
      case (command[319:312])
        OpEnd: begin
          return;
        end
        OpVector: begin
          present_vector(command, previous_vector);
        end
        OpAhbWrite: begin
          if (command[11:0] == AddressAverages) begin
            averages_written = int'(command[19:12]) + 1;
          end
          ahb_transfer(1'b1, command[11:0], command[43:12], rdata);
        end
        OpAhbRead: begin
          ahb_transfer(1'b0, command[11:0], 32'd0, rdata);
          if ((rdata & command[75:44]) != command[43:12]) begin
            fail($sformatf("AHB read of %03h (command %0d): expected %08h under mask %08h, got %08h",
                           command[11:0], index, command[43:12], command[75:44], rdata));
          end
        end
        OpIdle: begin
          align_clk();
          bin_valid = 1'b0;
          idle_start_ns = $realtime;
          repeat (command[31:0]) next_clk();
          idle_end_ns = $realtime;
        end
        OpDrain: begin
          drain(longint'(command[31:0]));
        end
        OpCoreReset: begin
          core_reset(int'(command[15:0]), command[16], int'(command[47:32]), int'(command[63:48]),
                     command[95:64], command[127:96], command[139:128] == 12'd0 ? AddressStatus : command[139:128]);
          if (command[16]) begin
            averages_written = 1;
          end
        end
        OpAhbReset: begin
          ahb_reset(int'(command[15:0]), int'(command[47:32]));
          averages_written = 1;
        end
        OpWaitReady: begin
          wait_ready(longint'(command[31:0]));
        end
        OpResReady: begin
          ready_mode = command[1:0];
          ready_random = command[63:32] == 32'd0 ? 32'h2545_f491 : command[63:32];
        end
        OpWaitLine: begin
          wait_line(int'(command[8:0]), int'(command[47:24]), longint'(command[95:64]));
        end
        OpLineRate: begin
          if (ready_mode != 2'd0) begin
            abort("line rate check with res_ready not held high");
          end
          rate_armed = 1'b1;
          rate_average = int'(command[47:24]);
          rate_next_line = 0;
          rate_misses = 0;
        end
        OpHoldCheck: begin
          hold_armed = 1'b1;
          hold_average = int'(command[47:24]);
          vector_cycle = -1;
        end
        OpResStall: begin
          res_stall(int'(command[15:0]), int'(command[31:16]));
        end
        default: begin
          abort($sformatf("cmds.hex command %0d has the unknown opcode %02h", index, command[319:312]));
        end
      endcase
      previous_vector = command[319:312] == OpVector;
    end
    abort("cmds.hex has no END command");
  endtask

  // Case files
  task automatic load_case();
    string path;
    int handle;
    int lines;
    for (int index = 0; index < CommandDepth; index++) begin
      commands[index] = {Sentinel, 312'd0};
    end
    for (int index = 0; index < ExpectDepth; index++) begin
      expected[index] = {Sentinel, 56'd0};
    end

    path = $sformatf("%s/%s/cmds.hex", case_folder, case_name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    $readmemh(path, commands);

    path = $sformatf("%s/%s/expect.hex", case_folder, case_name);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    $readmemh(path, expected);

    // Walk the records once so that a malformed file fails before any stimulus
    lines = 0;
    for (int index = 0; index < ExpectDepth;) begin
      if (expected[index][63:56] == RecordEnd) begin
        break;
      end else if (expected[index][63:56] == RecordLine) begin
        lines++;
        index = index + RecordWords;
      end else if (expected[index][63:56] == RecordSync || expected[index][63:56] == RecordDrain) begin
        index = index + 1;
      end else begin
        abort($sformatf("expect.hex word %0d: record type %02h", index, expected[index][63:56]));
      end
      if (index >= ExpectDepth) begin
        abort("expect.hex has no end record");
      end
    end
    $display("case %s: %0d expected result lines", case_name, lines);

    // Watchdog from the commands' own lengths and time-outs, allowing a held vector per line at a tenth of res_ready
    max_cycles = 100000;
    for (int index = 0; index < CommandDepth; index++) begin
      logic [319:0] command;
      command = commands[index];
      case (command[319:312])
        OpVector: max_cycles = max_cycles + longint'(command[287:272]) + longint'(24 * LongestInterval);
        OpAhbWrite, OpAhbRead: max_cycles = max_cycles + 16;
        OpIdle, OpDrain, OpWaitReady: max_cycles = max_cycles + longint'(command[31:0]) + longint'(DrainTail);
        OpWaitLine: max_cycles = max_cycles + longint'(command[95:64]);
        OpResStall: max_cycles = max_cycles + longint'(command[15:0]) + longint'(LongestInterval);
        OpCoreReset, OpAhbReset: begin
          max_cycles = max_cycles + 4 * longint'(command[15:0]) + longint'(SweepCycles) + longint'(SweepSlack);
        end
        default: ;
      endcase
      if (command[319:312] == OpEnd) begin
        break;
      end
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    bin_valid = 1'b0;
    bin_data = 256'd0;
    bin_line = 9'd0;
    bin_sof = 1'b0;
    bin_eof = 1'b0;
    bin_ovl = 1'b0;
    res_ready = 1'b1;
    ahb_sel = 1'b0;
    ahb_addr = 12'd0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_burst = 3'd0;
    ahb_prot = 4'b0011;
    ahb_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    clk_cycle = 0;
    interval = 7;
    errors = 0;
    finished = 1'b0;
    expect_index = 0;
    word_count = 0;
    lines_checked = 0;
    skip_to_last = 1'b0;
    skip_count = 0;
    core_checks_on = 1'b0;
    ahb_checks_on = 1'b0;
    sweep_guard = SweepCycles;
    since_release = 0;
    quiet_cycles = 0;
    seen_ready = 1'b0;
    last_ready_cycle = -1;
    held_valid = 1'b0;
    held_data = 64'd0;
    held_last = 1'b0;
    clk_aligned = 1'b0;
    ahb_aligned = 1'b0;
    release_cycle = 0;
    ready_mode = 2'd0;
    ready_random = 32'h2545_f491;
    stalling = 1'b0;
    stall_cycles = 0;
    stall_phase = 0;
    junk_random = 32'h9e37_79b9;
    stretch_vectors = 0;
    stretch_mark_cycle = 0;
    stretch_last_cycle = 0;
    stretch_backpressure = 1'b0;
    stretch_start_ns = 0.0;
    stretch_last_ns = 0.0;
    best_vectors = 0;
    best_interval = 0.0;
    best_backpressure = 1'b0;
    averages_written = 1;
    smallest_average = 256;
    idle_start_ns = 0.0;
    idle_end_ns = 0.0;
    replay_start_ns = 0.0;
    replay_end_ns = 0.0;
    vectors_taken = 0;
    for (int line = 0; line < Lines; line++) begin
      header_cycle[line] = -1;
      header_average[line] = -1;
    end
    rate_armed = 1'b0;
    rate_average = 0;
    rate_next_line = 0;
    rate_first_cycle = 0;
    rate_last_cycle = 0;
    rate_misses = 0;
    rate_first_miss = "";
    hold_armed = 1'b0;
    hold_average = 0;
    vector_line = 0;
    vector_cycle = -1;
    vector_reported = 1'b0;

    max_cycles = 100000;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
      abort("no +case=NAME given");
    end

    // An ECO revision's expectations are in a folder of its own
    case_folder = "tests/cases";
    if ($value$plusargs("revision=%s", revision)) begin
      if (revision != "base") begin
        case_folder = {case_folder, "/", revision};
      end
    end
    load_case();

    wait (power_on_done);
    read_interval();
    run_commands();
    close_stretch();

    // Everything expected must have arrived
    if (rate_armed) begin
      fail($sformatf("line rate of average %0d: no header of line %0d", rate_average, rate_next_line));
    end
    if (!results_complete()) begin
      fail($sformatf("end of commands: %s not received (%0d words of it)", line_text(), word_count));
    end else if (expected[expect_index][63:56] != RecordEnd) begin
      fail($sformatf("end of commands: %s", next_record_text()));
    end

    if (case_name == "workload") begin
      report_workload();
    end
    probe_registers();
    finished = 1'b1;
    $display("case %s: %0d vectors taken, %0d result lines checked, %0d clk cycles", case_name, vectors_taken,
             lines_checked, clk_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL case=%s: %0d errors", case_name, errors);
    end
    $finish;
  end

  // The lane count in ID sets the bin-vector interval, so the bench also runs on a netlist without the package
  task automatic read_interval();
    logic [31:0] identity;
    int lanes;
    ahb_transfer(1'b0, AddressIdentity, 32'd0, identity);
    lanes = int'(identity[7:4]);
    if (identity[31:8] != 24'h465246 || identity[3:0] != 4'd0 || lanes < 2 || lanes > 4) begin
      abort($sformatf("ID reads %08h", identity));
    end
    interval = (21 + lanes - 1) / lanes;
  endtask

  // Transfers that must leave the register file alone, after the case has ended
  task automatic probe_registers();
    logic [31:0] control;
    logic [31:0] averages;
    logic [31:0] value;
    ahb_transfer(1'b0, AddressControl, 32'd0, control);
    ahb_transfer(1'b0, AddressAverages, 32'd0, averages);

    ahb_transfer(1'b1, AddressControl, ~control, value, 3'd0);
    ahb_transfer(1'b1, AddressAverages, ~averages, value, 3'd1);
    ahb_transfer(1'b1, AddressControl, ~control, value, 3'd2, 1'b0);
    ahb_transfer(1'b1, AddressUnused, 32'hffff_ffff, value);
    ahb_transfer(1'b1, AddressRejected, 32'hffff_ffff, value);

    ahb_transfer(1'b0, AddressControl, 32'd0, value, 3'd0);
    if (value != control) begin
      fail($sformatf("CTRL reads %08h after a byte write and a write with ahb_sel low, was %08h", value, control));
    end
    ahb_transfer(1'b0, AddressAverages, 32'd0, value, 3'd1);
    if (value != averages) begin
      fail($sformatf("AVERAGES reads %08h after a halfword write, was %08h", value, averages));
    end
    ahb_transfer(1'b0, AddressUnused, 32'd0, value);
    if (value != 32'd0) begin
      fail($sformatf("unlisted offset %03h reads %08h", AddressUnused, value));
    end
    ahb_transfer(1'b0, AddressRejected, 32'd0, value);
    if (value != 32'd0) begin
      fail($sformatf("REJECTED reads %08h", value));
    end
  endtask

  // Throughput and idle window of the workload
  task automatic report_workload();
    if (best_vectors == 0) begin
      fail("workload: no sustained replay to measure");
      return;
    end
    $display("FIGURE bin_interval_cycles %0.3f", best_interval);
    $display("FIGURE replay_start_ns %0.1f", replay_start_ns);
    $display("FIGURE replay_end_ns %0.1f", replay_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    if (idle_end_ns <= idle_start_ns) begin
      fail("workload: no idle stretch");
    end

    // At N of 3 or more and an always-ready receiver no vector is held
    if (smallest_average >= 3 && !best_backpressure && best_interval > real'(interval) + 0.001) begin
      fail($sformatf("workload: %0.3f cycles per vector at N of %0d or more, expected %0d", best_interval,
                     smallest_average, interval));
    end
  endtask

endmodule
