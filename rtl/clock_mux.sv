// Clock select, clk1 when sel is high

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // Use a kit cell so that synthesis keeps one named point for the clock definitions.
  sg13g2_mux2_1 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
