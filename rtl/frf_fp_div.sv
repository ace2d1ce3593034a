// Floating-point divider, two quotient bits per cycle
//
// Restoring division of the mantissas, 20 quotient bits in 10 cycles, truncated to
// 18. A new start is taken in the last cycle of a division at the earliest, and the
// quotient holds until the next division ends.
module frf_fp_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [28:0] dividend,
  input  logic [28:0] divisor,
  output logic        done,
  output logic [28:0] quotient
);

  logic        busy;
  logic [3:0]  count;
  logic [19:0] remainder;
  logic [17:0] denominator;
  logic [19:0] bits;
  logic        sign;
  logic [9:0]  exponent;
  logic        zero;
  logic        finish;

  logic [19:0] step_remainder [3];
  logic [19:0] step_bits [3];

  assign finish = busy && count == 4'd9;

  // two restoring steps
  always_comb begin
    step_remainder[0] = remainder;
    step_bits[0] = bits;
    for (int i = 0; i < 2; i++) begin
      if (step_remainder[i] >= {2'b00, denominator}) begin
        step_remainder[i+1] = (step_remainder[i] - {2'b00, denominator}) << 1;
        step_bits[i+1] = {step_bits[i][18:0], 1'b1};
      end else begin
        step_remainder[i+1] = step_remainder[i] << 1;
        step_bits[i+1] = {step_bits[i][18:0], 1'b0};
      end
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd9) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // operands and iteration
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {2'b00, dividend[17:0]};
      denominator <= divisor[17:0];
      bits <= '0;
      sign <= dividend[28] ^ divisor[28];
      exponent <= dividend[27:18] - divisor[27:18];
      zero <= !dividend[17];
    end else if (busy) begin
      remainder <= step_remainder[2];
      bits <= step_bits[2];
    end
  end

  // normalize the finished quotient
  always_ff @(posedge clk) begin
    if (finish) begin
      if (zero) begin
        quotient <= '0;
      end else if (step_bits[2][19]) begin
        quotient <= {sign, exponent, step_bits[2][19:2]};
      end else begin
        quotient <= {sign, exponent - 10'd1, step_bits[2][18:1]};
      end
    end
  end

endmodule
