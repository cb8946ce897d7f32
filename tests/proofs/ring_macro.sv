// Ring bank macro in the proofs. Both copies of the bank read one shared word, which
// stands for the macro's contents at the address of the read. The writes of the two
// copies are the same, so their contents are too.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] stored;
  logic [63:0] read_data;

  assign stored = ring_bank_proof.stored_word;

  // A read with a write returns the written word
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN)
      read_data <= (stored & ~A_BM) | (A_DIN & A_BM);
    else if (A_MEN && A_REN)
      read_data <= stored;
  end

  assign A_DOUT = read_data;

endmodule
