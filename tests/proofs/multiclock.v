// Clock and input timing of the multiclock proofs, one clock phase a solver step

module clock_source (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule

// Inputs that come from registers of other units change only with the rising clock edge
module steady_input (
  input         clk,
  input [255:0] value
);

  reg [255:0] last_value;
  reg             last_clk;

  initial last_clk = 1'b0;

  always @($global_clock) begin
    last_value <= value;
    last_clk <= clk;
  end

  always @*
    if (!(clk && !last_clk))
      assume (value == last_value);

endmodule
