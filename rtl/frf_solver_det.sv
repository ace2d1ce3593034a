// Exact reference determinant G11 G22 - |G12|^2 from 32-bit sums
//
// One 32 x 17 signed multiplier forms the six half products in turn, and a 66-bit
// accumulator adds them, so D is exact also when the references are nearly
// coherent. D is ready 8 cycles after start.
module frf_solver_det (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [31:0]        g11,
  input  logic [31:0]        g22,
  input  logic [31:0]        g12_re,
  input  logic [31:0]        g12_im,
  output logic               done,
  output logic signed [65:0] det
);

  logic [2:0] count;
  logic       running;
  logic       product_valid;
  logic       product_last;
  logic       product_upper;
  logic       product_first;
  logic       product_negate;
  logic signed [48:0] product;
  logic signed [31:0] left;
  logic signed [16:0] right;
  logic signed [65:0] term;

  // operand select
  always_comb begin
    case (count)
      3'd0: begin left = g11; right = {1'b0, g22[15:0]}; end
      3'd1: begin left = g11; right = {g22[31], g22[31:16]}; end
      3'd2: begin left = g12_re; right = {1'b0, g12_re[15:0]}; end
      3'd3: begin left = g12_re; right = {g12_re[31], g12_re[31:16]}; end
      3'd4: begin left = g12_im; right = {1'b0, g12_im[15:0]}; end
      default: begin left = g12_im; right = {g12_im[31], g12_im[31:16]}; end
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        count <= count + 3'd1;
        if (count == 3'd5) begin
          running <= 1'b0;
        end
      end
      product_valid <= running;
      product_last <= running && count == 3'd5;
      done <= product_last;
    end
  end

  // multiply
  always_ff @(posedge clk) begin
    product <= left * right;
    product_upper <= count[0];
    product_first <= count == 3'd0;
    product_negate <= count != 3'd0 && count != 3'd1;
  end

  // accumulate
  assign term = product_upper ? (66'(product) <<< 16) : 66'(product);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        det <= term;
      end else if (product_negate) begin
        det <= det - term;
      end else begin
        det <= det + term;
      end
    end
  end

endmodule
