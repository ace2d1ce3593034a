// Floating-point divider, two quotient bits per cycle
//
// Restoring division of the mantissas, 20 quotient bits in 10 cycles, truncated to
// 18. Each cycle subtracts one, two and three times the divisor in parallel and keeps
// the largest difference that stays positive, which gives the same bits as two
// restoring steps in half the depth. A new start is taken in the last cycle of a
// division at the earliest, and the quotient holds until the next division ends.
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
  logic [19:0] denominator3;
  logic [17:0] bits;
  logic        sign;
  logic [9:0]  exponent;
  logic        zero;
  logic        finish;

  logic [19:0] next_remainder;
  logic [1:0]  digit;
  logic [19:0] last_bits;

  assign finish = busy && count == 4'd9;

  // quotient digit from three parallel subtractions
  always_comb begin
    logic [20:0] twice;
    logic [20:0] difference [4];
    twice = {remainder, 1'b0};
    difference[0] = twice;
    difference[1] = twice - {3'b000, denominator};
    difference[2] = twice - {2'b00, denominator, 1'b0};
    difference[3] = twice - {1'b0, denominator3};
    if (!difference[3][20]) begin
      digit = 2'd3;
    end else if (!difference[2][20]) begin
      digit = 2'd2;
    end else if (!difference[1][20]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
    next_remainder = {difference[digit][18:0], 1'b0};
  end

  assign last_bits = {bits[17:0], digit};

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
      denominator3 <= {1'b0, divisor[17:0], 1'b0} + {2'b00, divisor[17:0]};
      bits <= '0;
      sign <= dividend[28] ^ divisor[28];
      exponent <= dividend[27:18] - divisor[27:18];
      zero <= !dividend[17];
    end else if (busy) begin
      remainder <= next_remainder;
      bits <= last_bits[17:0];
    end
  end

  // normalize the finished quotient
  always_ff @(posedge clk) begin
    if (finish) begin
      if (zero) begin
        quotient <= '0;
      end else if (last_bits[19]) begin
        quotient <= {sign, exponent, last_bits[19:2]};
      end else begin
        quotient <= {sign, exponent - 10'd1, last_bits[18:1]};
      end
    end
  end

endmodule
