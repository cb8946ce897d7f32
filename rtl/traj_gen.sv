// Quadratic tap trajectories across a body, two taps per cycle.
// A load turns the CIR values of the last two headers and the RLS prediction
// into a start value and two forward differences for one slot. Each pair_take
// moves the output to the next pair and steps the two slots of the pair just
// taken by one symbol, while the rounded taps of the next pair are already
// waiting in the output register. Every slot has its own clock gate, so only
// the slots being loaded or stepped are clocked.
module traj_gen
  import hamal_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 cfg_hold,

  input  logic                 traj_clear,
  input  logic                 load_valid,
  input  logic [SLOT_BITS-1:0] load_index,
  input  logic [8:0]           load_delay,
  input  logic [15:0]          load_a_i,
  input  logic [15:0]          load_a_q,
  input  logic [15:0]          load_z_i,
  input  logic [15:0]          load_z_q,
  input  logic [15:0]          load_p_i,
  input  logic [15:0]          load_p_q,

  output logic [63:0]          pair_data,
  input  logic                 pair_take,
  output logic [4:0]           tap_count
);

  localparam int PAIR_BITS = $clog2(PAIRS);

  typedef struct packed {
    logic signed [44:0] y;
    logic signed [33:0] d1;
    logic signed [19:0] d2;
  } trajectory_t;

  // Rounding half away from zero is the floor of (Y + 2^29 - sign) / 2^30.
  // The low 29 bits only decide the carry into bit 29, which is lost just for
  // a negative Y with those bits all zero.
  function automatic logic [10:0] output_tap(input logic signed [44:0] y);
    logic               carry;
    logic signed [16:0] rounded;
    carry = ~(y[44] & ~|y[28:0]);
    rounded = (17'($signed(y[44:29])) + $signed(17'(carry))) >>> 1;
    if (rounded > 17'sd1023) begin
      return 11'h3FF;
    end
    if (rounded < -17'sd1024) begin
      return 11'h400;
    end
    return rounded[10:0];
  endfunction

  function automatic logic [31:0] tap_word(
    input logic               valid,
    input logic [8:0]         delay,
    input logic signed [44:0] y_i,
    input logic signed [44:0] y_q
  );
    return valid ? {1'b1, delay, output_tap(y_q), output_tap(y_i)} : 32'd0;
  endfunction

  // A step is split at bit 23 of Y and bit 17 of D1, with the low sums and
  // their carries formed at the take and the high sums one cycle later.
  typedef struct packed {
    logic [22:0]        y_low;
    logic               y_carry;
    logic signed [21:0] y_high;
    logic signed [10:0] y_slope;
    logic [16:0]        d1_low;
    logic               d1_carry;
    logic signed [16:0] d1_high;
    logic signed [19:0] d2;
  } partial_t;

  function automatic partial_t step_low(input trajectory_t lane);
    partial_t    result;
    logic [23:0] y_sum;
    logic [17:0] d1_sum;
    y_sum = {1'b0, lane.y[22:0]} + {1'b0, lane.d1[22:0]};
    d1_sum = {1'b0, lane.d1[16:0]} + {1'b0, lane.d2[16:0]};
    result.y_low = y_sum[22:0];
    result.y_carry = y_sum[23];
    result.y_high = lane.y[44:23];
    result.y_slope = lane.d1[33:23];
    result.d1_low = d1_sum[16:0];
    result.d1_carry = d1_sum[17];
    result.d1_high = lane.d1[33:17];
    result.d2 = lane.d2;
    return result;
  endfunction

  function automatic trajectory_t step_high(input partial_t part);
    trajectory_t        result;
    logic signed [21:0] y_top;
    logic signed [16:0] d1_top;
    y_top = part.y_high + 22'(part.y_slope) + $signed({21'd0, part.y_carry});
    d1_top = part.d1_high + 17'($signed(part.d2[19:17])) + $signed({16'd0, part.d1_carry});
    result.y = {y_top, part.y_low};
    result.d1 = {d1_top, part.d1_low};
    result.d2 = part.d2;
    return result;
  endfunction

  // Slot state, each slot on its own gated clock
  logic        slot_enable [TAPS];
  logic        valid       [TAPS];
  logic [8:0]  delay       [TAPS];
  trajectory_t lane_i      [TAPS];
  trajectory_t lane_q      [TAPS];
  logic [44:0] level_i     [TAPS];
  logic [44:0] level_q     [TAPS];

  // Pair index
  logic [PAIR_BITS-1:0] pair;
  logic [PAIR_BITS-1:0] next_pair;

  assign next_pair = (pair == PAIR_BITS'(PAIRS - 1)) ? '0 : pair + 1'b1;

  always_ff @(posedge clk) begin
    if (rst | traj_clear) begin
      pair <= '0;
    end else if (pair_take) begin
      pair <= next_pair;
    end
  end

  // Load, first stage
  // The second difference and the first-order term are registered before the
  // start values are formed, so no adder chain runs from the RLS outputs to
  // the slot registers.
  logic                 stage_valid;
  logic [SLOT_BITS-1:0] stage_index;
  logic [8:0]           stage_delay;
  logic                 stage_hold;
  logic signed [15:0]   stage_a_i;
  logic signed [15:0]   stage_a_q;
  logic signed [15:0]   stage_z_i;
  logic signed [15:0]   stage_z_q;
  logic signed [17:0]   stage_c2_i;
  logic signed [17:0]   stage_c2_q;
  logic signed [16:0]   stage_rise_i;
  logic signed [16:0]   stage_rise_q;

  always_ff @(posedge clk) begin
    if (rst | traj_clear) begin
      stage_valid <= 1'b0;
      stage_index <= '0;
      stage_hold <= 1'b0;
    end else begin
      stage_valid <= load_valid;
      if (load_valid) begin
        stage_index <= load_index;
        stage_hold <= cfg_hold;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      stage_delay <= load_delay;
      stage_a_i <= load_a_i;
      stage_a_q <= load_a_q;
      stage_z_i <= load_z_i;
      stage_z_q <= load_z_q;
      stage_c2_i <= 18'($signed(load_p_i)) - (18'($signed(load_z_i)) <<< 1) + 18'($signed(load_a_i));
      stage_c2_q <= 18'($signed(load_p_q)) - (18'($signed(load_z_q)) <<< 1) + 18'($signed(load_a_q));
      stage_rise_i <= 17'($signed(load_z_i)) - 17'($signed(load_a_i));
      stage_rise_q <= 17'($signed(load_z_q)) - 17'($signed(load_a_q));
    end
  end

  // Load, start values
  // D1 is 2^12 (2 (z - a) - c2 + floor(c2 / 2^12)) plus the low 12 bits of
  // c2, so its low bits need no adder.
  trajectory_t        start_i;
  trajectory_t        start_q;
  logic signed [21:0] slope_i;
  logic signed [21:0] slope_q;

  assign slope_i = (22'(stage_rise_i) <<< 1) - 22'(stage_c2_i) + 22'($signed(stage_c2_i[17:12]));
  assign slope_q = (22'(stage_rise_q) <<< 1) - 22'(stage_c2_q) + 22'($signed(stage_c2_q[17:12]));

  always_comb begin
    if (stage_hold) begin
      start_i.y = 45'(stage_z_i) <<< 25;
      start_i.d1 = 34'sd0;
      start_i.d2 = 20'sd0;
      start_q.y = 45'(stage_z_q) <<< 25;
      start_q.d1 = 34'sd0;
      start_q.d2 = 20'sd0;
    end else begin
      start_i.y = 45'(stage_a_i) <<< 25;
      start_i.d1 = {slope_i, stage_c2_i[11:0]};
      start_i.d2 = 20'(stage_c2_i) <<< 1;
      start_q.y = 45'(stage_a_q) <<< 25;
      start_q.d1 = {slope_q, stage_c2_q[11:0]};
      start_q.d2 = 20'(stage_c2_q) <<< 1;
    end
  end

  // Step
  // The pair taken is copied out at the take, with the low halves already
  // added, and written back one cycle later. Its new values are next read a
  // full set later, so the write-back delay is never seen.
  logic                 step_valid;
  logic [PAIR_BITS-1:0] step_pair;
  logic                 step_on    [2];
  logic [8:0]           step_delay [2];
  partial_t             step_i     [2];
  partial_t             step_q     [2];
  logic [SLOT_BITS-1:0] current    [2];
  logic [SLOT_BITS-1:0] following  [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      current[p] = {pair, 1'(p)};
      following[p] = {next_pair, 1'(p)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | traj_clear) begin
      step_valid <= 1'b0;
      step_pair <= '0;
      step_on[0] <= 1'b0;
      step_on[1] <= 1'b0;
    end else begin
      step_valid <= pair_take;
      if (pair_take) begin
        step_pair <= pair;
        step_on[0] <= valid[current[0]];
        step_on[1] <= valid[current[1]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_take) begin
      for (int p = 0; p < 2; p++) begin
        step_delay[p] <= delay[current[p]];
        step_i[p] <= step_low(lane_i[current[p]]);
        step_q[p] <= step_low(lane_q[current[p]]);
      end
    end
  end

  // Write bus, one per slot parity
  // Loads end before body_go, so a load never meets a step.
  logic        bus_valid [2];
  logic [8:0]  bus_delay [2];
  trajectory_t bus_i     [2];
  trajectory_t bus_q     [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (stage_valid) begin
        bus_valid[p] = 1'b1;
        bus_delay[p] = stage_delay;
        bus_i[p] = start_i;
        bus_q[p] = start_q;
      end else begin
        bus_valid[p] = step_on[p];
        bus_delay[p] = step_delay[p];
        bus_i[p] = step_high(step_i[p]);
        bus_q[p] = step_high(step_q[p]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      slot_enable[i] = rst | traj_clear;
      slot_enable[i] = slot_enable[i] | (stage_valid & (stage_index == SLOT_BITS'(i)));
      slot_enable[i] = slot_enable[i] | (step_valid & (step_pair == PAIR_BITS'(i / 2)));
    end
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_slot
    logic        gated_clock;
    logic        slot_on;
    logic [8:0]  slot_delay;
    trajectory_t slot_i;
    trajectory_t slot_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (slot_enable[i]),
      .test_en (test_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (rst | traj_clear) begin
        slot_on <= 1'b0;
      end else begin
        slot_on <= bus_valid[i % 2];
      end
    end

    always_ff @(posedge gated_clock) begin
      slot_delay <= bus_delay[i % 2];
      slot_i <= bus_i[i % 2];
      slot_q <= bus_q[i % 2];
    end

    assign valid[i] = slot_on;
    assign delay[i] = slot_delay;
    assign lane_i[i] = slot_i;
    assign lane_q[i] = slot_q;
    assign level_i[i] = slot_i.y;
    assign level_q[i] = slot_q.y;
  end

  // Output pair
  logic [31:0] current_word   [2];
  logic [31:0] following_word [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      current_word[p] = tap_word(valid[current[p]], delay[current[p]], level_i[current[p]], level_q[current[p]]);
      following_word[p] = tap_word(valid[following[p]], delay[following[p]], level_i[following[p]], level_q[following[p]]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_data <= 64'd0;
    end else if (pair_take) begin
      pair_data <= {following_word[1], following_word[0]};
    end else begin
      pair_data <= {current_word[1], current_word[0]};
    end
  end

  // Valid slot count
  logic [4:0] valid_count;

  always_comb begin
    valid_count = 5'd0;
    for (int i = 0; i < TAPS; i++) begin
      valid_count = valid_count + 5'(valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_count <= 5'd0;
    end else begin
      tap_count <= valid_count;
    end
  end

endmodule
