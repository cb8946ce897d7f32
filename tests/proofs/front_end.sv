// Ring controller and egress against a copy with one mutant, from a start of zeros
module front_end_proof
  import hamal_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      write_valid,
  input  logic [RING_ADDR_BITS-1:0] write_word,
  input  logic [63:0]               write_data,
  input  logic                      corr_start,
  input  logic [RING_ADDR_BITS-1:0] corr_start_word,
  input  logic [7:0]                corr_word_count,
  input  logic                      corr_word_take,
  input  logic [63:0]               ring_dout0,
  input  logic [63:0]               ring_dout1,
  input  logic [63:0]               ring_dout2,
  input  logic [63:0]               ring_dout3,
  input  logic                      body_wait,
  input  logic [RING_ADDR_BITS-1:0] body_word,
  input  logic [3:0]                body_frame,
  input  logic                      track_clear,
  input  logic                      body_go,
  input  logic [4:0]                tap_count,
  input  logic [63:0]               pair_data,
  input  logic                      m_axis_tready
);

  // Both copies
  `define FRONT_END(RING, EGRESS, PREFIX) \
    logic                      PREFIX``corr_word_valid; \
    logic [59:0]               PREFIX``corr_word_data; \
    logic                      PREFIX``egress_start; \
    logic [RING_ADDR_BITS-1:0] PREFIX``egress_start_word; \
    logic                      PREFIX``egress_stop; \
    logic                      PREFIX``egress_word_valid; \
    logic [59:0]               PREFIX``egress_word_data; \
    logic                      PREFIX``egress_word_take; \
    logic                      PREFIX``wait_valid; \
    logic [RING_ADDR_BITS-1:0] PREFIX``wait_word; \
    logic                      PREFIX``overrun_active; \
    logic                      PREFIX``overrun_waiting; \
    logic [3:0]                PREFIX``ring_wen; \
    logic [3:0]                PREFIX``ring_ren; \
    logic [8:0]                PREFIX``ring_addr [4]; \
    logic [63:0]               PREFIX``ring_din; \
    logic                      PREFIX``pair_take; \
    logic                      PREFIX``egress_idle; \
    logic [7:0]                PREFIX``overrun_count; \
    logic [63:0]               PREFIX``m_axis_tdata; \
    logic                      PREFIX``m_axis_tlast; \
    logic                      PREFIX``m_axis_tvalid; \
    RING PREFIX``ring ( \
      .clk, .rst, .write_valid, .write_word, .write_data, \
      .corr_start, .corr_start_word, .corr_word_count, \
      .corr_word_valid (PREFIX``corr_word_valid), .corr_word_data (PREFIX``corr_word_data), .corr_word_take, \
      .egress_start (PREFIX``egress_start), .egress_start_word (PREFIX``egress_start_word), \
      .egress_stop (PREFIX``egress_stop), .egress_word_valid (PREFIX``egress_word_valid), \
      .egress_word_data (PREFIX``egress_word_data), .egress_word_take (PREFIX``egress_word_take), \
      .wait_valid (PREFIX``wait_valid), .wait_word (PREFIX``wait_word), \
      .overrun_active (PREFIX``overrun_active), .overrun_waiting (PREFIX``overrun_waiting), \
      .ring_wen (PREFIX``ring_wen), .ring_ren (PREFIX``ring_ren), \
      .ring_addr0 (PREFIX``ring_addr[0]), .ring_addr1 (PREFIX``ring_addr[1]), \
      .ring_addr2 (PREFIX``ring_addr[2]), .ring_addr3 (PREFIX``ring_addr[3]), \
      .ring_din (PREFIX``ring_din), .ring_dout0, .ring_dout1, .ring_dout2, .ring_dout3); \
    EGRESS PREFIX``egress ( \
      .clk, .rst, .body_wait, .body_word, .body_frame, .track_clear, .body_go, .tap_count, .pair_data, \
      .pair_take (PREFIX``pair_take), .egress_idle (PREFIX``egress_idle), \
      .egress_start (PREFIX``egress_start), .egress_start_word (PREFIX``egress_start_word), \
      .egress_stop (PREFIX``egress_stop), .egress_word_valid (PREFIX``egress_word_valid), \
      .egress_word_data (PREFIX``egress_word_data), .egress_word_take (PREFIX``egress_word_take), \
      .wait_valid (PREFIX``wait_valid), .wait_word (PREFIX``wait_word), \
      .overrun_active (PREFIX``overrun_active), .overrun_waiting (PREFIX``overrun_waiting), \
      .overrun_count (PREFIX``overrun_count), \
      .m_axis_tdata (PREFIX``m_axis_tdata), .m_axis_tlast (PREFIX``m_axis_tlast), \
      .m_axis_tvalid (PREFIX``m_axis_tvalid), .m_axis_tready);

  `FRONT_END(ring_ctrl, axis_egress, gold_)
  `FRONT_END(ring_ctrl_mutant, axis_egress_mutant, mutant_)

  // Ports of the pair, every cycle
  always_comb begin
    assert (gold_corr_word_valid == mutant_corr_word_valid);
    assert (gold_corr_word_data == mutant_corr_word_data);
    assert (gold_ring_wen == mutant_ring_wen);
    assert (gold_ring_ren == mutant_ring_ren);
    for (int bank = 0; bank < 4; bank++)
      assert (gold_ring_addr[bank] == mutant_ring_addr[bank]);
    assert (gold_ring_din == mutant_ring_din);
    assert (gold_pair_take == mutant_pair_take);
    assert (gold_egress_idle == mutant_egress_idle);
    assert (gold_overrun_count == mutant_overrun_count);
    assert (gold_m_axis_tdata == mutant_m_axis_tdata);
    assert (gold_m_axis_tlast == mutant_m_axis_tlast);
    assert (gold_m_axis_tvalid == mutant_m_axis_tvalid);
  end

  // Egress queue empty while the egress is idle, in each copy
  always_comb begin
    if (!gold_egress.active) begin
      assert (gold_ring.egress_fill == '0);
      assert (gold_ring.egress_tag_valid == '0);
      assert (gold_ring.egress_reserved == '0);
      assert (gold_ring.egress_left == '0);
    end
    assert (3'(gold_ring.egress_reserved) == 3'(gold_ring.egress_fill) + 3'(gold_ring.egress_tag_valid[0])
            + 3'(gold_ring.egress_tag_valid[1]) + 3'(gold_ring.egress_tag_valid[2]));
    assert (gold_ring.egress_reserved <= 2'd2);
    assert (gold_ring.egress_tail == (gold_ring.egress_head ^ gold_ring.egress_fill[0]));
  end

  always_comb begin
    if (!mutant_egress.active) begin
      assert (mutant_ring.egress_fill == '0);
      assert (mutant_ring.egress_tag_valid == '0);
      assert (mutant_ring.egress_reserved == '0);
      assert (mutant_ring.egress_left == '0);
    end
    assert (3'(mutant_ring.egress_reserved) == 3'(mutant_ring.egress_fill) + 3'(mutant_ring.egress_tag_valid[0])
            + 3'(mutant_ring.egress_tag_valid[1]) + 3'(mutant_ring.egress_tag_valid[2]));
    assert (mutant_ring.egress_reserved <= 2'd2);
    assert (mutant_ring.egress_tail == (mutant_ring.egress_head ^ mutant_ring.egress_fill[0]));
  end

  // Both copies in the same state, queue words only where they hold a word
  always_comb begin
    assert (gold_ring.corr_pointer == mutant_ring.corr_pointer);
    assert (gold_ring.corr_left == mutant_ring.corr_left);
    assert (gold_ring.corr_reserved == mutant_ring.corr_reserved);
    assert (gold_ring.egress_pointer == mutant_ring.egress_pointer);
    assert (gold_ring.egress_left == mutant_ring.egress_left);
    assert (gold_ring.egress_reserved == mutant_ring.egress_reserved);
    assert (gold_ring.overrun_active == mutant_ring.overrun_active);
    assert (gold_ring.overrun_waiting == mutant_ring.overrun_waiting);
    assert (gold_ring.corr_tag_valid == mutant_ring.corr_tag_valid);
    assert (gold_ring.egress_tag_valid == mutant_ring.egress_tag_valid);
    for (int stage = 0; stage < 3; stage++) begin
      assert (gold_ring.corr_tag_bank[stage] == mutant_ring.corr_tag_bank[stage]);
      assert (gold_ring.egress_tag_bank[stage] == mutant_ring.egress_tag_bank[stage]);
    end
    for (int entry = 0; entry < 4; entry++)
      assert (gold_ring.corr_queue[entry] == mutant_ring.corr_queue[entry]);
    assert (gold_ring.corr_head == mutant_ring.corr_head);
    assert (gold_ring.corr_tail == mutant_ring.corr_tail);
    assert (gold_ring.corr_fill == mutant_ring.corr_fill);
    assert (gold_ring.egress_head == mutant_ring.egress_head);
    assert (gold_ring.egress_tail == mutant_ring.egress_tail);
    assert (gold_ring.egress_fill == mutant_ring.egress_fill);
    for (int entry = 0; entry < 2; entry++)
      if (gold_ring.egress_fill == 2'd2 || (gold_ring.egress_fill == 2'd1 && gold_ring.egress_head == 1'(entry)))
        assert (gold_ring.egress_queue[entry] == mutant_ring.egress_queue[entry]);

    assert (gold_egress.wait_valid == mutant_egress.wait_valid);
    assert (gold_egress.wait_word == mutant_egress.wait_word);
    assert (gold_egress.wait_frame == mutant_egress.wait_frame);
    assert (gold_egress.active == mutant_egress.active);
    assert (gold_egress.ending == mutant_egress.ending);
    assert (gold_egress.active_frame == mutant_egress.active_frame);
    assert (gold_egress.position == mutant_egress.position);
    assert (gold_egress.beat == mutant_egress.beat);
    assert (gold_egress.current_word == mutant_egress.current_word);
    assert (gold_egress.current_valid == mutant_egress.current_valid);
    assert (gold_egress.current_phase == mutant_egress.current_phase);
    assert (gold_egress.skid_valid == mutant_egress.skid_valid);
    assert (gold_egress.skid_last == mutant_egress.skid_last);
    assert (gold_egress.skid_data == mutant_egress.skid_data);
  end

endmodule
