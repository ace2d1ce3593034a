// Unit testbench of frf_solver: read engine, pass protocol and result sink
module frf_solver_tb
  import frf_pkg::*;
;

  localparam int PASSES = 6;
  localparam int ENTRIES = 18;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  always #5 clk = ~clk;

  logic pass_active;
  logic pass_one_ref;
  logic pass_alt;
  logic [AVG_W-1:0] pass_avg;
  logic [9:0] pass_ready_line;
  logic pass_done;
  logic [9:0] read_line;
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
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic res_last;
  logic clear_counts = 1'b0;
  logic [15:0] st_singular;
  logic sol_busy;

  frf_solver dut (.*);

  // Pass settings: [0] one_ref, [1] alt, [3:2] ready mode, [5:4] res_ready mode, [63:32] average
  logic [63:0] settings [PASSES];
  // Sums by pass, line and term (17 is the tag)
  logic [63:0] sums [PASSES * 400 * ENTRIES];

  int errors = 0;
  int cycle = 0;
  int pass_index = 0;
  int out;
  int expected_line = 0;
  int read_pending = 0;
  int last_request = -1;
  int request_count = 0;
  int rate_bad = 0;
  int words_in_line = 0;
  int singular_lines = 0;

  // Scheduled returns: entry and data per cycle offset
  int return_at [ENTRIES];
  int read_start;
  int read_last;
  int read_pass;
  int read_line_index;
  logic [9:0] previous_read_line = '0;
  logic check_read_line = 1'b0;

  function automatic int term_of_entry(input int entry);
    return bank_term(entry / 2, entry % 2);
  endfunction

  task automatic schedule_read(input int line);
    int slots [17];
    int count;
    int order [ENTRIES];
    int position;
    read_last = cycle + $urandom_range(12, 16);
    foreach (slots[i]) slots[i] = 0;
    slots[read_last - cycle] = 1;
    count = 1;
    while (count < ENTRIES) begin
      int c = $urandom_range(4, read_last - cycle);
      if (slots[c] < 2) begin
        slots[c]++;
        count++;
      end
    end
    foreach (order[i]) order[i] = i;
    order.shuffle();
    position = 0;
    for (int c = 0; c < 17; c++) begin
      for (int n = 0; n < slots[c]; n++) begin
        return_at[order[position]] = cycle + c;
        position++;
      end
    end
    read_line_index = line;
    read_pass = pass_index;
  endtask

  // Pass source
  always_comb begin
    pass_active = pass_index < PASSES;
    pass_one_ref = pass_active ? settings[pass_index][0] : 1'b0;
    pass_alt = pass_active ? settings[pass_index][1] : 1'b0;
    pass_avg = pass_active ? settings[pass_index][55:32] : '0;
  end

  int ready_base = 0;

  always_comb begin
    pass_ready_line = 10'd400;
    if (pass_active && settings[pass_index][3:2] == 2'd1) begin
      pass_ready_line = 10'((cycle - ready_base) / 20 > 400 ? 400 : (cycle - ready_base) / 20);
    end
  end

  // Read engine
  always_comb begin
    rd_valid = '0;
    rd_entry0 = '0;
    rd_entry1 = '0;
    rd_data0 = '0;
    rd_data1 = '0;
    rd_done = read_pending != 0 && cycle == read_last;
    rd_done_next = read_pending != 0 && cycle + 1 == read_last;
    if (read_pending != 0) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (return_at[e] == cycle) begin
          if (!rd_valid[0]) begin
            rd_valid[0] = 1'b1;
            rd_entry0 = 5'(e);
            rd_data0 = sums[(read_pass * 400 + read_line_index) * ENTRIES + term_of_entry(e)];
          end else begin
            rd_valid[1] = 1'b1;
            rd_entry1 = 5'(e);
            rd_data1 = sums[(read_pass * 400 + read_line_index) * ENTRIES + term_of_entry(e)];
          end
        end
      end
    end
  end

  // Result sink
  always_ff @(negedge clk) begin
    int mode;
    mode = pass_active ? int'(settings[pass_index][5:4]) : 0;
    case (mode)
      1: res_ready <= $urandom_range(0, 1) == 1;
      2: res_ready <= $urandom_range(0, 9) == 0;
      default: res_ready <= 1'b1;
    endcase
  end

  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      // read protocol; a request may come in the cycle of the previous read's rd_done
      check_read_line <= rd_done && read_line_index != 399;
      if (rd_done) begin
        read_pending <= 0;
        if (read_line_index != 399) begin
          previous_read_line <= 10'(read_line_index + 1);
        end
      end
      if (rd_req) begin
        if (read_pending != 0 && !rd_done) begin
          $display("ERROR %0d: rd_req while a read is pending", cycle);
          errors++;
        end
        if (!pass_active || int'(rd_line) != expected_line || {1'b0, rd_line} >= pass_ready_line || rd_alt != pass_alt) begin
          $display("ERROR %0d: rd_req line %0d, expected %0d, ready %0d", cycle, rd_line, expected_line, pass_ready_line);
          errors++;
        end
        // the first request of a pass can come at the advance and the second a cycle ahead of it
        if (settings[pass_index][5:2] == 4'd0 && last_request >= 0 && expected_line > 0
            && (expected_line == 1 ? cycle - last_request > 16 : cycle - last_request != 16)) begin
          rate_bad++;
        end
        last_request <= cycle;
        expected_line <= expected_line + 1;
        read_pending <= 1;
        schedule_read(int'(rd_line));
      end

      // pass_done and read_line follow the last return by one edge
      if (pass_done) begin
        if (read_line != 10'd0 || expected_line != 400) begin
          $display("ERROR %0d: pass_done with read_line %0d after line %0d", cycle, read_line, expected_line);
          errors++;
        end
        $fdisplay(out, "P %0d %0d", pass_index, cycle);
        pass_index <= pass_index + 1;
        expected_line <= 0;
        last_request <= -1;
        ready_base <= cycle;
      end

      // output hold while stalled
      if (held_valid && (!res_valid || res_data != held_data || res_last != held_last)) begin
        $display("ERROR %0d: result word changed while stalled", cycle);
        errors++;
      end
      held_valid <= res_valid && !res_ready;
      held_data <= res_data;
      held_last <= res_last;
      if (res_valid && res_ready) begin
        $fdisplay(out, "W %0d %016x", cycle, res_data);
        if (res_last != (words_in_line == 15)) begin
          $display("ERROR %0d: res_last on word %0d", cycle, words_in_line);
          errors++;
        end
        if (words_in_line == 0 && res_data[35]) begin
          singular_lines++;
        end
        words_in_line <= words_in_line == 15 ? 0 : words_in_line + 1;
      end
    end
  end

  // read_line after every line read
  always_ff @(posedge clk) begin
    if (check_read_line && read_line != previous_read_line) begin
      $display("ERROR %0d: read_line %0d, expected %0d", cycle, read_line, previous_read_line);
      errors++;
    end
  end

  string directory;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    $readmemh({directory, "/settings.hex"}, settings);
    $readmemh({directory, "/sums.hex"}, sums);
    out = $fopen({directory, "/results.txt"}, "w");
    foreach (return_at[i]) return_at[i] = -1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (pass_index == PASSES);
    repeat (2000) @(negedge clk);
    if (res_valid || sol_busy) begin
      $display("ERROR: solver still busy at the end");
      errors++;
    end
    if (st_singular != 16'(singular_lines)) begin
      $display("ERROR: st_singular %0d, lines sent with REF_SINGULAR %0d", st_singular, singular_lines);
      errors++;
    end
    $display("RATE %0d request intervals other than 16 cycles in full-rate passes", rate_bad);
    if (rate_bad != 0) errors++;
    $fclose(out);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog at pass %0d", pass_index);
    $finish;
  end

endmodule
