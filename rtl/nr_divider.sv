// Non-restoring reciprocal of the RLS gain, floor(2^38 / max(alpha, 2^17)).
// A start loads the clamped denominator, its triple and the first partial
// remainder, then each of the next twelve cycles retires two quotient bits.
// All four outcomes of the two steps are formed straight from the remainder
// register, so the loop is one adder followed by two selects.

module nr_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] denominator,
  output logic [23:0] quotient
);

  localparam logic signed [25:0] FIRST_REMAINDER = 26'sd16384;
  localparam logic [23:0] DENOMINATOR_FLOOR = 24'd131072;

  logic              below_floor;
  logic [23:0]       clamped;
  logic [3:0]        steps_left;
  logic signed [25:0] divisor;
  logic signed [25:0] divisor_triple;
  logic signed [25:0] remainder;

  // Clamp to 2^17
  assign below_floor = denominator[23] | (denominator[22:17] == 6'd0);
  assign clamped = below_floor ? DENOMINATOR_FLOOR : denominator;

  // Step count
  always_ff @(posedge clk) begin
    if (rst) begin
      steps_left <= 4'd0;
    end else if (start) begin
      steps_left <= 4'd12;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  // Both outcomes of both steps
  logic signed [25:0] first_minus;
  logic signed [25:0] first_plus;
  logic signed [25:0] second_minus_minus;
  logic signed [25:0] second_minus_plus;
  logic signed [25:0] second_plus_minus;
  logic signed [25:0] second_plus_plus;

  assign first_minus = (remainder <<< 1) - divisor;
  assign first_plus = (remainder <<< 1) + divisor;
  assign second_minus_minus = (remainder <<< 2) - divisor_triple;
  assign second_minus_plus = (remainder <<< 2) - divisor;
  assign second_plus_minus = (remainder <<< 2) + divisor;
  assign second_plus_plus = (remainder <<< 2) + divisor_triple;

  // Select by the signs
  // The selects are AND-OR on purpose. Written as muxes, synthesis merges the
  // adders into one behind the select and the loop grows by a second carry chain.
  logic               remainder_negative;
  logic               first_negative;
  logic               select_minus_minus;
  logic               select_minus_plus;
  logic               select_plus_minus;
  logic               select_plus_plus;
  logic signed [25:0] second;

  assign remainder_negative = remainder[25];
  assign first_negative = (remainder_negative & first_plus[25]) | (~remainder_negative & first_minus[25]);

  assign select_minus_minus = ~remainder_negative & ~first_negative;
  assign select_minus_plus = ~remainder_negative & first_negative;
  assign select_plus_minus = remainder_negative & ~first_negative;
  assign select_plus_plus = remainder_negative & first_negative;

  assign second = ({26{select_minus_minus}} & second_minus_minus)
                | ({26{select_minus_plus}} & second_minus_plus)
                | ({26{select_plus_minus}} & second_plus_minus)
                | ({26{select_plus_plus}} & second_plus_plus);

  // Remainder and quotient registers
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= {2'b00, clamped};
      divisor_triple <= {2'b00, clamped} + {1'b0, clamped, 1'b0};
      remainder <= FIRST_REMAINDER;
    end else if (steps_left != 4'd0) begin
      remainder <= second;
      quotient <= {quotient[21:0], ~first_negative, ~second[25]};
    end
  end

endmodule
