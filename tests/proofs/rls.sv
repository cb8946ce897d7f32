// RLS engine against a copy with one mutant, from a start of zeros
//
// READ_VALID_RESET: read_valid keeps shifting in reset, so a reset during the history
// reads captures up to four more words in the next cycles. The selector offers no slot
// that soon after a reset.
//
// PI1_HOLD: bit 21 of pi1_re turns over on every gated edge that does not write it, so
// from step 15 of a continuing slot it differs in the even steps.
module rls_proof
  import hamal_pkg::*;
(
  input  logic                 rst,
  input  logic                 test_en,
  input  logic [3:0]           cfg_m,
  input  logic                 slot_valid,
  input  logic [SLOT_BITS-1:0] slot_index,
  input  logic                 slot_new,
  input  logic [8:0]           slot_delay,
  input  logic [15:0]          slot_z_i,
  input  logic [15:0]          slot_z_q,
  input  logic [15:0]          slot_a_i,
  input  logic [15:0]          slot_a_q,
  input  logic [63:0]          hist_dout,

  // Partial products, the same in both copies while their operands give the same
  input  logic [35:0]          cut_low,
  input  logic [35:0]          cut_high
);

  logic clk;

  clock_source clock (.clk);

  `define RLS(MODULE, PREFIX) \
    logic                 PREFIX``slot_ready; \
    logic                 PREFIX``rls_idle; \
    logic                 PREFIX``hist_wen; \
    logic                 PREFIX``hist_ren; \
    logic [7:0]           PREFIX``hist_addr; \
    logic [63:0]          PREFIX``hist_din; \
    logic                 PREFIX``load_valid; \
    logic [SLOT_BITS-1:0] PREFIX``load_index; \
    logic [8:0]           PREFIX``load_delay; \
    logic [15:0]          PREFIX``load_a_i; \
    logic [15:0]          PREFIX``load_a_q; \
    logic [15:0]          PREFIX``load_z_i; \
    logic [15:0]          PREFIX``load_z_q; \
    logic [15:0]          PREFIX``load_p_i; \
    logic [15:0]          PREFIX``load_p_q; \
    MODULE PREFIX``rls ( \
      .clk, .rst, .test_en, .cfg_m, .slot_valid, .slot_index, .slot_new, .slot_delay, \
      .slot_z_i, .slot_z_q, .slot_a_i, .slot_a_q, \
      .slot_ready (PREFIX``slot_ready), .rls_idle (PREFIX``rls_idle), \
      .hist_wen (PREFIX``hist_wen), .hist_ren (PREFIX``hist_ren), .hist_addr (PREFIX``hist_addr), \
      .hist_din (PREFIX``hist_din), .hist_dout, \
      .load_valid (PREFIX``load_valid), .load_index (PREFIX``load_index), .load_delay (PREFIX``load_delay), \
      .load_a_i (PREFIX``load_a_i), .load_a_q (PREFIX``load_a_q), .load_z_i (PREFIX``load_z_i), \
      .load_z_q (PREFIX``load_z_q), .load_p_i (PREFIX``load_p_i), .load_p_q (PREFIX``load_p_q));

  `RLS(rls_engine, gold_)
  `RLS(rls_engine_mutant, mutant_)

  // Cycles since the reset, counting to seven
  logic [2:0] since_reset;

  always_ff @(posedge clk) begin
    if (rst)
      since_reset <= 3'd0;
    else if (since_reset != 3'd7)
      since_reset <= since_reset + 3'd1;
  end

  // The selector offers no slot in the first seven cycles after a reset (select_after_reset)
  always_comb begin
    if (slot_valid)
      assume (since_reset == 3'd7);
  end

  // Ports of the engine, every phase. The history memory reads its address only with a
  // request and its data only with a write, and the trajectory generator takes a load
  // only with load_valid.
  always_comb begin
    assert (gold_slot_ready == mutant_slot_ready);
    assert (gold_rls_idle == mutant_rls_idle);
    assert (gold_hist_wen == mutant_hist_wen);
    assert (gold_hist_ren == mutant_hist_ren);
    if (gold_hist_wen || gold_hist_ren)
      assert (gold_hist_addr == mutant_hist_addr);
    if (gold_hist_wen)
      assert (gold_hist_din == mutant_hist_din);
    assert (gold_load_valid == mutant_load_valid);
    if (gold_load_valid) begin
      assert (gold_load_index == mutant_load_index);
      assert (gold_load_delay == mutant_load_delay);
      assert (gold_load_a_i == mutant_load_a_i);
      assert (gold_load_a_q == mutant_load_a_q);
      assert (gold_load_z_i == mutant_load_z_i);
      assert (gold_load_z_q == mutant_load_z_q);
      assert (gold_load_p_i == mutant_load_p_i);
      assert (gold_load_p_q == mutant_load_p_q);
    end
  end

  // Where a state register may differ
  logic running;
  logic continuing;
  logic [6:0] step;

  assign running = gold_rls.running;
  assign continuing = running & ~gold_rls.slot_is_new;
  assign step = gold_rls.step;

`ifdef READ_VALID_RESET
  // Products and addends that read w1
  function automatic logic no_w1_addend(input logic [3:0] code);
    return code != 4'd4 && code != 4'd5;
  endfunction

  function automatic logic no_w1_issue();
    return gold_rls.issue_x != 4'd8 && gold_rls.issue_x != 4'd9 && no_w1_addend(gold_rls.issue_addend);
  endfunction

  // History words in the order of the reads, steps 0 to 5
  function automatic logic [2:0] read_order(input logic [6:0] read_step);
    case (read_step)
      7'd0: return 3'd2;
      7'd1: return 3'd3;
      7'd2: return 3'd4;
      7'd3: return 3'd5;
      7'd4: return 3'd0;
      default: return 3'd1;
    endcase
  endfunction

  // read_word is still reset, so every stray capture goes to word 0 (w1), and only
  // while the engine waits out the reset. A slot writes w1 before it reads it.
  always_comb begin
    assert (((gold_rls.read_valid ^ mutant_rls.read_valid) & ((4'd1 << since_reset) - 4'd1)) == 4'd0);
    if (gold_rls.read_valid != mutant_rls.read_valid) begin
      assert (since_reset <= 3'd3 && !running);
      for (int stage = 0; stage < 4; stage++)
        assert (gold_rls.read_word[stage] == 3'd0);
    end
    for (int stage = 0; stage < 4; stage++) begin
      assert (gold_rls.read_valid[stage] == (continuing && step >= 7'(stage + 1) && step <= 7'(stage + 6)));
      if (gold_rls.read_valid[stage])
        assert (gold_rls.read_word[stage] == read_order(step - 7'(stage + 1)));
    end
    if (continuing && step <= 7'd9)
      assert (no_w1_issue() && (step == 7'd0 || no_w1_addend(gold_rls.addend_pipe[0])));
    if (gold_rls.read_valid != mutant_rls.read_valid)
      assert (no_w1_issue() && no_w1_addend(gold_rls.addend_pipe[0]));
    if (gold_rls.w1_re != mutant_rls.w1_re || gold_rls.w1_im != mutant_rls.w1_im) begin
      assert (!running || (!continuing && step == 7'd0) || (continuing && step <= 7'd8));
      assert (no_w1_issue());
      assert (no_w1_addend(gold_rls.addend_pipe[0]) && no_w1_addend(gold_rls.addend_pipe[1]));
    end
    assert (gold_rls.w2_re == mutant_rls.w2_re);
    assert (gold_rls.w2_im == mutant_rls.w2_im);
    assert (gold_rls.p11 == mutant_rls.p11);
    assert (gold_rls.p22 == mutant_rls.p22);
    assert (gold_rls.p12_re == mutant_rls.p12_re);
    assert (gold_rls.p12_im == mutant_rls.p12_im);
    assert (gold_rls.u1_re == mutant_rls.u1_re);
    assert (gold_rls.u1_im == mutant_rls.u1_im);
    assert (gold_rls.u2_re == mutant_rls.u2_re);
    assert (gold_rls.u2_im == mutant_rls.u2_im);
    assert (gold_rls.pi1_re == mutant_rls.pi1_re);
  end
`endif

`ifdef PI1_HOLD
  always_comb begin
    assert (gold_rls.read_valid == mutant_rls.read_valid);
    assert (gold_rls.p11 == mutant_rls.p11);
    assert (gold_rls.p22 == mutant_rls.p22);
    assert (gold_rls.p12_re == mutant_rls.p12_re);
    assert (gold_rls.p12_im == mutant_rls.p12_im);
    assert (gold_rls.u1_re == mutant_rls.u1_re);
    assert (gold_rls.u1_im == mutant_rls.u1_im);
    assert (gold_rls.u2_re == mutant_rls.u2_re);
    assert (gold_rls.u2_im == mutant_rls.u2_im);
    assert (gold_rls.w1_re == mutant_rls.w1_re);
    assert (gold_rls.w1_im == mutant_rls.w1_im);
    assert (gold_rls.w2_re == mutant_rls.w2_re);
    assert (gold_rls.w2_im == mutant_rls.w2_im);
    assert ({gold_rls.pi1_re[23:22], gold_rls.pi1_re[20:0]} == {mutant_rls.pi1_re[23:22], mutant_rls.pi1_re[20:0]});
    if (continuing && step >= 7'd15)
      assert ((gold_rls.pi1_re[21] ^ mutant_rls.pi1_re[21]) == !step[0]);
    if (gold_rls.issue_x == 4'd4 || gold_rls.issue_y == 4'd8)
      assert (gold_rls.pi1_re == mutant_rls.pi1_re);
    for (int stage = 0; stage < 6; stage++)
      assert ((gold_rls.target_pipe[stage] == 5'd1) == (continuing && step == 7'(9 + stage)));
  end
`endif

  // Both copies in the same state otherwise
  always_comb begin
    if (running)
      assert (gold_rls.u_gate.u_cell.open);
    assert (gold_rls.running == mutant_rls.running);
    assert (gold_rls.step == mutant_rls.step);
    assert (gold_rls.slot_is_new == mutant_rls.slot_is_new);
    assert (gold_rls.u_gate.u_cell.open == mutant_rls.u_gate.u_cell.open);
    assert (gold_rls.index == mutant_rls.index);
    assert (gold_rls.delay == mutant_rls.delay);
    assert (gold_rls.z_i == mutant_rls.z_i);
    assert (gold_rls.z_q == mutant_rls.z_q);
    assert (gold_rls.a_i == mutant_rls.a_i);
    assert (gold_rls.a_q == mutant_rls.a_q);
    assert (gold_rls.m == mutant_rls.m);
    assert (gold_rls.issue_x == mutant_rls.issue_x);
    assert (gold_rls.issue_y == mutant_rls.issue_y);
    assert (gold_rls.issue_negate == mutant_rls.issue_negate);
    assert (gold_rls.issue_first == mutant_rls.issue_first);
    assert (gold_rls.issue_addend == mutant_rls.issue_addend);
    for (int stage = 0; stage < 6; stage++)
      assert (gold_rls.target_pipe[stage] == mutant_rls.target_pipe[stage]);
    for (int stage = 0; stage < 3; stage++) begin
      assert (gold_rls.negate_pipe[stage] == mutant_rls.negate_pipe[stage]);
      assert (gold_rls.first_pipe[stage] == mutant_rls.first_pipe[stage]);
    end
    for (int stage = 0; stage < 2; stage++)
      assert (gold_rls.addend_pipe[stage] == mutant_rls.addend_pipe[stage]);
    assert (gold_rls.operand_x == mutant_rls.operand_x);
    assert (gold_rls.operand_y == mutant_rls.operand_y);
    assert (gold_rls.partial_low == mutant_rls.partial_low);
    assert (gold_rls.partial_high == mutant_rls.partial_high);
    assert (gold_rls.product_full == mutant_rls.product_full);
    assert (gold_rls.addend == mutant_rls.addend);
    assert (gold_rls.sum == mutant_rls.sum);
    assert (gold_rls.result == mutant_rls.result);
    for (int stage = 0; stage < 4; stage++)
      assert (gold_rls.read_word[stage] == mutant_rls.read_word[stage]);
    assert (gold_rls.pi1_im == mutant_rls.pi1_im);
    assert (gold_rls.pi2_re == mutant_rls.pi2_re);
    assert (gold_rls.pi2_im == mutant_rls.pi2_im);
    assert (gold_rls.alpha == mutant_rls.alpha);
    assert (gold_rls.e_re == mutant_rls.e_re);
    assert (gold_rls.e_im == mutant_rls.e_im);
    assert (gold_rls.k1_re == mutant_rls.k1_re);
    assert (gold_rls.k1_im == mutant_rls.k1_im);
    assert (gold_rls.k2_re == mutant_rls.k2_re);
    assert (gold_rls.k2_im == mutant_rls.k2_im);
    assert (gold_rls.pred_re == mutant_rls.pred_re);
    assert (gold_rls.pred_im == mutant_rls.pred_im);
    assert (gold_rls.hist_addr == mutant_rls.hist_addr);
    assert (gold_rls.load_index == mutant_rls.load_index);
    assert (gold_rls.load_delay == mutant_rls.load_delay);
    assert (gold_rls.load_a_i == mutant_rls.load_a_i);
    assert (gold_rls.load_a_q == mutant_rls.load_a_q);
    assert (gold_rls.load_z_i == mutant_rls.load_z_i);
    assert (gold_rls.load_z_q == mutant_rls.load_z_q);
    assert (gold_rls.load_p_i == mutant_rls.load_p_i);
    assert (gold_rls.load_p_q == mutant_rls.load_p_q);
    assert (gold_rls.u_divider.steps_left == mutant_rls.u_divider.steps_left);
    assert (gold_rls.u_divider.divisor == mutant_rls.u_divider.divisor);
    assert (gold_rls.u_divider.divisor_triple == mutant_rls.u_divider.divisor_triple);
    assert (gold_rls.u_divider.remainder == mutant_rls.u_divider.remainder);
    assert (gold_rls.u_divider.quotient == mutant_rls.u_divider.quotient);
  end

endmodule
