// One correlator lag lane, on the gated lane clock
module corr_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic        chip_valid,
  input  logic        chip_first,
  input  logic        chip_negate,
  output logic [19:0] acc_i,
  output logic [19:0] acc_q
);

  logic [19:0] base_i;
  logic [19:0] base_q;
  logic [19:0] term_i;
  logic [19:0] term_q;

  // The first chip of a pass loads the lane, so the previous pass result
  // stays readable until this lane's first product arrives.
  assign base_i = chip_first ? 20'd0 : acc_i;
  assign base_q = chip_first ? 20'd0 : acc_q;
  assign term_i = {{10{sample_i[9]}}, sample_i} ^ {20{chip_negate}};
  assign term_q = {{10{sample_q[9]}}, sample_q} ^ {20{chip_negate}};

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (sample_valid && chip_valid) begin
      acc_i <= base_i + term_i + 20'(chip_negate);
      acc_q <= base_q + term_q + 20'(chip_negate);
    end
  end

endmodule
