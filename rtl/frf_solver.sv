// Line solver of ERGENE-FRF
//
// The solver works in 16-cycle windows that advance together: in each window the
// intake receives the next line, and the line received in the previous window starts
// in the response datapath and the line values unit, which finish it in place in a
// result store 29 cycles later. The output stage sends completed stores. Windows
// advance only when the read is complete and the next result store is free, so
// backpressure on res_ready stops the reads.
module frf_solver
  import frf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pass_active,
  input  logic               pass_one_ref,
  input  logic               pass_alt,
  input  logic [AVG_W-1:0]   pass_avg,
  input  logic [9:0]         pass_ready_line,
  output logic               pass_done,
  output logic [9:0]         read_line,
  output logic               rd_req,
  output logic [8:0]         rd_line,
  output logic               rd_alt,
  input  logic [1:0]         rd_valid,
  input  logic [4:0]         rd_entry0,
  input  logic [4:0]         rd_entry1,
  input  logic [63:0]        rd_data0,
  input  logic [63:0]        rd_data1,
  input  logic               rd_done,
  input  logic               rd_done_next,
  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,
  output logic               res_last,
  input  logic               clear_counts,
  output logic [15:0]        st_singular,
  output logic               sol_busy
);

  localparam logic [4:0] AGE_LAST = 5'd31;
  localparam logic [4:0] AGE_REFERENCE = 5'd17;
  localparam logic [4:0] AGE_RECIPROCAL = 5'd28;
  localparam logic [4:0] AGE_COMPLETE = 5'd29;

  // Window control
  logic [3:0] step;
  logic go;
  logic advance;
  logic decide;
  logic can_advance;
  logic will_advance;
  logic line_ready;
  logic start_read;
  logic requested;
  logic [9:0] next_line;

  logic fill_valid;
  logic fill_done;
  logic fill;
  logic [8:0] fill_line;
  logic fill_one_ref;
  logic [AVG_W-1:0] fill_avg;
  logic req_one_ref;
  logic [AVG_W-1:0] req_avg;

  logic [1:0] alloc_store;
  logic alloc_free;
  logic output_busy;

  // A read takes up to 16 cycles from rd_req to rd_done, so the next line is
  // requested a cycle ahead of the advance: as soon as the fill read is known to end
  // by the next cycle and the next store is free, from step 13 on. A free store
  // stays free until it is allocated, so the advance then follows the request.
  assign advance = step == 4'd15 && go;
  assign decide = step == 4'd14 || (step == 4'd15 && !go);
  assign can_advance = !fill_valid || ((fill_done || rd_done) && alloc_free);
  assign will_advance = !fill_valid || ((fill_done || rd_done || rd_done_next) && alloc_free);
  assign line_ready = pass_active && next_line < pass_ready_line && next_line < 10'(LINES);
  assign start_read = line_ready && !requested && will_advance && (step == 4'd13 || decide);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd15;
      go <= 1'b0;
      requested <= 1'b0;
      rd_req <= 1'b0;
      rd_line <= '0;
      rd_alt <= 1'b0;
    end else begin
      if (step != 4'd15) begin
        step <= step + 4'd1;
      end else if (go) begin
        step <= 4'd0;
      end
      go <= decide && can_advance && (fill_valid || line_ready || requested);
      if (start_read) begin
        requested <= 1'b1;
      end else if (advance) begin
        requested <= 1'b0;
      end
      rd_req <= start_read;
      if (start_read) begin
        rd_line <= next_line[8:0];
        rd_alt <= pass_alt;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      req_one_ref <= pass_one_ref;
      req_avg <= pass_avg;
    end
    if (advance) begin
      fill_line <= rd_line;
      fill_one_ref <= req_one_ref;
      fill_avg <= req_avg;
    end
  end

  // Pass progress
  logic last_read;

  assign last_read = rd_done && fill_line == 9'(LINES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_line <= '0;
      read_line <= '0;
      pass_done <= 1'b0;
      fill_valid <= 1'b0;
      fill_done <= 1'b0;
      fill <= 1'b0;
    end else begin
      pass_done <= last_read;
      if (last_read) begin
        read_line <= '0;
      end else if (rd_done) begin
        read_line <= {1'b0, fill_line} + 10'd1;
      end
      if (start_read) begin
        next_line <= next_line + 10'd1;
      end else if (pass_done) begin
        next_line <= '0;
      end
      if (advance) begin
        fill_valid <= requested;
        fill_done <= 1'b0;
        fill <= !fill;
      end else if (rd_done) begin
        fill_done <= 1'b1;
      end
    end
  end

  // Intake
  logic [23:0] value [2][34];
  logic [63:0] cross0 [2];
  logic [63:0] power0 [2];
  logic [1:0] stale;
  logic [8:0] frames [2];
  logic early_valid;
  logic early_buffer;
  logic [23:0] early_re;
  logic [23:0] early_im;
  logic [5:0] power_low [2];
  logic [5:0] g1_zero [2];

  frf_solver_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill(fill),
    .average(fill_avg),
    .rd_valid(rd_valid),
    .rd_entry0(rd_entry0),
    .rd_entry1(rd_entry1),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .value(value),
    .early_valid(early_valid),
    .early_buffer(early_buffer),
    .early_re(early_re),
    .early_im(early_im),
    .cross0(cross0),
    .power0(power0),
    .stale(stale),
    .frames(frames),
    .power_low(power_low),
    .g1_zero(g1_zero)
  );

  // Line flags from the filled buffer. Its last return can be written at the
  // advance, so the flags go to the store a cycle after it.
  logic allocate;
  logic flags_write;
  logic [1:0] flags_store;
  logic flags_buffer;
  logic flags_one_ref;
  logic [5:0] coh_zero;
  logic [5:0] h2_zero;

  assign allocate = advance && fill_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_write <= 1'b0;
    end else begin
      flags_write <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      flags_store <= alloc_store;
      flags_buffer <= fill;
      flags_one_ref <= fill_one_ref;
    end
  end

  assign coh_zero = power_low[flags_buffer];
  assign h2_zero = flags_one_ref ? g1_zero[flags_buffer] : '0;

  // Slots: a line in the datapath, by age since its window started. The ahead
  // values are the slot registers of the next cycle.
  logic [1:0] slot_valid;
  logic [1:0] slot_one_ref;
  logic [4:0] slot_age [2];
  logic [1:0] slot_intake;
  logic [1:0] slot_store [2];
  logic [1:0] ahead_valid;
  logic [1:0] ahead_one_ref;
  logic [4:0] ahead_age [2];
  logic [1:0] ahead_intake;
  logic [1:0] ahead_store [2];
  logic next_slot;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      if (allocate && next_slot == 1'(j)) begin
        ahead_valid[j] = 1'b1;
        ahead_age[j] = '0;
        ahead_one_ref[j] = fill_one_ref;
        ahead_intake[j] = fill;
        ahead_store[j] = alloc_store;
      end else begin
        ahead_valid[j] = slot_valid[j] && slot_age[j] != AGE_LAST;
        ahead_age[j] = slot_age[j] != AGE_LAST ? slot_age[j] + 5'd1 : slot_age[j];
        ahead_one_ref[j] = slot_one_ref[j];
        ahead_intake[j] = slot_intake[j];
        ahead_store[j] = slot_store[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_one_ref <= '0;
      slot_intake <= '0;
      slot_store <= '{default: '0};
      slot_age <= '{default: AGE_LAST};
      next_slot <= 1'b0;
    end else begin
      slot_valid <= ahead_valid;
      slot_one_ref <= ahead_one_ref;
      slot_intake <= ahead_intake;
      slot_store <= ahead_store;
      slot_age <= ahead_age;
      if (allocate) begin
        next_slot <= !next_slot;
      end
    end
  end

  // Line values
  logic young;
  logic line_start;
  logic singular;
  logic [28:0] reference;
  logic [28:0] reciprocal;

  assign young = !next_slot;
  assign line_start = slot_valid[young] && slot_age[young] == '0;

  frf_solver_reference u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .start(line_start),
    .one_ref(slot_one_ref[young]),
    .cross0(cross0[slot_intake[young]]),
    .power0(power0[slot_intake[young]]),
    .singular(singular),
    .reference(reference),
    .reciprocal(reciprocal)
  );

  logic reference_write;
  logic r_write;
  logic complete_write;
  logic [1:0] reference_store;
  logic [1:0] r_store;
  logic [1:0] complete_store;

  always_comb begin
    reference_write = 1'b0;
    r_write = 1'b0;
    complete_write = 1'b0;
    reference_store = slot_store[0];
    r_store = slot_store[0];
    complete_store = slot_store[0];
    for (int j = 0; j < 2; j++) begin
      if (slot_valid[j] && slot_age[j] == AGE_REFERENCE) begin
        reference_write = 1'b1;
        reference_store = slot_store[j];
      end
      if (slot_valid[j] && slot_age[j] == AGE_RECIPROCAL) begin
        r_write = 1'b1;
        r_store = slot_store[j];
      end
      if (slot_valid[j] && slot_age[j] == AGE_COMPLETE) begin
        complete_write = 1'b1;
        complete_store = slot_store[j];
      end
    end
  end

  // Response datapath
  logic x1_write;
  logic [1:0] x1_store;
  logic [2:0] x1_index;
  logic [57:0] x1_data;
  logic x2_write;
  logic [1:0] x2_store;
  logic [2:0] x2_index;
  logic [57:0] x2_data;
  logic s_write;
  logic [1:0] s_store;
  logic [2:0] s_index;
  logic [28:0] s_data;
  logic signed [11:0] s_candidate;
  logic s_nonzero;
  logic c_write;
  logic [1:0] c_store;
  logic [2:0] c_index;
  logic [28:0] c_data;

  frf_solver_response u_response (
    .clk(clk),
    .rst_n(rst_n),
    .slot_valid(slot_valid),
    .slot_one_ref(slot_one_ref),
    .slot_age(slot_age),
    .slot_store(slot_store),
    .ahead_valid(ahead_valid),
    .ahead_one_ref(ahead_one_ref),
    .ahead_age(ahead_age),
    .ahead_intake(ahead_intake),
    .fill(fill),
    .value(value),
    .early_valid(early_valid),
    .early_buffer(early_buffer),
    .early_re(early_re),
    .early_im(early_im),
    .x1_write(x1_write),
    .x1_store(x1_store),
    .x1_index(x1_index),
    .x1_data(x1_data),
    .x2_write(x2_write),
    .x2_store(x2_store),
    .x2_index(x2_index),
    .x2_data(x2_data),
    .s_write(s_write),
    .s_store(s_store),
    .s_index(s_index),
    .s_data(s_data),
    .s_candidate(s_candidate),
    .s_nonzero(s_nonzero),
    .c_write(c_write),
    .c_store(c_store),
    .c_index(c_index),
    .c_data(c_data)
  );

  // Result stores and output
  frf_solver_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allocate(allocate),
    .alloc_store(alloc_store),
    .alloc_free(alloc_free),
    .line(fill_line),
    .average(fill_avg[7:0]),
    .one_ref(fill_one_ref),
    .flags_write(flags_write),
    .flags_store(flags_store),
    .frames(frames[flags_buffer]),
    .stale(stale[flags_buffer]),
    .coh_zero(coh_zero),
    .h2_zero(h2_zero),
    .reference_write(reference_write),
    .reference_store(reference_store),
    .singular(singular),
    .reference(reference),
    .r_write(r_write),
    .r_store(r_store),
    .reciprocal(reciprocal),
    .complete_write(complete_write),
    .complete_store(complete_store),
    .x1_write(x1_write),
    .x1_store(x1_store),
    .x1_index(x1_index),
    .x1_data(x1_data),
    .x2_write(x2_write),
    .x2_store(x2_store),
    .x2_index(x2_index),
    .x2_data(x2_data),
    .s_write(s_write),
    .s_store(s_store),
    .s_index(s_index),
    .s_data(s_data),
    .s_candidate(s_candidate),
    .s_nonzero(s_nonzero),
    .c_write(c_write),
    .c_store(c_store),
    .c_index(c_index),
    .c_data(c_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .clear_counts(clear_counts),
    .st_singular(st_singular),
    .busy(output_busy)
  );

  assign sol_busy = fill_valid || |slot_valid || output_busy || step != 4'd15 || go;

endmodule
