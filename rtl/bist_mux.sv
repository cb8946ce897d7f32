// Memory test port, registered on the way to the six wrappers and back
//
// Every request is registered here and again in the selected wrapper. The
// select of each read travels alongside it, so the returning word can be
// picked from the right wrapper four edges later and registered onto
// bist_dout, where it stays until the next read returns.

module bist_mux (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout,
  output logic        bist_active,
  output logic [5:0]  mem_wen,
  output logic [5:0]  mem_ren,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_din,
  output logic [63:0] cir_bm,
  input  logic [63:0] ring_dout0,
  input  logic [63:0] ring_dout1,
  input  logic [63:0] ring_dout2,
  input  logic [63:0] ring_dout3,
  input  logic [63:0] cir_dout,
  input  logic [63:0] hist_dout
);

  localparam int READ_STAGES = 4;

  logic [2:0]  target;
  logic [5:0]  target_onehot;
  logic [63:0] target_bm;
  logic [READ_STAGES-1:0] read_valid;
  logic [2:0]  read_target [READ_STAGES];
  logic [63:0] read_word;

  // memory select
  always_comb begin
    target = 3'd4;
    target_bm = {64{1'b1}};
    case (bist_sel)
      3'd0: target = 3'd0;
      3'd1: target = 3'd1;
      3'd2: target = 3'd2;
      3'd3: target = 3'd3;
      3'd5: target = 3'd5;
      3'd6: target_bm = {{32{1'b0}}, {32{1'b1}}};
      3'd7: target_bm = {{32{1'b1}}, {32{1'b0}}};
      default: target = 3'd4;
    endcase
  end

  assign target_onehot = 6'(1) << target;

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      mem_wen <= 6'd0;
      mem_ren <= 6'd0;
    end else begin
      bist_active <= bist_en;
      mem_wen <= (bist_en & bist_wen) ? target_onehot : 6'd0;
      mem_ren <= (bist_en & bist_ren) ? target_onehot : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= bist_addr;
    mem_din <= bist_din;
    cir_bm <= target_bm;
  end

  // read select pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      for (int i = 0; i < READ_STAGES; i++) begin
        read_target[i] <= 3'd0;
      end
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], bist_en & bist_ren};
      read_target[0] <= target;
      for (int i = 1; i < READ_STAGES; i++) begin
        read_target[i] <= read_target[i-1];
      end
    end
  end

  // read return
  always_comb begin
    case (read_target[READ_STAGES-1])
      3'd0: read_word = ring_dout0;
      3'd1: read_word = ring_dout1;
      3'd2: read_word = ring_dout2;
      3'd3: read_word = ring_dout3;
      3'd5: read_word = hist_dout;
      default: read_word = cir_dout;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_dout <= 64'd0;
    end else if (read_valid[READ_STAGES-1]) begin
      bist_dout <= read_word;
    end
  end

endmodule
