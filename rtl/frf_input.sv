// Bin input and frame control of ERGENE-FRF. A free-running interval counter lets a
// bin-vector in only at the end of phase 0, and in the next cycle we decide once whether the
// vector is counted and update the frame, average and solver pass state from that decision.
// A counted vector whose address the solver has not yet read for an older pass stays in the
// input register and is issued again at every phase 0 until the line has been read.
module frf_input
  import frf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               bin_valid,
  output logic               bin_ready,
  input  logic [8:0]         bin_line,
  input  logic               bin_sof,
  input  logic               bin_eof,

  input  logic               cfg_load,
  input  logic               cfg_run,
  input  logic               cfg_one_ref,
  input  logic               cfg_stop,
  input  logic [7:0]         cfg_avg_m1,
  output logic               cfg_want,

  input  logic               banks_ready,
  output logic [PHASE_W-1:0] phase,
  output logic               in_load,
  output logic               vec_issue,
  output logic [8:0]         vec_line,
  output logic               vec_alt,
  output logic               vec_go,
  input  logic [63:0]        tag_rdata,
  output logic [63:0]        tag_wdata,
  output logic               vec_replace,
  output logic               in_busy,

  output logic               pass_active,
  output logic               pass_one_ref,
  output logic               pass_alt,
  output logic [AVG_W-1:0]   pass_avg,
  output logic [9:0]         pass_ready_line,
  input  logic               pass_done,
  input  logic [9:0]         read_line,

  output logic               st_running,
  output logic               st_in_frame,
  output logic [8:0]         st_frames,
  output logic [15:0]        st_avg_done,
  output logic [15:0]        st_seq_errors,
  output logic               clear_counts
);

  // The previous vector's last write ends at E(I+4), the edge that ends this phase
  localparam logic [PHASE_W-1:0] LAST_WRITE_PHASE = PHASE_W'((INTERVAL + 4) % INTERVAL);
  localparam logic [9:0] ALL_LINES = 10'(LINES);

  // Interval counter
  logic [PHASE_W-1:0] phase_q;
  logic               phase_start;
  logic               phase_end;

  assign phase_start = phase_q == '0;
  assign phase_end = phase_q == PHASE_W'(INTERVAL - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (phase_end) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 1'b1;
    end
  end

  assign phase = phase_q;

  // State declarations
  logic               bin_ready_q;
  logic               admit_q;
  logic               issue_q;
  logic               go_q;
  logic               issue_c1_q;
  logic               issue_c2_q;
  logic               replace_q;

  logic               cur_valid;
  logic [8:0]         cur_line;
  logic               cur_sof;
  logic               cur_eof;
  logic               cur_alt;
  logic               cur_counted;
  logic               cur_held;
  logic               cur_own;
  logic [1:0]         cur_slot;
  logic [AVG_W-1:0]   cur_avg;

  logic               prev_valid;
  logic               prev_counted;
  logic               prev_own;
  logic [1:0]         prev_slot;
  logic [8:0]         prev_line;

  logic               run_q;
  logic               armed_q;
  logic               frame_open_q;
  logic               frame_counted_q;
  logic               last_open_q;
  logic [8:0]         frames_q;
  logic [9:0]         next_line_q;
  logic [AVG_W-1:0]   avg_q;
  logic [7:0]         avg_m1_q;
  logic               one_ref_q;
  logic [15:0]        avg_done_q;
  logic [15:0]        seq_errors_q;

  logic               pend_valid;
  logic               pend_run;
  logic               pend_one_ref;
  logic               pend_stop;
  logic [7:0]         pend_avg_m1;
  logic [7:0]         cfg_avg_m1_q;
  logic               cfg_one_ref_q;
  logic               cfg_want_q;
  logic               clear_q;

  logic [2:0]         slot_valid;
  logic [AVG_W-1:0]   slot_avg [3];
  logic [2:0]         slot_one_ref;
  logic [9:0]         ready_q;

  // Bin handshake
  logic admit;
  logic reissue;

  assign bin_ready = bin_ready_q;
  assign in_load = bin_valid & bin_ready_q;
  assign admit = admit_q;
  assign reissue = phase_start & cur_held;

  // The third pass slot only ever holds a pass made by the vector in the input register, so
  // no vector may come in behind it and the hold never needs to look at that slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_ready_q <= 1'b0;
    end else begin
      bin_ready_q <= phase_end & banks_ready & !cur_held & !slot_valid[2];
    end
  end

  // Decision of a new vector
  logic       run_now;
  logic       take;
  logic       in_frame;
  logic       in_order;
  logic       in_sequence;
  logic       vec_counted;
  logic       seq_error;
  logic       sof_complete;
  logic [8:0] frames_before;
  logic       new_average;
  logic [7:0] avg_m1_now;
  logic       one_ref_now;
  logic       frame_starts;
  logic       last_starts;
  logic       in_last_frame;
  logic       eof_complete;
  logic [AVG_W-1:0] vec_average;
  logic [AVG_W-1:0] avg_plus_one;
  logic [AVG_W-1:0] avg_plus_two;

  assign run_now = run_q & (armed_q | cur_sof);
  assign take = admit & run_now;
  assign in_frame = cur_sof | frame_open_q;
  assign in_order = cur_sof | ({1'b0, cur_line} >= next_line_q);

  assign in_sequence = take & in_frame & (cur_line < 9'(LINES)) & in_order;
  assign seq_error = take & !in_sequence;

  // Every write, frame count and pass decision of the vector follows this one bit
  assign vec_counted = in_sequence;

  assign sof_complete = take & cur_sof & last_open_q;
  assign frames_before = sof_complete ? 9'd0 : frames_q;
  assign new_average = frames_before == 9'd0;
  assign avg_m1_now = new_average ? cfg_avg_m1_q : avg_m1_q;
  assign one_ref_now = new_average ? cfg_one_ref_q : one_ref_q;
  assign frame_starts = vec_counted & (cur_sof | !frame_counted_q);
  assign last_starts = frame_starts & (frames_before == {1'b0, avg_m1_now});
  assign in_last_frame = (last_open_q & !cur_sof) | last_starts;
  assign eof_complete = take & cur_eof & in_last_frame;
  assign avg_plus_one = avg_q + 1'b1;
  assign avg_plus_two = avg_q + AVG_W'(2);
  assign vec_average = sof_complete ? avg_plus_one : avg_q;

  // Pass queue occupancy
  logic [1:0] pass_count;
  logic       pass_pop;
  logic       pass_push;

  assign pass_count = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
  assign pass_pop = pass_done & slot_valid[0];
  assign pass_push = last_starts;

  // Hold against the active and pending passes
  logic       own_new;
  logic [1:0] slot_new;
  logic       check_own;
  logic [1:0] check_slot;
  logic [9:0] address_low;
  logic [9:0] address_high;
  logic [9:0] vec_address;
  logic [1:0] same_address;
  logic [1:0] unread;
  logic       hold_now;
  logic       reissue_check;
  logic       go_now;

  assign own_new = vec_counted & in_last_frame;
  assign slot_new = last_starts ? pass_count : pass_count - 2'd1;
  assign check_own = admit ? own_new : cur_own;
  assign check_slot = admit ? slot_new : cur_slot;

  assign address_low = line_address(cur_line, 1'b0, 1'b0);
  assign address_high = line_address(cur_line, 1'b1, 1'b0);
  assign vec_address = cur_alt ? address_high : address_low;

  for (genvar slot = 0; slot < 2; slot++) begin : g_same
    assign same_address[slot] = vec_address == (slot_avg[slot][0] ? address_high : address_low);
  end

  // read_line is back at 0 in the cycle of pass_done, while slot 0 still holds the
  // pass that has read every line
  assign unread[0] = slot_valid[0] & !pass_done & !(check_own & (check_slot == 2'd0)) & same_address[0]
                     & ({1'b0, cur_line} >= read_line);
  assign unread[1] = slot_valid[1] & !(check_own & (check_slot == 2'd1)) & same_address[1];
  assign hold_now = |unread;
  assign reissue_check = issue_q & cur_held;
  assign go_now = (vec_counted | reissue_check) & !hold_now;

  // Issue and tag stages
  logic       replace;
  logic [8:0] tag_frames;

  assign replace = !tag_rdata[63] | (tag_rdata[23:0] != cur_avg);
  assign tag_frames = replace ? 9'd1 : tag_rdata[32:24] + 9'd1;
  assign tag_wdata = {1'b1, 30'd0, tag_frames, cur_avg};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_q <= 1'b0;
      issue_q <= 1'b0;
      go_q <= 1'b0;
      issue_c1_q <= 1'b0;
      issue_c2_q <= 1'b0;
      replace_q <= 1'b0;
    end else begin
      admit_q <= in_load;
      issue_q <= in_load | reissue;
      go_q <= go_now;
      issue_c1_q <= issue_q;
      issue_c2_q <= issue_c1_q;
      if (issue_c2_q) begin
        replace_q <= replace;
      end
    end
  end

  assign vec_issue = issue_q;
  assign vec_go = go_q;
  assign vec_replace = replace_q;

  // Vector records
  logic [1:0] cur_slot_aged;
  logic [1:0] prev_slot_aged;

  assign cur_slot_aged = (pass_pop & (cur_slot != 2'd0)) ? cur_slot - 2'd1 : cur_slot;
  assign prev_slot_aged = (pass_pop & (prev_slot != 2'd0)) ? prev_slot - 2'd1 : prev_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_line <= '0;
      cur_sof <= 1'b0;
      cur_eof <= 1'b0;
      cur_alt <= 1'b0;
      cur_counted <= 1'b0;
      cur_held <= 1'b0;
      cur_own <= 1'b0;
      cur_slot <= '0;
      cur_avg <= '0;
    end else begin
      if (phase_start & !cur_held) begin
        cur_valid <= in_load;
        cur_counted <= 1'b0;
        cur_own <= 1'b0;
      end else if (admit) begin
        cur_counted <= vec_counted;
        cur_own <= own_new;
      end

      if (in_load) begin
        cur_line <= bin_line;
        cur_sof <= bin_sof;
        cur_eof <= bin_eof;
        cur_alt <= avg_q[0] ^ (bin_sof & last_open_q);
      end

      if (issue_q) begin
        cur_held <= (vec_counted | cur_held) & hold_now;
      end

      if (admit) begin
        cur_slot <= (pass_pop && slot_new != 2'd0) ? slot_new - 2'd1 : slot_new;
        cur_avg <= vec_average;
      end else begin
        cur_slot <= cur_slot_aged;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
      prev_counted <= 1'b0;
      prev_own <= 1'b0;
      prev_slot <= '0;
      prev_line <= '0;
    end else if (phase_start & !cur_held) begin
      prev_valid <= cur_valid;
      prev_counted <= cur_counted;
      prev_own <= cur_own;
      prev_slot <= cur_slot_aged;
      prev_line <= cur_line;
    end else begin
      if (phase_q == LAST_WRITE_PHASE) begin
        prev_valid <= 1'b0;
        prev_counted <= 1'b0;
      end
      prev_slot <= prev_slot_aged;
    end
  end

  assign vec_line = cur_line;
  assign vec_alt = cur_alt;
  assign in_busy = cur_valid | prev_valid;

  // Configuration, applied between vectors
  logic cfg_apply;
  logic stop_now;
  logic start_now;

  assign cfg_apply = pend_valid & !bin_ready_q & !admit;
  assign stop_now = cfg_apply & (pend_stop | (run_q & !pend_run));
  assign start_now = cfg_apply & pend_run & (!run_q | stop_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_run <= 1'b0;
      pend_one_ref <= 1'b0;
      pend_stop <= 1'b0;
      pend_avg_m1 <= '0;
      cfg_want_q <= 1'b1;
    end else begin
      if (cfg_load) begin
        pend_valid <= 1'b1;
        pend_run <= cfg_run;
        pend_one_ref <= cfg_one_ref;
        pend_avg_m1 <= cfg_avg_m1;
        pend_stop <= cfg_stop | (pend_stop & !cfg_apply);
        cfg_want_q <= 1'b0;
      end else if (cfg_apply) begin
        pend_valid <= 1'b0;
        pend_stop <= 1'b0;
      end
    end
  end

  assign cfg_want = cfg_want_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      cfg_one_ref_q <= 1'b0;
      cfg_avg_m1_q <= '0;
      clear_q <= 1'b0;
    end else begin
      if (cfg_apply) begin
        run_q <= pend_run;
        cfg_one_ref_q <= pend_one_ref;
        cfg_avg_m1_q <= pend_avg_m1;
      end
      clear_q <= start_now;
    end
  end

  assign clear_counts = clear_q;

  // Frame and average state
  logic             abandon;
  logic [8:0]       frames_plus_one;
  logic [8:0]       frames_after;
  logic [AVG_W-1:0] avg_after;

  assign abandon = stop_now & !last_open_q & (frames_q != 9'd0);
  assign frames_plus_one = frames_q + 1'b1;

  // The sums are formed from the flops and only selected by the decision
  always_comb begin
    if (eof_complete) begin
      frames_after = '0;
    end else if (sof_complete) begin
      frames_after = 9'(frame_starts);
    end else if (frame_starts) begin
      frames_after = frames_plus_one;
    end else begin
      frames_after = frames_q;
    end
  end

  always_comb begin
    case ({sof_complete, eof_complete})
      2'b00: avg_after = avg_q;
      2'b11: avg_after = avg_plus_two;
      default: avg_after = avg_plus_one;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      frame_open_q <= 1'b0;
      frame_counted_q <= 1'b0;
      last_open_q <= 1'b0;
      frames_q <= '0;
      next_line_q <= '0;
      avg_q <= '0;
      avg_m1_q <= '0;
      one_ref_q <= 1'b0;
    end else if (take) begin
      armed_q <= 1'b1;
      frame_open_q <= in_frame & !cur_eof;
      frame_counted_q <= !cur_eof & (vec_counted | (frame_counted_q & !cur_sof));
      last_open_q <= !cur_eof & in_last_frame;
      frames_q <= frames_after;
      avg_q <= avg_after;
      if (vec_counted) begin
        next_line_q <= {1'b0, cur_line} + 10'd1;
      end else if (cur_sof) begin
        next_line_q <= '0;
      end
      if (frame_starts & new_average) begin
        avg_m1_q <= cfg_avg_m1_q;
        one_ref_q <= cfg_one_ref_q;
      end
    end else if (stop_now) begin
      armed_q <= 1'b0;
      frame_open_q <= 1'b0;
      frame_counted_q <= 1'b0;
      last_open_q <= 1'b0;
      frames_q <= '0;
      if (last_open_q | abandon) begin
        avg_q <= avg_plus_one;
      end
    end
  end

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_done_q <= '0;
      seq_errors_q <= '0;
    end else if (start_now) begin
      avg_done_q <= '0;
      seq_errors_q <= '0;
    end else begin
      if (sof_complete & eof_complete) begin
        avg_done_q <= avg_done_q + 16'd2;
      end else if (sof_complete | eof_complete) begin
        avg_done_q <= avg_done_q + 1'b1;
      end else if (stop_now & last_open_q) begin
        avg_done_q <= avg_done_q + 1'b1;
      end
      if (seq_error & (seq_errors_q != 16'hFFFF)) begin
        seq_errors_q <= seq_errors_q + 1'b1;
      end
    end
  end

  assign st_running = run_q;
  assign st_in_frame = frame_open_q;
  assign st_frames = frames_q;
  assign st_avg_done = avg_done_q;
  assign st_seq_errors = seq_errors_q;

  // Pass queue, oldest in slot 0
  logic [2:0]       kept_valid;
  logic [AVG_W-1:0] kept_avg [3];
  logic [2:0]       kept_one_ref;
  logic [2:0]       push_here;

  assign kept_valid = pass_pop ? {1'b0, slot_valid[2:1]} : slot_valid;
  assign kept_avg[0] = pass_pop ? slot_avg[1] : slot_avg[0];
  assign kept_avg[1] = pass_pop ? slot_avg[2] : slot_avg[1];
  assign kept_avg[2] = slot_avg[2];
  assign kept_one_ref = pass_pop ? {1'b0, slot_one_ref[2:1]} : slot_one_ref;
  assign push_here = {2'b0, pass_push} << (pass_count - 2'(pass_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_one_ref <= '0;
      for (int slot = 0; slot < 3; slot++) begin
        slot_avg[slot] <= '0;
      end
    end else begin
      slot_valid <= kept_valid | push_here;
      for (int slot = 0; slot < 3; slot++) begin
        slot_avg[slot] <= push_here[slot] ? vec_average : kept_avg[slot];
        slot_one_ref[slot] <= push_here[slot] ? one_ref_now : kept_one_ref[slot];
      end
    end
  end

  assign pass_active = slot_valid[0];
  assign pass_avg = slot_avg[0];
  assign pass_one_ref = slot_one_ref[0];
  assign pass_alt = slot_avg[0][0];

  // Final lines of a pass. Lines below the oldest write still pending for the pass are final,
  // and with its frame closed and nothing pending every line is.
  logic [9:0] ready_line [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_ready
    always_comb begin
      if (prev_counted & prev_own & (prev_slot == 2'(slot))) begin
        ready_line[slot] = {1'b0, prev_line};
      end else if (cur_counted & cur_own & (cur_slot == 2'(slot))) begin
        ready_line[slot] = {1'b0, cur_line};
      end else if (last_open_q & (pass_count == 2'(slot + 1))) begin
        ready_line[slot] = next_line_q;
      end else begin
        ready_line[slot] = ALL_LINES;
      end
    end
  end

  // The registered value is taken from the state before the edge, which at most lags by a
  // cycle in the safe direction. A pass that becomes active by a push starts at line 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else if (!kept_valid[0]) begin
      ready_q <= '0;
    end else if (pass_pop) begin
      ready_q <= ready_line[1];
    end else begin
      ready_q <= ready_line[0];
    end
  end

  assign pass_ready_line = ready_q;

endmodule
