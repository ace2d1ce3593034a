// Unit testbench of frf_lanes and frf_banks with a stand-in input sequencer
`timescale 1ns / 1ps

module frf_banks_tb;
  import frf_pkg::*;

  localparam int LAST_STAGE = INTERVAL + 3;

  // Clocks and gates
  logic clk = 1'b0;
  logic lanes_clk = 1'b0;
  logic banks_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lanes_enable;
  logic banks_enable;

  // The gated clocks rise in the same step as clk, so that no flop sees another
  // domain's new values. The enables are taken while the clock is low, as in a
  // latch-based clock gate.
  always begin
    #5;
    clk = 1'b1;
    lanes_clk = lanes_enable;
    banks_clk = banks_enable;
    #5;
    clk = 1'b0;
    lanes_clk = 1'b0;
    banks_clk = 1'b0;
  end

  // Design under test
  logic [PHASE_W-1:0] phase;
  logic bin_valid;
  logic bin_ready;
  logic in_load;
  logic [255:0] bin_data;
  logic [LANES*48-1:0] prod;
  logic vec_issue;
  logic vec_alt;
  logic vec_go;
  logic vec_replace;
  logic [8:0] vec_line;
  logic [63:0] tag_rdata;
  logic [63:0] tag_wdata;
  logic banks_ready;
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

  frf_lanes u_lanes (
    .clk(lanes_clk),
    .in_load(in_load),
    .bin_data(bin_data),
    .phase(phase),
    .prod(prod)
  );

  frf_banks dut (
    .clk(banks_clk),
    .rst_n(rst_n),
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
    .rd_done(rd_done)
  );

  // Bank layout as typed from the specification, C0..C12 = 0..12, P0..P3 = 13..16, tag = 17
  function automatic int layout(input int entry);
    int two [18] = '{0, 10, 1, 11, 6, 8, 7, 9, 4, 16, 13, 5, 14, 2, 15, 3, 12, 17};
    int three [18] = '{0, 1, 13, 4, 14, 2, 15, 3, 16, 5, 6, 7, 8, 10, 9, 11, 12, 17};
    int four [18] = '{13, 0, 8, 1, 9, 2, 14, 3, 10, 4, 11, 5, 15, 6, 12, 7, 16, 17};
    case (LANES)
      2: return two[entry];
      3: return three[entry];
      default: return four[entry];
    endcase
  endfunction

  // Reference products
  int clamps = 0;

  function automatic logic [31:0] cut(input longint sum);
    if (sum == 64'sd2147483648) begin
      clamps++;
      return 32'(24'h7f_ffff);
    end
    return 32'(signed'(24'(sum >>> 8)));
  endfunction

  function automatic longint half(input logic [255:0] data, input int channel, input int part);
    return longint'(signed'(data[32*channel + 16*part +: 16]));
  endfunction

  function automatic logic [63:0] reference_word(input logic [255:0] data, input int term);
    int a;
    int b;
    longint ar;
    longint ai;
    longint br;
    longint bi;
    if (term >= TERM_P0) begin
      a = 2 * (term - TERM_P0);
      return {cut(half(data, a, 1) ** 2 + half(data, a, 0) ** 2), cut(half(data, a + 1, 1) ** 2 + half(data, a + 1, 0) ** 2)};
    end
    a = term <= 6 ? 0 : 1;
    b = term == 0 ? 1 : (term <= 6 ? term + 1 : term - 5);
    ar = half(data, a, 1);
    ai = half(data, a, 0);
    br = half(data, b, 1);
    bi = half(data, b, 0);
    return {cut(ar * br + ai * bi), cut(ar * bi - ai * br)};
  endfunction

  // Reference memory by line base (address / 2)
  logic [63:0] expect_word [512][TERMS];
  logic [63:0] expect_tag [512];
  int adds = 0;
  int compared = 0;
  int replaces = 0;

  function automatic logic [63:0] tag_update(input logic [63:0] tag, input logic [23:0] average);
    if (!tag[63] || tag[23:0] != average) begin
      return {1'b1, 30'd0, 9'd1, average};
    end
    return {1'b1, 30'd0, 9'(tag[32:24] + 9'd1), average};
  endfunction

  task automatic reference_apply(input int base, input logic [255:0] data, input logic [23:0] average);
    logic replace;
    logic [63:0] word;
    replace = !expect_tag[base][63] || expect_tag[base][23:0] != average;
    if (replace) replaces++;
    else adds++;
    for (int term = 0; term < TERM_TAG; term++) begin
      word = reference_word(data, term);
      if (replace) begin
        expect_word[base][term] = word;
      end else begin
        expect_word[base][term][63:32] = expect_word[base][term][63:32] + word[63:32];
        expect_word[base][term][31:0] = expect_word[base][term][31:0] + word[31:0];
      end
    end
    expect_tag[base] = tag_update(expect_tag[base], average);
  endtask

  function automatic int base_of(input logic [8:0] line, input logic alt);
    logic [9:0] address;
    address = line_address(line, alt, 1'b0);
    return int'(address[9:1]);
  endfunction

  // Vector stream
  typedef struct {
    logic [8:0] line;
    logic alt;
    logic [23:0] average;
    logic [255:0] data;
    int gap;
    int holds;
  } vector_t;

  vector_t stream [$];
  int pool [] = '{0, 1, 2, 7, 50, 150, 299, 303, 304, 305, 306, 350, 397, 398, 399};

  function automatic logic [15:0] sample_half();
    case ($urandom_range(0, 5))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'($urandom_range(0, 7)) - 16'd4;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [255:0] sample_data();
    logic [255:0] data;
    if ($urandom_range(0, 9) == 0) begin
      return {16{16'h8000}};
    end
    for (int i = 0; i < 16; i++) begin
      data[16*i +: 16] = sample_half();
    end
    return data;
  endfunction

  // Frames of ascending lines, some skipped, over several averages
  task automatic build_stream(input int averages, input int first_average, input int max_gap);
    vector_t vector;
    for (int average = first_average; average < first_average + averages; average++) begin
      int frames = $urandom_range(1, 3);
      for (int frame = 0; frame < frames; frame++) begin
        foreach (pool[i]) begin
          if ($urandom_range(0, 3) != 0) begin
            vector.line = 9'(pool[i]);
            vector.alt = average[0];
            vector.average = 24'(average);
            vector.data = sample_data();
            vector.gap = $urandom_range(0, 2) == 0 ? $urandom_range(0, max_gap) : 0;
            vector.holds = $urandom_range(0, 7) == 0 ? $urandom_range(1, 2) : 0;
            stream.push_back(vector);
          end
        end
      end
    end
  endtask

  // One line in consecutive frames, back to back
  task automatic build_repeat(input logic [8:0] line, input int average, input int count);
    vector_t vector;
    for (int i = 0; i < count; i++) begin
      vector.line = line;
      vector.alt = average[0];
      vector.average = 24'(average);
      vector.data = sample_data();
      vector.gap = 0;
      vector.holds = i == count / 2 ? 1 : 0;
      stream.push_back(vector);
    end
  endtask

  // Stand-in input sequencer
  int cycle = 0;
  int gap_left = 0;
  logic reissue_pending;
  int holds_left;
  int age;
  logic go_seen;
  logic [23:0] vector_average;
  logic [255:0] vector_data;
  logic replace_now;
  logic in_busy;
  int last_issue [512];
  int read_base = -1;
  int presented_base = -1;
  logic reading;

  // a vector waits while its line is being read, as the hold does in the block
  assign bin_ready = rst_n && banks_ready && phase == '0 && !reissue_pending
                   && !(reading && read_base == presented_base);
  assign in_load = bin_valid && bin_ready;
  assign replace_now = !tag_rdata[63] || tag_rdata[23:0] != vector_average;
  assign tag_wdata = tag_update(tag_rdata, vector_average);
  assign in_busy = reissue_pending || age <= LAST_STAGE;
  assign lanes_enable = bin_valid || in_busy;
  assign banks_enable = in_busy || bank_busy || rd_req;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      bin_valid <= 1'b0;
      vec_issue <= 1'b0;
      vec_go <= 1'b0;
      vec_replace <= 1'b0;
      reissue_pending <= 1'b0;
      holds_left <= 0;
      age <= 99;
      go_seen <= 1'b0;
    end else begin
      phase <= phase == PHASE_W'(INTERVAL - 1) ? '0 : phase + 1'b1;
      vec_issue <= in_load || (phase == '0 && reissue_pending);
      if (phase == '0 && reissue_pending) begin
        reissue_pending <= 1'b0;
        last_issue[base_of(vec_line, vec_alt)] <= cycle;
      end
      age <= in_load || (phase == '0 && reissue_pending) ? 0 : (age < 99 ? age + 1 : age);

      // present the next vector after its gap, never onto a line being read
      if (in_load) begin
        bin_valid <= 1'b0;
        vec_line <= stream[0].line;
        vec_alt <= stream[0].alt;
        vector_average <= stream[0].average;
        vector_data <= stream[0].data;
        holds_left <= stream[0].holds;
        last_issue[base_of(stream[0].line, stream[0].alt)] <= cycle;
        void'(stream.pop_front());
        gap_left <= stream.size() > 0 ? stream[0].gap : 0;
      end else if (!bin_valid && stream.size() > 0 && banks_ready) begin
        if (gap_left > 0) begin
          gap_left <= gap_left - 1;
        end else begin
          bin_valid <= 1'b1;
          bin_data <= stream[0].data;
          presented_base <= base_of(stream[0].line, stream[0].alt);
        end
      end

      // held vectors go again at the next phase 0
      if (vec_issue) begin
        vec_go <= holds_left == 0;
        if (holds_left > 0) begin
          holds_left <= holds_left - 1;
          reissue_pending <= 1'b1;
        end
      end else begin
        vec_go <= 1'b0;
      end
      if (vec_go) begin
        go_seen <= 1'b1;
      end else if (vec_issue) begin
        go_seen <= 1'b0;
      end

      // tag compare in c2
      if (age == 2) begin
        vec_replace <= replace_now;
        if (go_seen) begin
          if (tag_rdata !== expect_tag[base_of(vec_line, vec_alt)]) begin
            $display("BENCH FAIL tag of line %0d alt %0d read %h expected %h", vec_line, vec_alt, tag_rdata, expect_tag[base_of(vec_line, vec_alt)]);
            $finish;
          end
          reference_apply(base_of(vec_line, vec_alt), vector_data, vector_average);
        end
      end
    end
  end

  // Stand-in solver
  int read_start;
  int read_phase;
  logic [TERMS-1:0] read_seen;
  int read_worst [16];
  int reads = 0;
  logic reads_enabled = 1'b0;
  logic [8:0] read_line;
  logic read_alt;

  task automatic check_entry(input logic [4:0] entry, input logic [63:0] data);
    int term;
    if (entry >= 5'(TERMS) || read_seen[entry]) begin
      $display("BENCH FAIL entry %0d returned twice or out of range", entry);
      $finish;
    end
    read_seen[entry] = 1'b1;
    term = layout(int'(entry));
    if (term == TERM_TAG) begin
      if (data !== expect_tag[read_base]) begin
        $display("BENCH FAIL tag of line %0d alt %0d is %h, expected %h", read_line, read_alt, data, expect_tag[read_base]);
        $finish;
      end
    end else if (expect_tag[read_base][63]) begin
      compared++;
      if (data !== expect_word[read_base][term]) begin
        $display("BENCH FAIL line %0d alt %0d term %0d (entry %0d) is %h, expected %h", read_line, read_alt, term, entry, data, expect_word[read_base][term]);
        $finish;
      end
    end
  endtask

  function automatic logic line_idle(input int base);
    if (cycle - last_issue[base] <= LAST_STAGE + 2) return 1'b0;
    if (vec_issue || vec_go || age <= 1 || reissue_pending) begin
      if (base_of(vec_line, vec_alt) == base) return 1'b0;
    end
    if (bin_valid && presented_base == base) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      reading <= 1'b0;
    end else begin
      rd_req <= 1'b0;
      if (reading) begin
        if (rd_valid[0]) check_entry(rd_entry0, rd_data0);
        if (rd_valid[1]) check_entry(rd_entry1, rd_data1);
        if (rd_done) begin
          if (read_seen != '1) begin
            $display("BENCH FAIL rd_done with entries %b missing", ~read_seen);
            $finish;
          end
          if (cycle - read_start > read_worst[read_phase]) read_worst[read_phase] = cycle - read_start;
          reads <= reads + 1;
          reading <= 1'b0;
        end else if (cycle - read_start > 40) begin
          $display("BENCH FAIL no rd_done for line %0d", read_line);
          $finish;
        end
      end else if (reads_enabled && banks_ready && $urandom_range(0, 3) == 0) begin
        logic [8:0] line;
        logic alt;
        line = 9'(pool[$urandom_range(0, pool.size() - 1)]);
        alt = 1'($urandom);
        if (line_idle(base_of(line, alt))) begin
          rd_req <= 1'b1;
          rd_line <= line;
          rd_alt <= alt;
          read_line <= line;
          read_alt <= alt;
          read_base <= base_of(line, alt);
          read_start <= cycle + 1;
          read_phase <= int'(phase == PHASE_W'(INTERVAL - 1) ? '0 : phase + 1'b1);
          read_seen <= '0;
          reading <= 1'b1;
        end
      end
    end
  end

  // Sequence
  task automatic wait_ready();
    int start = cycle;
    while (!banks_ready) begin
      @(posedge clk);
      if (cycle - start > 600) begin
        $display("BENCH FAIL tag sweep did not finish");
        $finish;
      end
    end
  endtask

  task automatic drain();
    int start = cycle;
    while (stream.size() > 0 || bin_valid || in_busy) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        $display("BENCH FAIL stream stalled");
        $finish;
      end
    end
  endtask

  task automatic read_all();
    reads_enabled = 1'b1;
    repeat (3000) @(posedge clk);
    reads_enabled = 1'b0;
    while (reading) @(posedge clk);
  endtask

  initial begin
    int sweep_start;
    int ready_cycles;
    foreach (expect_tag[i]) expect_tag[i] = '0;
    foreach (last_issue[i]) last_issue[i] = -100;
    foreach (read_worst[i]) read_worst[i] = -1;
    bin_data = '0;
    rd_line = '0;
    rd_alt = 1'b0;
    vec_line = '0;
    vec_alt = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    sweep_start = cycle;
    wait_ready();
    ready_cycles = cycle - sweep_start;
    if (ready_cycles < 512) begin
      $display("BENCH FAIL tag sweep took %0d cycles", ready_cycles);
      $finish;
    end

    // unwritten lines read back with zero tags, then traffic with and without reads
    read_all();
    build_stream(4, 0, 3 * INTERVAL);
    drain();
    read_all();
    build_stream(4, 4, 20);
    build_repeat(9'd305, 7, 10);
    build_repeat(9'd304, 8, 10);
    reads_enabled = 1'b1;
    drain();
    read_all();

    // core reset in mid-traffic clears every tag
    build_stream(2, 9, 4);
    repeat (100) @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    stream.delete();
    foreach (expect_tag[i]) expect_tag[i] = '0;
    rst_n = 1'b1;
    wait_ready();
    read_all();
    build_stream(3, 11, 2 * INTERVAL);
    reads_enabled = 1'b1;
    drain();
    read_all();

    // banks clock stops once idle
    repeat (20) @(posedge clk);
    if (bank_busy) begin
      $display("BENCH FAIL bank_busy still set when idle");
      $finish;
    end

    for (int p = 0; p < INTERVAL; p++) begin
      $display("read bound from phase %0d: %0d cycles", p, read_worst[p]);
      if (read_worst[p] < 0 || read_worst[p] > 16) begin
        $display("BENCH FAIL read from phase %0d took %0d cycles", p, read_worst[p]);
        $finish;
      end
    end
    $display("LANES %0d: %0d line reads, %0d words compared, %0d added and %0d replaced vectors, %0d clamped parts", LANES, reads, compared, adds, replaces, clamps);
    if (reads < 100 || compared < 5000 || adds < 50 || replaces < 50 || clamps == 0) begin
      $display("BENCH FAIL too little traffic");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
