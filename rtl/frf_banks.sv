// Bank array: accumulation schedule, tag access, tag sweep and solver read engine
//
// Every vector issued at E0 gets a context (line address, go, replace) and a one-hot
// stage that counts the cycles since E0. A word in slot s is read at E3+s and written
// at E5+s, the line's tag is read at E1 and written at E3, and each bank registers
// its access one cycle ahead. Two vectors can be in flight, the older one in the
// previous context until its last write at E(I+4). Solver reads take the phases that
// accumulation never uses and return through the slices' return registers.
module frf_banks
  import frf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [PHASE_W-1:0]   phase,
  input  logic [LANES*48-1:0]  prod,
  input  logic                 vec_issue,
  input  logic                 vec_alt,
  input  logic                 vec_go,
  input  logic                 vec_replace,
  input  logic [8:0]           vec_line,
  output logic [63:0]          tag_rdata,
  input  logic [63:0]          tag_wdata,
  output logic                 banks_ready,
  output logic                 bank_busy,
  input  logic                 rd_req,
  input  logic [8:0]           rd_line,
  input  logic                 rd_alt,
  output logic [1:0]           rd_valid,
  output logic [4:0]           rd_entry0,
  output logic [4:0]           rd_entry1,
  output logic [63:0]          rd_data0,
  output logic [63:0]          rd_data1,
  output logic                 rd_done,
  output logic                 rd_done_next
);

  localparam int STAGES = INTERVAL + 2;

  // Vector contexts
  logic [9:0] issue_address;
  logic [STAGES:1] current_stage;
  logic [8:0] current_base;
  logic current_go_held;
  logic current_replace_held;
  logic [STAGES:1] previous_stage;
  logic [8:0] previous_base;
  logic previous_go;
  logic previous_replace;

  assign issue_address = line_address(vec_line, vec_alt, 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_stage <= '0;
      previous_stage <= '0;
    end else begin
      previous_stage <= {(vec_issue ? current_stage[STAGES-1:1] : previous_stage[STAGES-1:1]), 1'b0};
      current_stage <= vec_issue ? STAGES'(1) : {current_stage[STAGES-1:1], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (vec_issue) begin
      current_base <= issue_address[9:1];
      previous_base <= current_base;
      previous_go <= current_go_held;
      previous_replace <= current_replace_held;
    end
    if (current_stage[1]) begin
      current_go_held <= vec_go;
    end
    if (current_stage[3]) begin
      current_replace_held <= vec_replace;
    end
  end

  // go is known from c1 and replace from c3, before they are registered here
  logic current_go;
  logic current_replace;

  assign current_go = current_stage[1] ? vec_go : current_go_held;
  assign current_replace = current_stage[3] ? vec_replace : current_replace_held;

  // Tag sweep
  logic [8:0] sweep_line;
  logic sweep_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_line <= '0;
      banks_ready <= 1'b0;
      sweep_zero <= 1'b1;
    end else begin
      sweep_zero <= !banks_ready;
      if (!banks_ready) begin
        sweep_line <= sweep_line + 9'd1;
        banks_ready <= sweep_line == 9'd511;
      end
    end
  end

  // Solver read engine
  localparam int ENTRIES = 2 * BANKS;

  logic [ENTRIES-1:0] pending_q;
  logic [ENTRIES-1:0] pending;
  logic [8:0] read_base_q;
  logic [8:0] read_base;
  logic [9:0] request_address;

  // A request restarts the engine. The solver sends the next one no earlier than
  // the cycle of rd_done, four cycles after the last grant, which rd_done_next announces.
  assign request_address = line_address(rd_line, rd_alt, 1'b0);
  assign pending = rd_req ? '1 : pending_q;
  assign read_base = rd_req ? request_address[9:1] : read_base_q;

  // A grant in this cycle reaches the macro at the end of the next phase
  logic [BANKS-1:0] bank_free;
  logic [BANKS-1:0] bank_want;
  logic [BANKS-1:0] grant_first;
  logic [BANKS-1:0] grant_second;
  logic [BANKS-1:0] grant;
  logic [BANKS-1:0] grant_entry;
  logic [ENTRIES-1:0] granted;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_free
    localparam logic [15:0] BUSY = bank_busy_phases(bank);
    logic [15:0] free_now;

    for (genvar p = 0; p < 16; p++) begin : g_phase
      assign free_now[p] = p < INTERVAL && !BUSY[(p + 1) % INTERVAL];
    end

    assign bank_free[bank] = free_now[phase];
    assign bank_want[bank] = bank_free[bank] && (pending[2*bank] || pending[2*bank+1]);
    assign grant_entry[bank] = !pending[2*bank];
    assign granted[2*bank] = grant[bank] && !grant_entry[bank];
    assign granted[2*bank+1] = grant[bank] && grant_entry[bank];
  end

  always_comb begin
    grant_first = '0;
    grant_second = '0;
    for (int index = BANKS - 1; index >= 0; index--) begin
      if (bank_want[index]) begin
        grant_second = grant_first;
        grant_first = '0;
        grant_first[index] = 1'b1;
      end
    end
  end

  assign grant = grant_first | grant_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending & ~granted;
    end
  end

  always_ff @(posedge clk) begin
    read_base_q <= read_base;
  end

  // Return pipeline: access registers, macro, read register, return register
  logic [3:0] return_valid [2];
  logic [BANKS-1:0] return_bank [2][4];
  logic [3:0] return_half [2];
  logic [3:0] return_last;
  logic grant_last;

  assign grant_last = |pending && !(|(pending & ~granted));

  for (genvar port = 0; port < 2; port++) begin : g_return
    logic [BANKS-1:0] port_grant;

    assign port_grant = port == 0 ? grant_first : grant_second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid[port] <= '0;
      end else begin
        return_valid[port] <= {return_valid[port][2:0], |port_grant};
      end
    end

    always_ff @(posedge clk) begin
      return_bank[port][0] <= port_grant;
      return_bank[port][1] <= return_bank[port][0];
      return_bank[port][2] <= return_bank[port][1];
      return_bank[port][3] <= return_bank[port][2];
      return_half[port] <= {return_half[port][2:0], |(port_grant & grant_entry)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_last <= '0;
    end else begin
      return_last <= {return_last[2:0], grant_last};
    end
  end

  // Bank accesses
  logic [63:0] bank_rdata [BANKS];
  logic [63:0] bank_return [BANKS];
  logic [9:0] tag_write_address;
  logic [63:0] direct_data;

  assign tag_write_address = {current_base, 1'b1};
  assign direct_data = sweep_zero ? 64'd0 : tag_wdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int TERM0 = bank_term(bank, 0);
    localparam int TERM1 = bank_term(bank, 1);
    localparam int SLOT0 = term_slot(TERM0);
    localparam int SLOT1 = term_slot(TERM1);
    localparam logic [STAGES:1] READ0 = STAGES'(1) << SLOT0;
    localparam logic [STAGES:1] WRITE0 = STAGES'(1) << (SLOT0 + 2);
    localparam logic [STAGES:1] READ1 = TERM1 == TERM_TAG ? '0 : STAGES'(1) << SLOT1;
    localparam logic [STAGES:1] WRITE1 = TERM1 == TERM_TAG ? '0 : STAGES'(1) << (SLOT1 + 2);

    logic current_read;
    logic current_write;
    logic current_entry;
    logic previous_write;
    logic previous_entry;
    logic tag_read;
    logic tag_write;
    logic sweep_write;
    logic solver_read;
    logic next_read;
    logic next_write;
    logic next_replace;
    logic next_direct;
    logic [9:0] next_address;
    logic return_load;
    logic [63:0] rdata;
    logic [63:0] return_data;

    assign current_read = current_go && |(current_stage & (READ0 | READ1));
    assign current_write = current_go && |(current_stage & (WRITE0 | WRITE1));
    assign current_entry = |(current_stage & (READ1 | WRITE1));
    assign previous_write = previous_go && |(previous_stage & (WRITE0 | WRITE1));
    assign previous_entry = |(previous_stage & WRITE1);
    assign solver_read = grant[bank];
    // A solver read's word is in the read register in the cycle that
    // return_bank[port][2] marks, and the return register takes it at the end of
    // that cycle
    assign return_load = return_bank[0][2][bank] || return_bank[1][2][bank];

    if (bank == TAG_BANK) begin : g_tag
      assign tag_read = vec_issue;
      assign tag_write = current_go && current_stage[1];
      assign sweep_write = !banks_ready;
    end else begin : g_word
      assign tag_read = 1'b0;
      assign tag_write = 1'b0;
      assign sweep_write = 1'b0;
    end

    // Sources never meet in one cycle, so the address is an AND-OR of them
    assign next_read = current_read || solver_read;
    assign next_write = current_write || previous_write || tag_write || sweep_write;
    assign next_direct = tag_write || sweep_write;
    assign next_replace = (current_write && current_replace) || (previous_write && previous_replace);
    assign next_address = ({10{current_read || current_write}} & {current_base, current_entry})
                        | ({10{previous_write}} & {previous_base, previous_entry})
                        | ({10{solver_read}} & {read_base, grant_entry[bank]})
                        | ({10{tag_write}} & tag_write_address)
                        | ({10{sweep_write}} & {sweep_line, 1'b1});

    frf_bank #(
      .BANK(bank)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .phase(phase),
      .prod(prod),
      .next_read(next_read),
      .next_write(next_write),
      .next_replace(next_replace),
      .next_direct(next_direct),
      .next_address(next_address),
      .direct_data(direct_data),
      .tag_read(tag_read),
      .tag_address(issue_address),
      .return_load(return_load),
      .rdata(rdata),
      .return_data(return_data)
    );

    assign bank_rdata[bank] = rdata;
    assign bank_return[bank] = return_data;
  end

  assign tag_rdata = bank_rdata[TAG_BANK];

  // Read bus
  always_comb begin
    rd_data0 = '0;
    rd_data1 = '0;
    for (int index = 0; index < BANKS; index++) begin
      rd_data0 = rd_data0 | ({64{return_bank[0][3][index]}} & bank_return[index]);
      rd_data1 = rd_data1 | ({64{return_bank[1][3][index]}} & bank_return[index]);
    end
  end

  function automatic logic [3:0] bank_index(input logic [BANKS-1:0] onehot);
    logic [3:0] position;
    position = '0;
    for (int index = 0; index < BANKS; index++) begin
      position = position | ({4{onehot[index]}} & 4'(index));
    end
    return position;
  endfunction

  assign rd_valid = {return_valid[1][3], return_valid[0][3]};
  assign rd_entry0 = {bank_index(return_bank[0][3]), return_half[0][3]};
  assign rd_entry1 = {bank_index(return_bank[1][3]), return_half[1][3]};
  assign rd_done = return_last[3];
  assign rd_done_next = return_last[2];

  // sweep_zero also covers the last sweep write, one cycle after banks_ready
  assign bank_busy = !banks_ready || sweep_zero || |pending_q || |return_valid[0] || |return_valid[1];

endmodule
