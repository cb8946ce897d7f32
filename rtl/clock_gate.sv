// Integrated clock gate from the kit, transparent while test_en is high

module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (en),
    .CLK  (clk),
    .SCE  (test_en)
  );

endmodule
