// Two-flop synchronizer for a single level signal

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // The flops carry no reset, since they pass the reset signals themselves.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
