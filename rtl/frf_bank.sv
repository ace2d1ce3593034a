// Bank slice: read register, accumulate adders and access registers of one SRAM
//
// The sequencer decides every access one cycle ahead, and the slice registers it
// next to the macro, so address and controls leave flops on the macro's own clock
// branch. The read register takes A_DOUT on every edge with no logic in front,
// because the macro's clock-to-output leaves under a nanosecond of the cycle. A
// write adds the transported product to the read register, or writes the product
// alone when the line is replaced, and the sum drives A_DIN directly. Solver reads
// return through a register of their own, loaded only at the edges that bring a
// solver read's word, so the read register drives the slice's adders and this one
// register and stays beside its macro. The return register takes the read
// register's word a cycle later, since A_DOUT leaves the macro too late in the
// cycle for a multiplexer and a long wire in front of a second register.
module frf_bank
  import frf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [PHASE_W-1:0]   phase,
  input  logic [LANES*48-1:0]  prod,
  input  logic                 next_read,
  input  logic                 next_write,
  input  logic                 next_replace,
  input  logic                 next_direct,
  input  logic [9:0]           next_address,
  input  logic [63:0]          direct_data,
  input  logic                 tag_read,
  input  logic [9:0]           tag_address,
  input  logic                 return_load,
  output logic [63:0]          rdata,
  output logic [63:0]          return_data
);

  localparam int TERM1 = bank_term(BANK, 1);

  // S4 transport
  logic [47:0] product [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    localparam int TERM = bank_term(BANK, entry);
    localparam int FIRST = term_lane(TERM, 0);
    localparam int SECOND = term_lane(TERM, 1);

    if (TERM == TERM_TAG) begin : g_tag
      assign product[entry] = '0;
    end else if (TERM >= TERM_P0) begin : g_power
      assign product[entry] = {prod[48*FIRST + 24 +: 24], prod[48*SECOND + 24 +: 24]};
    end else begin : g_cross
      assign product[entry] = prod[48*FIRST +: 48];
    end
  end

  // The register loads only at the edges that bring this bank's products and holds
  // otherwise. Every bank then has its own load phases, which also keeps synthesis
  // from merging the transport registers of different slices into one flop.
  localparam int TERM0 = bank_term(BANK, 0);
  localparam int LOAD0 = (3 + term_slot(TERM0)) % INTERVAL;

  logic [47:0] transport;
  logic first;

  always_ff @(posedge clk) begin
    first <= phase == PHASE_W'(LOAD0);
  end

  if (TERM1 == TERM_TAG) begin : g_single
    always_ff @(posedge clk) begin
      if (first) begin
        transport <= product[0];
      end
    end
  end else begin : g_pair
    // The selects are decoded a cycle early, so the phase bus does not fan out to
    // the whole register
    localparam int LOAD1 = (3 + term_slot(TERM1)) % INTERVAL;

    logic second;

    always_ff @(posedge clk) begin
      second <= phase == PHASE_W'(LOAD1);
      if (second) begin
        transport <= product[1];
      end else if (first) begin
        transport <= product[0];
      end
    end
  end

  // Access registers
  logic read_q;
  logic write_q;
  logic replace_q;
  logic direct_q;
  logic [9:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      replace_q <= 1'b0;
      direct_q <= 1'b0;
    end else begin
      read_q <= next_read;
      write_q <= next_write;
      replace_q <= next_replace;
      direct_q <= next_direct;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= next_address;
  end

  // S5 accumulate
  logic [31:0] old_hi;
  logic [31:0] old_lo;
  logic [31:0] sum_hi;
  logic [31:0] sum_lo;
  logic [63:0] wdata;

  assign old_hi = replace_q ? 32'd0 : rdata[63:32];
  assign old_lo = replace_q ? 32'd0 : rdata[31:0];
  assign sum_hi = old_hi + {{8{transport[47]}}, transport[47:24]};
  assign sum_lo = old_lo + {{8{transport[23]}}, transport[23:0]};

  // Macro pins
  logic sram_enable;
  logic sram_read;
  logic [9:0] sram_address;
  logic [63:0] sram_rdata;

  // The tag bank takes the line's tag read straight from the sequencer, because the
  // line is known only in the cycle before the read. Its phase is never scheduled.
  if (BANK == TAG_BANK) begin : g_tag
    assign sram_enable = read_q | write_q | tag_read;
    assign sram_read = read_q | tag_read;
    assign sram_address = tag_read ? tag_address : address_q;
    assign wdata = direct_q ? direct_data : {sum_hi, sum_lo};
  end else begin : g_word
    assign sram_enable = read_q | write_q;
    assign sram_read = read_q;
    assign sram_address = address_q;
    assign wdata = {sum_hi, sum_lo};
  end

  frf_sram u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(write_q),
    .read(sram_read),
    .address(sram_address),
    .wdata(wdata),
    .rdata(sram_rdata)
  );

  // Read register
  always_ff @(posedge clk) begin
    rdata <= sram_rdata;
  end

  // Return register, for the solver's read bus
  always_ff @(posedge clk) begin
    if (return_load) begin
      return_data <= rdata;
    end
  end

endmodule
