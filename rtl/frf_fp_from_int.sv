// Signed integer to floating point, truncating
module frf_fp_from_int #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  output logic [28:0]      result
);

  localparam int POS_W = $clog2(WIDTH);

  logic [WIDTH-1:0] magnitude;
  logic [POS_W-1:0] lead;
  logic             found;
  logic [WIDTH+16:0] shifted;

  assign magnitude = value[WIDTH-1] ? (~value + 1'b1) : value;

  always_comb begin
    lead = '0;
    found = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i]) begin
        lead = POS_W'(i);
        found = 1'b1;
      end
    end
  end

  // leading one to bit 17
  assign shifted = {magnitude, 17'd0} >> lead;

  assign result = found ? {value[WIDTH-1], 10'(lead), shifted[17:0]} : '0;

endmodule
