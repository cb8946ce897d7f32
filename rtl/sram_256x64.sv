// 256x64 single-port SRAM behind registered inputs and a registered output

module sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout
);

  logic        write_reg;
  logic        read_reg;
  logic [7:0]  addr_reg;
  logic [63:0] data_reg;
  logic [63:0] mask_reg;
  logic [63:0] macro_dout;

  // request register, BIST side first
  always_ff @(posedge clk) begin
    if (rst) begin
      write_reg <= 1'b0;
      read_reg <= 1'b0;
    end else if (bist_en) begin
      write_reg <= bist_wen;
      read_reg <= bist_ren;
    end else begin
      write_reg <= wen;
      read_reg <= ren;
    end
  end

  // The ring banks share one write bus, so synthesis would merge their data registers into one set
  // that drives all four macros. Each wrapper keeps its own, next to its macro's pins.
  (* keep *) always_ff @(posedge clk) begin
    if (bist_en) begin
      addr_reg <= bist_addr;
      data_reg <= bist_din;
      mask_reg <= bist_bm;
    end else begin
      addr_reg <= addr;
      data_reg <= din;
      mask_reg <= bm;
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_reg | read_reg),
    .A_WEN       (write_reg),
    .A_REN       (read_reg),
    .A_ADDR      (addr_reg),
    .A_DIN       (data_reg),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (mask_reg),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The macro output is captured on every edge with nothing in front of the
  // flop, because its clock-to-output delay leaves no room for a mux.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
