// Trajectory generator and egress against a copy whose slot 3 clock gate sees the
// inverted clock, from a start of zeros
//
// The mutant's slot 3 loads on the falling edge, half a cycle ahead of the committed
// copy, with the same values. Its tap count, and its tap pair when slot 3 is in it,
// are then a cycle ahead after a load or clear of slot 3, and a take of pair 1 in that
// cycle would copy out the new values. The back end loads and clears slots only while
// the egress is idle and releases a body only after the loads (load_before_go), so the
// egress never sends either.
module trajectory_proof
  import hamal_pkg::*;
(
  input  logic                      rst,
  input  logic                      cfg_hold,
  input  logic                      traj_clear,
  input  logic                      load_valid,
  input  logic [SLOT_BITS-1:0]      load_index,
  input  logic [8:0]                load_delay,
  input  logic [15:0]               load_a_i,
  input  logic [15:0]               load_a_q,
  input  logic [15:0]               load_z_i,
  input  logic [15:0]               load_z_q,
  input  logic [15:0]               load_p_i,
  input  logic [15:0]               load_p_q,
  input  logic                      body_wait,
  input  logic [RING_ADDR_BITS-1:0] body_word,
  input  logic [3:0]                body_frame,
  input  logic                      track_clear,
  input  logic                      body_go,
  input  logic                      egress_word_valid,
  input  logic [59:0]               egress_word_data,
  input  logic                      overrun_active,
  input  logic                      overrun_waiting,
  input  logic                      m_axis_tready
);

  logic clk;

  clock_source clock (.clk);

  // Inputs from registers of the other units
  steady_input steady (
    .clk,
    .value (256'({rst, cfg_hold, traj_clear, load_valid, load_index, load_delay, load_a_i, load_a_q, load_z_i,
                  load_z_q, load_p_i, load_p_q, body_wait, body_word, body_frame, track_clear, body_go,
                  egress_word_valid, egress_word_data, overrun_active, overrun_waiting, m_axis_tready})));

  `define TRAJECTORY(MODULE, PREFIX) \
    logic [63:0]               PREFIX``pair_data; \
    logic                      PREFIX``pair_take; \
    logic [4:0]                PREFIX``tap_count; \
    logic                      PREFIX``egress_idle; \
    logic                      PREFIX``egress_start; \
    logic [RING_ADDR_BITS-1:0] PREFIX``egress_start_word; \
    logic                      PREFIX``egress_stop; \
    logic                      PREFIX``egress_word_take; \
    logic                      PREFIX``wait_valid; \
    logic [RING_ADDR_BITS-1:0] PREFIX``wait_word; \
    logic [7:0]                PREFIX``overrun_count; \
    logic [63:0]               PREFIX``m_axis_tdata; \
    logic                      PREFIX``m_axis_tlast; \
    logic                      PREFIX``m_axis_tvalid; \
    MODULE PREFIX``traj ( \
      .clk, .rst, .test_en (1'b0), .cfg_hold, .traj_clear, .load_valid, .load_index, .load_delay, \
      .load_a_i, .load_a_q, .load_z_i, .load_z_q, .load_p_i, .load_p_q, \
      .pair_data (PREFIX``pair_data), .pair_take (PREFIX``pair_take), .tap_count (PREFIX``tap_count)); \
    axis_egress PREFIX``egress ( \
      .clk, .rst, .body_wait, .body_word, .body_frame, .track_clear, .body_go, \
      .tap_count (PREFIX``tap_count), .pair_data (PREFIX``pair_data), .pair_take (PREFIX``pair_take), \
      .egress_idle (PREFIX``egress_idle), .egress_start (PREFIX``egress_start), \
      .egress_start_word (PREFIX``egress_start_word), .egress_stop (PREFIX``egress_stop), \
      .egress_word_valid, .egress_word_data, .egress_word_take (PREFIX``egress_word_take), \
      .wait_valid (PREFIX``wait_valid), .wait_word (PREFIX``wait_word), \
      .overrun_active, .overrun_waiting, .overrun_count (PREFIX``overrun_count), \
      .m_axis_tdata (PREFIX``m_axis_tdata), .m_axis_tlast (PREFIX``m_axis_tlast), \
      .m_axis_tvalid (PREFIX``m_axis_tvalid), .m_axis_tready);

  `TRAJECTORY(traj_gen, gold_)
  `TRAJECTORY(traj_gen_mutant, mutant_)

  // Loads and clears in the last cycles
  logic [1:0] load_history;
  logic       clear_history;

  always_ff @(posedge clk) begin
    load_history <= {load_history[0], load_valid};
    clear_history <= traj_clear;
  end

  // The back end loads and clears only while the egress is idle, and releases a body no
  // earlier than the third cycle after a load and the second after a clear (load_before_go)
  always_comb begin
    if (load_valid || traj_clear)
      assume (!gold_egress.active);
    if (body_go)
      assume (!load_valid && load_history == 2'b00 && !traj_clear && !clear_history);
  end

  // Ports of the pair, every phase
  always_comb begin
    assert (gold_pair_take == mutant_pair_take);
    assert (gold_egress_idle == mutant_egress_idle);
    assert (gold_egress_start == mutant_egress_start);
    assert (gold_egress_start_word == mutant_egress_start_word);
    assert (gold_egress_stop == mutant_egress_stop);
    assert (gold_egress_word_take == mutant_egress_word_take);
    assert (gold_wait_valid == mutant_wait_valid);
    assert (gold_wait_word == mutant_wait_word);
    assert (gold_overrun_count == mutant_overrun_count);
    assert (gold_m_axis_tdata == mutant_m_axis_tdata);
    assert (gold_m_axis_tlast == mutant_m_axis_tlast);
    assert (gold_m_axis_tvalid == mutant_m_axis_tvalid);
  end

  // Slot 3 after the falling edge holds what the committed copy loads on the next rising
  // edge. The values of a slot that is not valid, and of a stepped pair that was not, are
  // never seen, and a reset or a clear can leave them different in the two copies.
  logic        slot3_valid_next;
  logic [8:0]  slot3_delay_next;
  logic [98:0] slot3_i_next;
  logic [98:0] slot3_q_next;

  always_comb begin
    slot3_valid_next = (rst | traj_clear) ? 1'b0 : gold_traj.bus_valid[1];
    slot3_delay_next = gold_traj.bus_delay[1];
    slot3_i_next = gold_traj.bus_i[1];
    slot3_q_next = gold_traj.bus_q[1];
  end

  always_comb begin
    if (clk || !mutant_traj.g_slot[3].u_gate.u_cell.open) begin
      assert (gold_traj.valid[3] == mutant_traj.valid[3]);
      if (gold_traj.valid[3]) begin
        assert (gold_traj.delay[3] == mutant_traj.delay[3]);
        assert (gold_traj.lane_i[3] == mutant_traj.lane_i[3]);
        assert (gold_traj.lane_q[3] == mutant_traj.lane_q[3]);
      end
    end else begin
      assert (mutant_traj.valid[3] == slot3_valid_next);
      if (slot3_valid_next) begin
        assert (mutant_traj.delay[3] == slot3_delay_next);
        assert (mutant_traj.lane_i[3] == slot3_i_next);
        assert (mutant_traj.lane_q[3] == slot3_q_next);
      end
    end
    if (!clk)
      assert (gold_traj.g_slot[3].u_gate.u_cell.open == mutant_traj.g_slot[3].u_gate.u_cell.open);

    // The tap count and pair are a cycle ahead only while the egress is idle
    if (gold_tap_count != mutant_tap_count || gold_pair_data != mutant_pair_data)
      assert (!gold_egress.active);
    if (gold_traj.stage_valid)
      assert (load_history[0]);
  end

  // Both copies in the same state otherwise
  for (genvar slot = 0; slot < TAPS; slot++) begin : g_gate
    if (slot != 3) begin : g_other
      always_comb
        assert (gold_traj.g_slot[slot].u_gate.u_cell.open == mutant_traj.g_slot[slot].u_gate.u_cell.open);
    end
  end

  always_comb begin
    for (int slot = 0; slot < TAPS; slot++) begin
      if (slot != 3) begin
        assert (gold_traj.slot_enable[slot] == mutant_traj.slot_enable[slot]);
        assert (gold_traj.valid[slot] == mutant_traj.valid[slot]);
        if (gold_traj.valid[slot]) begin
          assert (gold_traj.delay[slot] == mutant_traj.delay[slot]);
          assert (gold_traj.lane_i[slot] == mutant_traj.lane_i[slot]);
          assert (gold_traj.lane_q[slot] == mutant_traj.lane_q[slot]);
        end
      end
    end
    assert (gold_traj.pair == mutant_traj.pair);
    assert (gold_traj.stage_valid == mutant_traj.stage_valid);
    assert (gold_traj.stage_index == mutant_traj.stage_index);
    assert (gold_traj.stage_delay == mutant_traj.stage_delay);
    assert (gold_traj.stage_hold == mutant_traj.stage_hold);
    assert (gold_traj.stage_a_i == mutant_traj.stage_a_i);
    assert (gold_traj.stage_a_q == mutant_traj.stage_a_q);
    assert (gold_traj.stage_z_i == mutant_traj.stage_z_i);
    assert (gold_traj.stage_z_q == mutant_traj.stage_z_q);
    assert (gold_traj.stage_c2_i == mutant_traj.stage_c2_i);
    assert (gold_traj.stage_c2_q == mutant_traj.stage_c2_q);
    assert (gold_traj.stage_rise_i == mutant_traj.stage_rise_i);
    assert (gold_traj.stage_rise_q == mutant_traj.stage_rise_q);
    assert (gold_traj.step_valid == mutant_traj.step_valid);
    assert (gold_traj.step_pair == mutant_traj.step_pair);
    for (int p = 0; p < 2; p++) begin
      assert (gold_traj.step_on[p] == mutant_traj.step_on[p]);
      if (gold_traj.step_on[p]) begin
        assert (gold_traj.step_delay[p] == mutant_traj.step_delay[p]);
        assert (gold_traj.step_i[p] == mutant_traj.step_i[p]);
        assert (gold_traj.step_q[p] == mutant_traj.step_q[p]);
      end
    end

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
