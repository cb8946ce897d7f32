// Ring bank 2 with its readers, the memory test port and the ring controller, against a
// copy whose bank has one mutant, from a start of zeros
//
// The mutant reads bank 2 in every memory-test cycle. Its macro output and wrapper
// output then differ from the committed copy's, but only in cycles in which no reader
// takes them: a memory-test read of bank 2, or a ring read whose tag returns.
module ring_bank_proof
  import hamal_pkg::*;
(
  input  logic                      clk,
  input  logic                      clk_reset,
  input  logic                      bist_en,
  input  logic [2:0]                bist_sel,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [8:0]                bist_addr,
  input  logic [63:0]               bist_din,
  input  logic [63:0]               ring_dout0,
  input  logic [63:0]               ring_dout1,
  input  logic [63:0]               ring_dout3,
  input  logic [63:0]               cir_dout,
  input  logic [63:0]               hist_dout,
  input  logic                      write_valid,
  input  logic [RING_ADDR_BITS-1:0] write_word,
  input  logic [63:0]               write_data,
  input  logic                      corr_start,
  input  logic [RING_ADDR_BITS-1:0] corr_start_word,
  input  logic [7:0]                corr_word_count,
  input  logic                      corr_word_take,
  input  logic                      egress_start,
  input  logic [RING_ADDR_BITS-1:0] egress_start_word,
  input  logic                      egress_stop,
  input  logic                      egress_word_take,
  input  logic                      wait_valid,
  input  logic [RING_ADDR_BITS-1:0] wait_word,

  // Contents of bank 2 at the address read
  input  logic [63:0]               stored_word
);

  `define RING_BANK(BANK, PREFIX) \
    logic [63:0]               PREFIX``bist_dout; \
    logic                      PREFIX``bist_active; \
    logic [5:0]                PREFIX``mem_wen; \
    logic [5:0]                PREFIX``mem_ren; \
    logic [8:0]                PREFIX``mem_addr; \
    logic [63:0]               PREFIX``mem_din; \
    logic [63:0]               PREFIX``mem_cir_bm; \
    logic [63:0]               PREFIX``ring_dout2; \
    logic                      PREFIX``ring_reset; \
    logic                      PREFIX``corr_word_valid; \
    logic [59:0]               PREFIX``corr_word_data; \
    logic                      PREFIX``egress_word_valid; \
    logic [59:0]               PREFIX``egress_word_data; \
    logic                      PREFIX``overrun_active; \
    logic                      PREFIX``overrun_waiting; \
    logic [3:0]                PREFIX``ring_wen; \
    logic [3:0]                PREFIX``ring_ren; \
    logic [8:0]                PREFIX``ring_addr [4]; \
    logic [63:0]               PREFIX``ring_din; \
    bist_mux PREFIX``bist ( \
      .clk, .rst (clk_reset), .bist_en, .bist_sel, .bist_wen, .bist_ren, .bist_addr, .bist_din, \
      .bist_dout (PREFIX``bist_dout), .bist_active (PREFIX``bist_active), \
      .mem_wen (PREFIX``mem_wen), .mem_ren (PREFIX``mem_ren), .mem_addr (PREFIX``mem_addr), \
      .mem_din (PREFIX``mem_din), .cir_bm (PREFIX``mem_cir_bm), \
      .ring_dout0, .ring_dout1, .ring_dout2 (PREFIX``ring_dout2), .ring_dout3, .cir_dout, .hist_dout); \
    always_ff @(posedge clk) PREFIX``ring_reset <= clk_reset | PREFIX``bist_active; \
    ring_ctrl PREFIX``ring ( \
      .clk, .rst (PREFIX``ring_reset), .write_valid, .write_word, .write_data, \
      .corr_start, .corr_start_word, .corr_word_count, \
      .corr_word_valid (PREFIX``corr_word_valid), .corr_word_data (PREFIX``corr_word_data), .corr_word_take, \
      .egress_start, .egress_start_word, .egress_stop, \
      .egress_word_valid (PREFIX``egress_word_valid), .egress_word_data (PREFIX``egress_word_data), .egress_word_take, \
      .wait_valid, .wait_word, \
      .overrun_active (PREFIX``overrun_active), .overrun_waiting (PREFIX``overrun_waiting), \
      .ring_wen (PREFIX``ring_wen), .ring_ren (PREFIX``ring_ren), \
      .ring_addr0 (PREFIX``ring_addr[0]), .ring_addr1 (PREFIX``ring_addr[1]), \
      .ring_addr2 (PREFIX``ring_addr[2]), .ring_addr3 (PREFIX``ring_addr[3]), \
      .ring_din (PREFIX``ring_din), .ring_dout0, .ring_dout1, .ring_dout2 (PREFIX``ring_dout2), .ring_dout3); \
    BANK PREFIX``ring2 ( \
      .clk, .rst (clk_reset), .bist_en (PREFIX``bist_active), .bist_wen (PREFIX``mem_wen[2]), \
      .bist_ren (PREFIX``mem_ren[2]), .bist_addr (PREFIX``mem_addr), .bist_din (PREFIX``mem_din), \
      .bist_bm ({64{1'b1}}), .wen (PREFIX``ring_wen[2]), .ren (PREFIX``ring_ren[2]), \
      .addr (PREFIX``ring_addr[2]), .din (PREFIX``ring_din), .bm ({64{1'b1}}), .dout (PREFIX``ring_dout2));

  `RING_BANK(sram_512x64, gold_)
  `RING_BANK(sram_512x64_mutant, mutant_)

  // Outputs to the other wrappers, the memory test port and the ring streams, every cycle
  always_comb begin
    assert (gold_bist_dout == mutant_bist_dout);
    assert (gold_bist_active == mutant_bist_active);
    assert (gold_mem_wen == mutant_mem_wen);
    assert (gold_mem_ren == mutant_mem_ren);
    assert (gold_mem_addr == mutant_mem_addr);
    assert (gold_mem_din == mutant_mem_din);
    assert (gold_mem_cir_bm == mutant_mem_cir_bm);
    assert (gold_corr_word_valid == mutant_corr_word_valid);
    assert (gold_corr_word_data == mutant_corr_word_data);
    assert (gold_egress_word_valid == mutant_egress_word_valid);
    assert (gold_egress_word_data == mutant_egress_word_data);
    assert (gold_overrun_active == mutant_overrun_active);
    assert (gold_overrun_waiting == mutant_overrun_waiting);
    assert (gold_ring_wen == mutant_ring_wen);
    assert (gold_ring_ren == mutant_ring_ren);
    for (int bank = 0; bank < 4; bank++)
      assert (gold_ring_addr[bank] == mutant_ring_addr[bank]);
    assert (gold_ring_din == mutant_ring_din);
  end

  // Readers of bank 2 by stage: the request in the wrapper, the macro output, the wrapper output
  logic [2:0] bist_stage;
  logic [2:0] corr_stage;
  logic [2:0] egress_stage;

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      bist_stage[stage] = gold_bist.read_valid[stage + 1] && gold_bist.read_target[stage + 1] == 3'd2;
      corr_stage[stage] = gold_ring.corr_tag_valid[stage] && gold_ring.corr_tag_bank[stage] == 2'd2;
      egress_stage[stage] = gold_ring.egress_tag_valid[stage] && gold_ring.egress_tag_bank[stage] == 2'd2;
    end
  end

  always_comb begin
    if (gold_ring2.read_reg != mutant_ring2.read_reg)
      assert (!bist_stage[0] && (gold_ring_reset || (!corr_stage[0] && !egress_stage[0])));
    if (gold_ring2.u_macro.read_data != mutant_ring2.u_macro.read_data)
      assert (!bist_stage[1] && !corr_stage[1] && !egress_stage[1]);
    if (gold_ring2.dout != mutant_ring2.dout)
      assert (!bist_stage[2] && !corr_stage[2] && !egress_stage[2]);

    // A memory-test read and its request to the wrapper leave the port together
    assert (gold_bist.mem_ren[2] == (gold_bist.read_valid[0] && gold_bist.read_target[0] == 3'd2));
    if (gold_bist.read_valid[0])
      assert (gold_bist.bist_active);
    if (bist_stage[0])
      assert (gold_ring2.read_reg);
    if ((corr_stage[0] || egress_stage[0]) && !gold_ring_reset)
      assert (gold_ring2.read_reg && mutant_ring2.read_reg);
  end

  // Both copies in the same state otherwise
  always_comb begin
    assert (gold_ring_reset == mutant_ring_reset);
    assert (gold_bist.read_valid == mutant_bist.read_valid);
    for (int stage = 0; stage < 4; stage++)
      assert (gold_bist.read_target[stage] == mutant_bist.read_target[stage]);
    assert (gold_ring2.write_reg == mutant_ring2.write_reg);
    assert (gold_ring2.addr_reg == mutant_ring2.addr_reg);
    assert (gold_ring2.data_reg == mutant_ring2.data_reg);
    assert (gold_ring2.mask_reg == mutant_ring2.mask_reg);
    assert (gold_ring.corr_pointer == mutant_ring.corr_pointer);
    assert (gold_ring.corr_left == mutant_ring.corr_left);
    assert (gold_ring.corr_reserved == mutant_ring.corr_reserved);
    assert (gold_ring.egress_pointer == mutant_ring.egress_pointer);
    assert (gold_ring.egress_left == mutant_ring.egress_left);
    assert (gold_ring.egress_reserved == mutant_ring.egress_reserved);
    assert (gold_ring.corr_tag_valid == mutant_ring.corr_tag_valid);
    assert (gold_ring.egress_tag_valid == mutant_ring.egress_tag_valid);
    for (int stage = 0; stage < 3; stage++) begin
      assert (gold_ring.corr_tag_bank[stage] == mutant_ring.corr_tag_bank[stage]);
      assert (gold_ring.egress_tag_bank[stage] == mutant_ring.egress_tag_bank[stage]);
    end
    for (int entry = 0; entry < 4; entry++)
      assert (gold_ring.corr_queue[entry] == mutant_ring.corr_queue[entry]);
    for (int entry = 0; entry < 2; entry++)
      assert (gold_ring.egress_queue[entry] == mutant_ring.egress_queue[entry]);
    assert (gold_ring.corr_head == mutant_ring.corr_head);
    assert (gold_ring.corr_tail == mutant_ring.corr_tail);
    assert (gold_ring.corr_fill == mutant_ring.corr_fill);
    assert (gold_ring.egress_head == mutant_ring.egress_head);
    assert (gold_ring.egress_tail == mutant_ring.egress_tail);
    assert (gold_ring.egress_fill == mutant_ring.egress_fill);
  end

endmodule
