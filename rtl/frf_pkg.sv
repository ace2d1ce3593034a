// Sizes and static tables of ERGENE-FRF
package frf_pkg;

  localparam int LANES = 2;
  localparam int INTERVAL = (21 + LANES - 1) / LANES;
  localparam int PHASE_W = 4;
  localparam int LINES = 400;
  localparam int ALT_FIRST = 305;
  localparam int AVG_W = 24;

  // SRAM word address of a line entry
  function automatic logic [9:0] line_address(input logic [8:0] line, input logic alt, input logic entry);
    logic [8:0] base;
    if (alt && line >= 9'(ALT_FIRST)) begin
      base = line + 9'(400 - ALT_FIRST);
    end else begin
      base = line;
    end
    return {base, entry};
  endfunction

  // Product terms: C0..C12 are 0..12, P0..P3 are 13..16, the tag is 17
  localparam int TERMS = 18;
  localparam int TERM_P0 = 13;
  localparam int TERM_TAG = 17;
  localparam int TERM_IDLE = -1;

  localparam int KIND_IDLE = 0;
  localparam int KIND_CROSS = 1;
  localparam int KIND_POWER = 2;

  localparam int BANKS = 9;
  localparam int TAG_BANK = 8;

  // Slot tables, a row of terms by lane (31 idle)
  function automatic int slot_term(input int slot, input int lane);
    logic [0:3][4:0] row;
    row = {4{5'd31}};
    case (LANES)
      2: begin
        case (slot)
          0: row = {5'd13, 5'd13, 5'd31, 5'd31};
          1: row = {5'd0, 5'd1, 5'd31, 5'd31};
          2: row = {5'd14, 5'd14, 5'd31, 5'd31};
          3: row = {5'd2, 5'd3, 5'd31, 5'd31};
          4: row = {5'd15, 5'd15, 5'd31, 5'd31};
          5: row = {5'd4, 5'd5, 5'd31, 5'd31};
          6: row = {5'd16, 5'd16, 5'd31, 5'd31};
          7: row = {5'd6, 5'd7, 5'd31, 5'd31};
          8: row = {5'd8, 5'd9, 5'd31, 5'd31};
          9: row = {5'd10, 5'd11, 5'd31, 5'd31};
          10: row = {5'd12, 5'd31, 5'd31, 5'd31};
          default: row = {4{5'd31}};
        endcase
      end
      3: begin
        case (slot)
          0: row = {5'd0, 5'd13, 5'd13, 5'd31};
          1: row = {5'd1, 5'd14, 5'd14, 5'd31};
          2: row = {5'd2, 5'd15, 5'd15, 5'd31};
          3: row = {5'd3, 5'd16, 5'd16, 5'd31};
          4: row = {5'd4, 5'd5, 5'd6, 5'd31};
          5: row = {5'd7, 5'd8, 5'd9, 5'd31};
          6: row = {5'd10, 5'd11, 5'd12, 5'd31};
          default: row = {4{5'd31}};
        endcase
      end
      default: begin
        case (slot)
          0: row = {5'd13, 5'd13, 5'd8, 5'd9};
          1: row = {5'd0, 5'd1, 5'd2, 5'd3};
          2: row = {5'd14, 5'd14, 5'd10, 5'd11};
          3: row = {5'd4, 5'd5, 5'd6, 5'd7};
          4: row = {5'd15, 5'd15, 5'd12, 5'd31};
          5: row = {5'd16, 5'd16, 5'd31, 5'd31};
          default: row = {4{5'd31}};
        endcase
      end
    endcase
    return row[lane] == 5'd31 ? TERM_IDLE : int'(row[lane]);
  endfunction

  // A power term takes two neighbouring lanes, the first channel in the lower one
  function automatic int slot_half(input int slot, input int lane);
    if (lane > 0 && slot_term(slot, lane) >= TERM_P0 && slot_term(slot, lane - 1) == slot_term(slot, lane)) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic int slot_kind(input int slot, input int lane);
    int term = slot_term(slot, lane);
    if (term < 0) begin
      return KIND_IDLE;
    end
    if (term >= TERM_P0) begin
      return KIND_POWER;
    end
    return KIND_CROSS;
  endfunction

  // Operand channels, x1 and x2 are 0 and 1, y1..y6 are 2..7
  function automatic int slot_channel_a(input int slot, input int lane);
    int term = slot_term(slot, lane);
    case (slot_kind(slot, lane))
      KIND_POWER: return 2 * (term - TERM_P0) + slot_half(slot, lane);
      KIND_CROSS: return term <= 6 ? 0 : 1;
      default: return 0;
    endcase
  endfunction

  function automatic int slot_channel_b(input int slot, input int lane);
    int term = slot_term(slot, lane);
    case (slot_kind(slot, lane))
      KIND_POWER: return slot_channel_a(slot, lane);
      KIND_CROSS: return term == 0 ? 1 : (term <= 6 ? term + 1 : term - 5);
      default: return 0;
    endcase
  endfunction

  function automatic int term_slot(input int term);
    for (int slot = 0; slot < INTERVAL; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot_term(slot, lane) == term) begin
          return slot;
        end
      end
    end
    return -1;
  endfunction

  function automatic int term_lane(input int term, input int half);
    for (int slot = 0; slot < INTERVAL; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot_term(slot, lane) == term && slot_half(slot, lane) == half) begin
          return lane;
        end
      end
    end
    return -1;
  endfunction

  // Bank tables, the terms of entries 0 and 1
  function automatic int bank_term(input int bank, input int entry);
    logic [0:1][4:0] pair;
    pair = {2{5'd31}};
    case (LANES)
      2: begin
        case (bank)
          0: pair = {5'd0, 5'd10};
          1: pair = {5'd1, 5'd11};
          2: pair = {5'd6, 5'd8};
          3: pair = {5'd7, 5'd9};
          4: pair = {5'd4, 5'd16};
          5: pair = {5'd13, 5'd5};
          6: pair = {5'd14, 5'd2};
          7: pair = {5'd15, 5'd3};
          8: pair = {5'd12, 5'd17};
          default: pair = {2{5'd31}};
        endcase
      end
      3: begin
        case (bank)
          0: pair = {5'd0, 5'd1};
          1: pair = {5'd13, 5'd4};
          2: pair = {5'd14, 5'd2};
          3: pair = {5'd15, 5'd3};
          4: pair = {5'd16, 5'd5};
          5: pair = {5'd6, 5'd7};
          6: pair = {5'd8, 5'd10};
          7: pair = {5'd9, 5'd11};
          8: pair = {5'd12, 5'd17};
          default: pair = {2{5'd31}};
        endcase
      end
      default: begin
        case (bank)
          0: pair = {5'd13, 5'd0};
          1: pair = {5'd8, 5'd1};
          2: pair = {5'd9, 5'd2};
          3: pair = {5'd14, 5'd3};
          4: pair = {5'd10, 5'd4};
          5: pair = {5'd11, 5'd5};
          6: pair = {5'd15, 5'd6};
          7: pair = {5'd12, 5'd7};
          8: pair = {5'd16, 5'd17};
          default: pair = {2{5'd31}};
        endcase
      end
    endcase
    return pair[entry] == 5'd31 ? TERM_IDLE : int'(pair[entry]);
  endfunction

  // Bank entry (2 x bank + entry) that holds a term
  function automatic logic [4:0] term_entry(input int term);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (bank_term(bank, entry) == term) begin
          return 5'(2 * bank + entry);
        end
      end
    end
    return 5'd31;
  endfunction

  // Phases whose ending edge the accumulation reserves in a bank
  function automatic logic [15:0] bank_busy_phases(input int bank);
    logic [15:0] busy = '0;
    for (int entry = 0; entry < 2; entry++) begin
      int term = bank_term(bank, entry);
      if (term == TERM_TAG) begin
        busy[1] = 1'b1;
        busy[3] = 1'b1;
      end else begin
        busy[(3 + term_slot(term)) % INTERVAL] = 1'b1;
        busy[(5 + term_slot(term)) % INTERVAL] = 1'b1;
      end
    end
    return busy;
  endfunction

endpackage
