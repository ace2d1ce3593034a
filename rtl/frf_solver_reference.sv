// Line values of the solver: reference value, singular test and reciprocal
//
// The exact determinant starts with the line and is ready 15 cycles later. D (or
// G11 with one reference) and the singular test are registered at cycle 16, the
// floating-point value at cycle 17, and the reciprocal r = 1/D (or 1/G11) follows at
// cycle 28. The outputs hold until the same cycles of the next line.
module frf_solver_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        one_ref,
  input  logic [63:0] cross0,
  input  logic [63:0] power0,
  output logic        singular,
  output logic [28:0] reference,
  output logic [28:0] reciprocal
);

  localparam logic [28:0] FP_ONE = {1'b0, 10'd0, 18'h20000};

  logic [16:0] timing;
  logic        line_one_ref;
  logic [65:0] determinant;
  logic [65:0] reference_in;
  logic [64:0] magnitude;
  logic [28:0] magnitude_convert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= '0;
    end else begin
      timing <= {timing[15:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      line_one_ref <= one_ref;
    end
  end

  frf_solver_det u_det (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .g11(power0[63:32]),
    .g22(power0[31:0]),
    .g12_re(cross0[63:32]),
    .g12_im(cross0[31:0]),
    .done(),
    .det(determinant)
  );

  // cycle 15: singular test. A line that is not singular has a positive D (or G11),
  // so the value is converted without taking its magnitude, and the reference of a
  // singular line, whose results are zeroed, is never used.
  assign reference_in = line_one_ref ? 66'(signed'(power0[63:32])) : determinant;

  always_ff @(posedge clk) begin
    if (timing[14]) begin
      magnitude <= reference_in[64:0];
      singular <= reference_in[65] || reference_in == '0;
    end
  end

  // cycle 16: floating-point value
  frf_fp_from_int #(.WIDTH(66)) u_convert (.value({1'b0, magnitude}), .result(magnitude_convert));

  always_ff @(posedge clk) begin
    if (timing[15]) begin
      reference <= magnitude_convert;
    end
  end

  frf_fp_div u_divide (
    .clk(clk),
    .rst_n(rst_n),
    .start(timing[16]),
    .dividend(FP_ONE),
    .divisor(reference),
    .done(),
    .quotient(reciprocal)
  );

endmodule
