// Unit testbench of frf_input
`timescale 1ns/1ps

module frf_input_tb;
  import frf_pkg::*;

  localparam int SWEEP = 40;
  localparam int TAG_WORDS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT ports
  logic               bin_valid = 1'b0;
  logic               bin_ready;
  logic [8:0]         bin_line = '0;
  logic               bin_sof = 1'b0;
  logic               bin_eof = 1'b0;
  logic               cfg_load = 1'b0;
  logic               cfg_run = 1'b0;
  logic               cfg_one_ref = 1'b0;
  logic               cfg_stop = 1'b0;
  logic [7:0]         cfg_avg_m1 = '0;
  logic               cfg_want;
  logic               banks_ready = 1'b0;
  logic [PHASE_W-1:0] phase;
  logic               in_load;
  logic               vec_issue;
  logic [8:0]         vec_line;
  logic               vec_alt;
  logic               vec_go;
  logic [63:0]        tag_rdata = '0;
  logic [63:0]        tag_wdata;
  logic               vec_replace;
  logic               in_busy;
  logic               pass_active;
  logic               pass_one_ref;
  logic               pass_alt;
  logic [AVG_W-1:0]   pass_avg;
  logic [9:0]         pass_ready_line;
  logic               pass_done = 1'b0;
  logic [9:0]         read_line = '0;
  logic               st_running;
  logic               st_in_frame;
  logic [8:0]         st_frames;
  logic [15:0]        st_avg_done;
  logic [15:0]        st_seq_errors;
  logic               clear_counts;

  frf_input dut (.*);

  // Bench state
  int  errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %0t %s", $time, message);
    errors++;
    if (errors > 8) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // Reference model of the frame and average rules
  int  m_run, m_armed, m_open, m_frame_counted, m_last, m_frames, m_n, m_one_ref;
  int  m_avg, m_prev, m_seq, m_done;
  int  c_n, c_one_ref;
  int  q_avg [$];
  int  q_one_ref [$];
  int  max_queue;
  longint exp_sum [longint];
  int  exp_count [longint];

  int  v_line [int];
  int  v_avg [int];
  bit  v_counted [int];
  bit  v_written [int];
  longint v_value [int];
  int  v_issues [int];
  int  next_id = 0;
  int  cur_id = -1;
  int  reissues = 0;
  int  counted_total = 0;
  int  written_total = 0;

  function automatic longint key(input int average, input int line);
    return longint'(average) * 1024 + longint'(line);
  endfunction

  function automatic void model_reset();
    m_run = 0;
    m_armed = 0;
    m_open = 0;
    m_frame_counted = 0;
    m_last = 0;
    m_frames = 0;
    m_n = 1;
    m_one_ref = 0;
    m_avg = 0;
    m_prev = -1;
    m_seq = 0;
    m_done = 0;
    c_n = 1;
    c_one_ref = 0;
    q_avg.delete();
    q_one_ref.delete();
    exp_sum.delete();
    exp_count.delete();
  endfunction

  function automatic void model_complete();
    m_avg++;
    m_frames = 0;
    m_last = 0;
    m_done++;
  endfunction

  function automatic void model_vector(input int id, input int line, input bit sof, input bit eof);
    bit counted;
    v_line[id] = line;
    v_counted[id] = 1'b0;
    v_written[id] = 1'b0;
    v_issues[id] = 0;
    v_value[id] = longint'(id) * 64'h9E37_79B9_7F4A_7C15 + 1;
    if (!(m_run != 0 && (m_armed != 0 || sof))) begin
      return;
    end
    if (sof) begin
      m_armed = 1;
      if (m_last != 0) begin
        model_complete();
      end
      m_open = 1;
      m_frame_counted = 0;
      m_prev = -1;
    end
    counted = m_open != 0 && line < 400 && line > m_prev;
    if (!counted) begin
      if (m_seq < 65535) begin
        m_seq++;
      end
    end else begin
      m_prev = line;
      if (m_frame_counted == 0) begin
        m_frame_counted = 1;
        if (m_frames == 0) begin
          m_n = c_n;
          m_one_ref = c_one_ref;
        end
        m_frames++;
        if (m_frames == m_n) begin
          m_last = 1;
          q_avg.push_back(m_avg);
          q_one_ref.push_back(m_one_ref);
          if (q_avg.size() > max_queue) begin
            max_queue = q_avg.size();
          end
        end
      end
      v_counted[id] = 1'b1;
      v_avg[id] = m_avg;
      counted_total++;
      exp_sum[key(m_avg, line)] = (exp_sum.exists(key(m_avg, line)) ? exp_sum[key(m_avg, line)] : 0)
                                   + v_value[id];
      exp_count[key(m_avg, line)] = (exp_count.exists(key(m_avg, line)) ? exp_count[key(m_avg, line)] : 0) + 1;
    end
    if (eof) begin
      if (m_last != 0) begin
        model_complete();
      end
      m_open = 0;
      m_frame_counted = 0;
    end
  endfunction

  function automatic void model_config(input bit run, input bit one_ref, input int avg_m1, input bit stop);
    bit stop_now;
    bit start_now;
    stop_now = stop || (m_run != 0 && !run);
    start_now = run && (m_run == 0 || stop_now);
    if (stop_now) begin
      if (m_last != 0) begin
        model_complete();
      end else if (m_frames != 0) begin
        m_avg++;
        m_frames = 0;
      end
      m_open = 0;
      m_frame_counted = 0;
      m_armed = 0;
    end
    m_run = run;
    c_n = avg_m1 + 1;
    c_one_ref = one_ref;
    if (start_now) begin
      m_seq = 0;
      m_done = 0;
    end
  endfunction

  // Tag and accumulator stand-ins for the banks
  logic [63:0] tags [TAG_WORDS];
  longint      sums [TAG_WORDS];
  logic [8:0]  tag_index_q;
  logic        issue_d1 = 1'b0;
  logic        go_d1 = 1'b0;

  typedef struct {
    int     index;
    longint value;
    longint due;
    longint replace_at;
    bit     replace;
    int     id;
  } write_t;
  write_t writes [$];

  function automatic int line_index(input int line, input bit alt);
    logic [9:0] address;
    address = line_address(9'(line), alt, 1'b0);
    return int'(address[9:1]);
  endfunction

  // Solver stand-in
  int  sol_gap_min = 16;
  int  sol_gap_max = 16;
  bit  sol_busy = 1'b0;
  int  sol_line = 0;
  int  sol_wait = 0;
  int  sol_avg = 0;
  bit  sol_alt = 1'b0;
  int  passes_solved = 0;

  task automatic solver_read(input int line);
    int index;
    longint k;
    index = line_index(line, sol_alt);
    k = key(sol_avg, line);
    foreach (writes[i]) begin
      if (writes[i].index == index) begin
        fail($sformatf("pass %0d reads line %0d before a write of vector %0d ends", sol_avg, line, writes[i].id));
      end
    end
    if (exp_count.exists(k)) begin
      if (!(tags[index][63] && int'(tags[index][23:0]) == sol_avg && int'(tags[index][32:24]) == exp_count[k])) begin
        fail($sformatf("pass %0d line %0d tag %h, expected %0d frames", sol_avg, line, tags[index], exp_count[k]));
      end else if (sums[index] != exp_sum[k]) begin
        fail($sformatf("pass %0d line %0d sum mismatch", sol_avg, line));
      end
    end else if (tags[index][63] && int'(tags[index][23:0]) >= sol_avg) begin
      fail($sformatf("pass %0d line %0d tag %h names an average that must not be there", sol_avg, line,
                     tags[index]));
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_busy = 1'b0;
      sol_line = 0;
      sol_wait = 0;
      pass_done <= 1'b0;
      read_line <= '0;
      writes.delete();
      issue_d1 = 1'b0;
      go_d1 = 1'b0;
      for (int i = 0; i < TAG_WORDS; i++) begin
        tags[i] = '0;
        sums[i] = 0;
      end
    end else begin
      cycle++;

      // solver
      pass_done <= 1'b0;
      if (!sol_busy && pass_active && !pass_done) begin
        if (q_avg.size() == 0) begin
          fail("solver sees a pass that the model did not make");
        end else if (int'(pass_avg) != q_avg[0] || pass_one_ref != q_one_ref[0][0] || pass_alt != q_avg[0][0]) begin
          fail($sformatf("pass avg %0d one_ref %0d alt %0d, expected avg %0d one_ref %0d", pass_avg, pass_one_ref,
                         pass_alt, q_avg[0], q_one_ref[0]));
        end
        sol_busy = 1'b1;
        sol_line = 0;
        sol_wait = 0;
        sol_avg = int'(pass_avg);
        sol_alt = pass_alt;
      end
      if (sol_busy) begin
        if (sol_wait > 0) begin
          sol_wait--;
        end else if (sol_line < LINES && sol_line < int'(pass_ready_line)) begin
          solver_read(sol_line);
          sol_line++;
          read_line <= 10'(sol_line);
          sol_wait = $urandom_range(sol_gap_max, sol_gap_min) - 1;
        end else if (sol_line == LINES) begin
          pass_done <= 1'b1;
          read_line <= '0;
          sol_busy = 1'b0;
          passes_solved++;
          if (q_avg.size() > 0) begin
            void'(q_avg.pop_front());
            void'(q_one_ref.pop_front());
          end
        end
      end

      // accumulator writes end at E(I+4)
      for (int i = writes.size() - 1; i >= 0; i--) begin
        if (writes[i].replace_at == cycle) begin
          writes[i].replace = vec_replace;
        end
        if (writes[i].due == cycle) begin
          sums[writes[i].index] = writes[i].replace ? writes[i].value : sums[writes[i].index] + writes[i].value;
          writes.delete(i);
        end
      end
      if (writes.size() > 0 && !in_busy) begin
        fail("in_busy low while a write is in flight");
      end

      // tag read at E1, read register at E2, write at E3
      if (go_d1) begin
        tags[tag_index_q] = tag_wdata;
      end
      if (issue_d1) begin
        tag_rdata <= tags[tag_index_q];
      end
      go_d1 = vec_go;
      issue_d1 = vec_issue;
      if (vec_issue) begin
        logic [9:0] address;
        address = line_address(vec_line, vec_alt, 1'b1);
        tag_index_q <= address[9:1];
      end

      // vectors
      if (vec_issue) begin
        if (cur_id < 0 || int'(vec_line) != v_line[cur_id]) begin
          fail("vec_line does not match the vector in the input register");
        end else begin
          v_issues[cur_id]++;
          if (v_issues[cur_id] > 1) begin
            reissues++;
          end
          if (v_counted[cur_id] && vec_alt != v_avg[cur_id][0]) begin
            fail("vec_alt is not the parity of the vector's average");
          end
        end
      end
      if (vec_go) begin
        if (cur_id < 0 || !v_counted[cur_id]) begin
          fail($sformatf("vec_go for vector %0d, which is not counted", cur_id));
        end else if (v_written[cur_id]) begin
          fail($sformatf("vector %0d writes twice", cur_id));
        end else begin
          write_t w;
          v_written[cur_id] = 1'b1;
          written_total++;
          w.index = line_index(v_line[cur_id], v_avg[cur_id][0]);
          w.value = v_value[cur_id];
          w.due = cycle + INTERVAL + 2;
          w.replace_at = cycle + 2;
          w.replace = 1'b0;
          w.id = cur_id;
          writes.push_back(w);
        end
      end
      if (in_load) begin
        cur_id = next_id;
        next_id++;
        model_vector(cur_id, int'(bin_line), bin_sof, bin_eof);
      end
      if (cur_id >= 0 && v_counted[cur_id] && !v_written[cur_id] && !in_busy && !in_load) begin
        fail("in_busy low while a counted vector waits");
      end

      // handshake rules
      if (bin_ready && phase != 0) begin
        fail("bin_ready outside phase 0");
      end
      if (bin_ready && !banks_ready) begin
        fail("bin_ready before banks_ready");
      end
      if (bin_ready && cur_id >= 0 && v_counted[cur_id] && !v_written[cur_id] && v_issues[cur_id] > 0) begin
        fail("bin_ready while a vector is held");
      end
    end
  end

  // Sweep stand-in
  int sweep_count = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_ready <= 1'b0;
      sweep_count = 0;
    end else if (sweep_count < SWEEP) begin
      sweep_count++;
    end else begin
      banks_ready <= 1'b1;
    end
  end

  // Acceptance times
  longint take_times [$];

  always @(posedge clk) begin
    if (rst_n && in_load) begin
      take_times.push_back(cycle);
    end
  end

  // A configuration takes effect at the first edge after its load that neither takes a vector
  // nor follows one that did
  bit cfg_waiting = 1'b0;
  bit cfg_taken_run;
  bit cfg_taken_one_ref;
  int cfg_taken_avg_m1;
  bit cfg_taken_stop;
  bit cfg_next = 1'b0;
  bit after_take = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_waiting = 1'b0;
      cfg_next = 1'b0;
      after_take = 1'b0;
    end else begin
      if (cfg_next && !bin_ready && !after_take) begin
        model_config(cfg_taken_run, cfg_taken_one_ref, cfg_taken_avg_m1, cfg_taken_stop);
        cfg_next = 1'b0;
      end
      if (cfg_load) begin
        cfg_next = 1'b1;
        cfg_taken_run = cfg_run;
        cfg_taken_one_ref = cfg_one_ref;
        cfg_taken_avg_m1 = int'(cfg_avg_m1);
        cfg_taken_stop = cfg_stop;
      end
      after_take = in_load;
    end
  end

  // Register file seen by the core
  bit reg_run = 1'b0;
  bit reg_one_ref = 1'b0;
  int reg_avg_m1 = 0;

  bit cfg_quiet = 1'b1;

  task automatic cfg_send(input bit run, input bit one_ref, input int avg_m1, input bit stop);
    @(negedge clk);
    reg_run = run;
    reg_one_ref = one_ref;
    reg_avg_m1 = avg_m1;
    cfg_load = 1'b1;
    cfg_run = run;
    cfg_one_ref = one_ref;
    cfg_avg_m1 = 8'(avg_m1);
    cfg_stop = stop;
    @(negedge clk);
    cfg_load = 1'b0;
    cfg_run = 1'bx;
    cfg_one_ref = 1'bx;
    cfg_stop = 1'bx;
    cfg_avg_m1 = 'x;
    repeat (3) @(negedge clk);
    if (cfg_quiet) begin
      check_status("configuration");
    end
  endtask

  task automatic check_status(input string where);
    if (st_running !== m_run[0] || st_in_frame !== m_open[0] || int'(st_frames) != m_frames
        || st_avg_done !== 16'(m_done) || int'(st_seq_errors) != m_seq) begin
      fail($sformatf("%s: status run %b frame %b frames %0d done %0d seq %0d, expected %0d %0d %0d %0d %0d",
                     where, st_running, st_in_frame, st_frames, st_avg_done, st_seq_errors,
                     m_run, m_open, m_frames, m_done, m_seq));
    end
  endtask

  // Vector driver, presents one vector until it is taken
  task automatic send(input int line, input bit sof, input bit eof, input int gap = 0);
    int taken;
    repeat (gap) @(negedge clk);
    bin_valid = 1'b1;
    bin_line = 9'(line);
    bin_sof = sof;
    bin_eof = eof;
    taken = next_id;
    while (next_id == taken) begin
      @(negedge clk);
    end
    bin_valid = 1'b0;
    bin_line = 'x;
    bin_sof = 1'bx;
    bin_eof = 1'bx;
    @(negedge clk);
    if (cfg_quiet) begin
      check_status($sformatf("vector %0d line %0d", taken, line));
    end
  endtask

  // One frame of ascending lines
  task automatic frame(input int first, input int last, input int step = 1, input bit sof = 1'b1,
                       input bit eof = 1'b1, input int gap = 0);
    for (int line = first; line <= last; line += step) begin
      send(line, sof && line == first, eof && line + step > last, gap);
    end
  endtask

  // A frame with random skips, errors and gaps
  task automatic random_frame(input int max_step, input int error_pct, input int gap_pct);
    int line;
    int next;
    bit sof;
    bit eof;
    sof = $urandom_range(99, 0) >= 3;
    eof = $urandom_range(99, 0) >= 10;
    line = $urandom_range(2, 0) == 0 ? $urandom_range(20, 0) : 0;
    while (line < LINES) begin
      int gap;
      gap = $urandom_range(99, 0) < gap_pct ? $urandom_range(30, 1) : 0;
      next = line + $urandom_range(max_step, 1);
      send(line, sof, eof && next >= LINES, gap);
      sof = 1'b0;
      if ($urandom_range(99, 0) < error_pct) begin
        case ($urandom_range(2, 0))
          0: send(line, 1'b0, 1'b0);
          1: send(line > 0 ? $urandom_range(line - 1, 0) : 0, 1'b0, 1'b0);
          default: send($urandom_range(511, 400), 1'b0, 1'b0);
        endcase
      end
      line = next;
    end
    if ($urandom_range(99, 0) < error_pct) begin
      send($urandom_range(399, 0), 1'b0, 1'b0);
    end
  endtask

  // Wait until every pass has been solved and nothing is in flight
  task automatic drain(input int limit, input string where);
    int count;
    count = 0;
    while ((q_avg.size() > 0 || sol_busy || pass_active || in_busy) && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (count >= limit) begin
      fail($sformatf("%s: no progress, %0d passes left, ready line %0d, solver at %0d", where, q_avg.size(),
                     pass_ready_line, sol_line));
    end
    if (written_total != counted_total) begin
      fail($sformatf("%s: %0d vectors counted, %0d written", where, counted_total, written_total));
    end
    check_status(where);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    bin_valid = 1'b0;
    repeat (length) @(negedge clk);
    model_reset();
    cur_id = -1;
    counted_total = 0;
    written_total = 0;
    rst_n = 1'b1;
    if (bin_ready !== 1'b0 || cfg_want !== 1'b1 || pass_active !== 1'b0 || in_busy !== 1'b0) begin
      fail("outputs after reset");
    end
    while (!banks_ready) begin
      @(negedge clk);
      if (bin_ready) begin
        fail("bin_ready during the sweep");
      end
    end
    repeat (3) @(negedge clk);
    cfg_send(reg_run, reg_one_ref, reg_avg_m1, 1'b0);
    if (cfg_want) begin
      fail("cfg_want stays high after a load");
    end
  endtask

  // Stop and start again, which clears the counters
  task automatic restart(input bit one_ref, input int avg_m1);
    cfg_send(1'b0, one_ref, avg_m1, 1'b1);
    cfg_send(1'b1, one_ref, avg_m1, 1'b0);
  endtask

  // Checks of acceptance spacing
  task automatic expect_spacing(input int from, input int to, input int spacing, input string where);
    for (int i = from + 1; i <= to; i++) begin
      if (take_times[i] - take_times[i - 1] != spacing) begin
        fail($sformatf("%s: vectors %0d and %0d taken %0d cycles apart", where, i - 1, i,
                       take_times[i] - take_times[i - 1]));
        break;
      end
    end
  endtask

  // Tests
  task automatic test_rate();
    int start;
    $display("test rate: N = 3, two averages at full rate");
    cfg_send(1'b1, 1'b0, 2, 1'b0);
    start = take_times.size();
    for (int i = 0; i < 6; i++) begin
      frame(0, 399);
    end
    expect_spacing(start, take_times.size() - 1, INTERVAL, "rate");
    if (reissues != 0) begin
      fail("a vector was held at full rate with N = 3");
    end
    drain(20000, "rate");
    if (m_done != 2 || passes_solved != 2) begin
      fail("rate: two averages expected");
    end
  endtask

  task automatic test_gaps();
    $display("test gaps: N = 2, random gaps and steps");
    cfg_send(1'b1, 1'b1, 1, 1'b0);
    for (int i = 0; i < 4; i++) begin
      for (int line = 0; line < LINES; line += $urandom_range(12, 1)) begin
        send(line, line == 0, 1'b0, $urandom_range(3, 0) == 0 ? $urandom_range(20, 1) : 0);
      end
      send(399, 1'b0, 1'b1, 0);
    end
    drain(20000, "gaps");
  endtask

  task automatic test_sequence();
    int seq_before;
    $display("test sequence: frame rules and sequence errors");
    restart(1'b0, 0);
    cfg_send(1'b0, 1'b0, 0, 1'b1);
    send(5, 1'b1, 1'b0);
    send(6, 1'b0, 1'b1);
    if (st_seq_errors != 0 || st_in_frame) begin
      fail("vectors with RUN clear were counted");
    end
    cfg_send(1'b1, 1'b0, 1, 1'b0);
    // RUN waits for a sof, silently
    send(7, 1'b0, 1'b0);
    send(8, 1'b0, 1'b1);
    if (st_seq_errors != 0 || st_in_frame) begin
      fail("vectors before the first sof were not dropped silently");
    end
    // sof at line 450 opens the frame, later lines count
    send(450, 1'b1, 1'b0);
    if (st_seq_errors != 1 || !st_in_frame || st_frames != 0) begin
      fail("sof at line 450");
    end
    send(3, 1'b0, 1'b0);
    send(3, 1'b0, 1'b0);
    send(2, 1'b0, 1'b0);
    send(10, 1'b0, 1'b0);
    send(400, 1'b0, 1'b0);
    send(11, 1'b0, 1'b0);
    if (st_seq_errors != 4 || st_frames != 1) begin
      fail("repeated, descending and out-of-range lines");
    end
    // frame without eof, then a new frame
    send(20, 1'b0, 1'b0);
    send(4, 1'b1, 1'b0);
    if (st_frames != 2) begin
      fail("sof did not start the second frame");
    end
    send(30, 1'b0, 1'b1);
    if (st_in_frame || st_frames != 0 || st_avg_done != 1) begin
      fail("eof did not close the average");
    end
    // outside a frame
    seq_before = int'(st_seq_errors);
    send(31, 1'b0, 1'b0);
    send(32, 1'b0, 1'b1);
    if (int'(st_seq_errors) != seq_before + 2) begin
      fail("vectors outside a frame were not counted as errors");
    end
    // sof and eof on one vector, N = 1 twice on one vector
    cfg_send(1'b1, 1'b1, 0, 1'b0);
    send(0, 1'b1, 1'b1);
    send(1, 1'b1, 1'b1);
    drain(20000, "sequence");
  endtask

  task automatic test_saturation();
    $display("test saturation: SEQ_ERRORS stops at 65535");
    cfg_send(1'b1, 1'b0, 0, 1'b1);
    send(450, 1'b1, 1'b1);
    for (int i = 0; i < 65540; i++) begin
      send(1, 1'b0, 1'b0);
    end
    if (st_seq_errors != 16'hFFFF) begin
      fail("SEQ_ERRORS does not saturate");
    end
    cfg_send(1'b0, 1'b0, 0, 1'b1);
    cfg_send(1'b1, 1'b0, 0, 1'b0);
    if (st_seq_errors != 0) begin
      fail("SEQ_ERRORS not cleared at start");
    end
  endtask

  task automatic test_stop();
    $display("test stop: RUN cleared in the first and in the last frame");
    cfg_send(1'b1, 1'b0, 2, 1'b0);
    frame(0, 199, 1, 1'b1, 1'b0);
    cfg_send(1'b0, 1'b0, 2, 1'b1);
    if (q_avg.size() != 0) begin
      fail("an abandoned average made a pass");
    end
    send(200, 1'b0, 1'b0);
    cfg_send(1'b1, 1'b1, 1, 1'b0);
    send(201, 1'b0, 1'b0);
    frame(0, 399, 2);
    frame(0, 199, 1, 1'b1, 1'b0);
    cfg_send(1'b0, 1'b1, 1, 1'b1);
    drain(20000, "stop in the last frame");
    // quick stop and start in one transfer
    cfg_send(1'b1, 1'b0, 0, 1'b0);
    frame(0, 99, 1, 1'b1, 1'b0);
    cfg_send(1'b1, 1'b0, 0, 1'b1);
    if (st_in_frame) begin
      fail("stop with restart left the frame open");
    end
    frame(0, 399, 3);
    drain(20000, "stop and restart");
    // RUN cleared without the stop flag, as after a fabric reset
    frame(0, 99, 1, 1'b1, 1'b0);
    cfg_send(1'b0, 1'b0, 0, 1'b0);
    if (st_in_frame) begin
      fail("RUN cleared without the stop flag left the frame open");
    end
    drain(20000, "RUN cleared");
    cfg_send(1'b1, 1'b0, 0, 1'b0);
  endtask

  task automatic test_config();
    $display("test config: N and ONE_REF apply per average");
    restart(1'b0, 2);
    frame(0, 199, 4, 1'b1, 1'b0);
    cfg_send(1'b1, 1'b1, 1, 1'b0);
    frame(200, 399, 4, 1'b0);
    frame(0, 399, 4);
    if (st_frames != 2) begin
      fail("N changed during the average");
    end
    frame(0, 399, 4);
    if (st_frames != 0 || st_avg_done != 1) begin
      fail("the average did not end with its own N");
    end
    for (int i = 0; i < 2; i++) begin
      frame(0, 399, 4);
      if (i < 1 && st_frames != 9'(i + 1)) begin
        fail("new N not applied to the next average");
      end
    end
    drain(20000, "config");
  endtask

  task automatic test_single();
    int start;
    longint span;
    $display("test single: N = 1 with the solver at 16 cycles a line");
    cfg_send(1'b1, 1'b0, 0, 1'b0);
    start = take_times.size();
    for (int i = 0; i < 4; i++) begin
      frame(0, 399);
    end
    span = take_times[take_times.size() - 1] - take_times[start + 800];
    $display("  N = 1: %0.2f cycles a vector over the last two frames, %0d issues again, passes queued up to %0d",
             real'(span) / 799.0, reissues, max_queue);
    if (span > 800 * 18 || span < 799 * 15) begin
      fail("N = 1 rate is not one vector every 16 cycles");
    end
    if (max_queue < 2) begin
      fail("no pass was pending behind an active one");
    end
    drain(40000, "single");
    // lines in the other region never wait
    frame(0, 399);
    start = take_times.size();
    frame(305, 399);
    expect_spacing(start, take_times.size() - 1, INTERVAL, "other region");
    drain(40000, "other region");
    sol_gap_min = 1;
    sol_gap_max = 1;
    for (int i = 0; i < 3; i++) begin
      frame(0, 399);
    end
    drain(40000, "single, fast solver");
    sol_gap_min = 16;
    sol_gap_max = 16;
  endtask

  task automatic test_third();
    $display("test third: short frames with N = 1 fill the pass queue");
    cfg_send(1'b1, 1'b0, 0, 1'b0);
    for (int i = 0; i < 6; i++) begin
      frame(0, 9);
    end
    frame(300, 320);
    frame(0, 5);
    drain(60000, "third");
    frame(0, 399);
    frame(0, 9);
    frame(360, 365);
    frame(300, 302);
    frame(0, 3);
    drain(60000, "fourth pass");
    if (max_queue < 3) begin
      fail("the third pass slot was not reached");
    end
  endtask

  task automatic test_no_eof();
    $display("test no_eof: last frame without eof, next sof at a higher line");
    cfg_send(1'b1, 1'b0, 0, 1'b0);
    frame(0, 99, 1, 1'b1, 1'b0);
    repeat (200) @(negedge clk);
    frame(150, 399);
    drain(20000, "no eof");
    cfg_send(1'b1, 1'b0, 1, 1'b0);
    frame(0, 399, 5);
    frame(0, 99, 1, 1'b1, 1'b0);
    repeat (100) @(negedge clk);
    frame(150, 399);
    drain(20000, "no eof, N = 2");
  endtask

  task automatic test_reset();
    $display("test reset: core reset in mid-traffic");
    cfg_send(1'b1, 1'b0, 0, 1'b0);
    sol_gap_min = 1;
    sol_gap_max = 20;
    frame(0, 399, 3);
    frame(0, 150, 2);
    core_reset(4);
    frame(0, 399, 2);
    frame(0, 399, 7);
    drain(20000, "reset");
    fork
      begin
        frame(0, 399);
      end
      begin
        repeat ($urandom_range(1500, 100)) @(negedge clk);
      end
    join_any
    disable fork;
    core_reset(4);
    frame(0, 399, 5);
    drain(20000, "reset 2");
  endtask

  task automatic test_overlap(input int frames);
    bit traffic_done;
    $display("test overlap: configuration at random times during traffic");
    restart(1'b0, 1);
    cfg_quiet = 1'b0;
    traffic_done = 1'b0;
    fork
      begin
        for (int i = 0; i < frames; i++) begin
          random_frame($urandom_range(20, 1), 5, 20);
        end
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          repeat ($urandom_range(600, 1)) @(negedge clk);
          case ($urandom_range(3, 0))
            0: cfg_send(1'b1, 1'b1, 1, 1'b1);
            1: cfg_send(1'b0, 1'b0, 0, 1'b1);
            default: cfg_send(1'b1, 1'($urandom_range(1, 0)), $urandom_range(2, 0), 1'b0);
          endcase
        end
      end
    join
    cfg_quiet = 1'b1;
    cfg_send(1'b0, reg_one_ref, reg_avg_m1, 1'b1);
    drain(100000, "overlap");
    cfg_send(1'b1, reg_one_ref, reg_avg_m1, 1'b0);
  endtask

  task automatic test_random(input int frames);
    $display("test random: %0d frames", frames);
    for (int i = 0; i < frames; i++) begin
      if ($urandom_range(5, 0) == 0) begin
        sol_gap_min = $urandom_range(16, 1);
        sol_gap_max = sol_gap_min + $urandom_range(20, 0);
      end
      if ($urandom_range(7, 0) == 0) begin
        cfg_send(1'b1, 1'($urandom_range(1, 0)), $urandom_range(3, 0), 1'b0);
      end
      if ($urandom_range(15, 0) == 0) begin
        cfg_send(1'b0, reg_one_ref, reg_avg_m1, 1'b1);
        send($urandom_range(399, 0), 1'b0, 1'b0);
        cfg_send(1'b1, reg_one_ref, reg_avg_m1, 1'b0);
      end
      random_frame($urandom_range(30, 1), 8, 10);
    end
    cfg_send(1'b0, reg_one_ref, reg_avg_m1, 1'b1);
    drain(100000, "random");
    cfg_send(1'b1, reg_one_ref, reg_avg_m1, 1'b0);
  endtask

  // Watchdog
  initial begin
    #200ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  string test_name;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    model_reset();
    max_queue = 0;
    core_reset(4);

    if (test_name == "all" || test_name == "rate") test_rate();
    if (test_name == "all" || test_name == "gaps") test_gaps();
    if (test_name == "all" || test_name == "sequence") test_sequence();
    if (test_name == "all" || test_name == "stop") test_stop();
    if (test_name == "all" || test_name == "config") test_config();
    if (test_name == "all" || test_name == "single") test_single();
    if (test_name == "all" || test_name == "third") test_third();
    if (test_name == "all" || test_name == "no_eof") test_no_eof();
    if (test_name == "all" || test_name == "reset") test_reset();
    if (test_name == "all" || test_name == "random") test_random(60);
    if (test_name == "all" || test_name == "overlap") test_overlap(40);
    if (test_name == "all" || test_name == "saturation") test_saturation();

    $display("cycles %0d, vectors %0d, issued again %0d, passes solved %0d, most passes queued %0d", cycle,
             next_id, reissues, passes_solved, max_queue);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
