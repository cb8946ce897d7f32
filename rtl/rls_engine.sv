// Two-coefficient complex RLS update, one tap slot at a time.
// A continuing slot reads its six state words from the history memory, runs a
// fixed schedule of multiply-accumulate operations and one reciprocal, writes
// the new state back and emits its load. Four 24x24 multipliers, each split
// into two 24x12 halves over two pipeline stages, feed two accumulators, which
// are rounded either as one sum or as two results.

module rls_engine
  import hamal_pkg::*;
(
  input  logic                 clk,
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
  output logic                 slot_ready,
  output logic                 rls_idle,

  output logic                 hist_wen,
  output logic                 hist_ren,
  output logic [7:0]           hist_addr,
  output logic [63:0]          hist_din,
  input  logic [63:0]          hist_dout,

  output logic                 load_valid,
  output logic [SLOT_BITS-1:0] load_index,
  output logic [8:0]           load_delay,
  output logic [15:0]          load_a_i,
  output logic [15:0]          load_a_q,
  output logic [15:0]          load_z_i,
  output logic [15:0]          load_z_q,
  output logic [15:0]          load_p_i,
  output logic [15:0]          load_p_q
);

  typedef enum logic [4:0] {
    OP_NONE,
    OP_PI1_RE,
    OP_PI1_IM,
    OP_PI2_RE,
    OP_PI2_IM,
    OP_E_RE,
    OP_E_IM,
    OP_ALPHA,
    OP_K1,
    OP_K2,
    OP_W1,
    OP_W2,
    OP_T_DIAGONAL,
    OP_T12,
    OP_P_DIAGONAL,
    OP_P12,
    OP_PRED_RE,
    OP_PRED_IM
  } operation_t;

  localparam logic [5:0] CONTINUE_LAST_STEP = 6'd53;
  localparam logic [5:0] NEW_LAST_STEP = 6'd8;
  localparam logic signed [23:0] ONE = 24'sd524288;
  localparam logic signed [49:0] ROUND_BIAS = 50'sd262143;

  // Slot handshake and step counter
  logic       running;
  logic [5:0] step;
  logic       slot_is_new;
  logic       last_step;
  logic       slot_take;

  assign last_step = running & (step == (slot_is_new ? NEW_LAST_STEP : CONTINUE_LAST_STEP));
  assign slot_ready = ~rst & (~running | last_step);
  assign slot_take = slot_valid & slot_ready;

  // An offered slot also clears idle, so the cycle of the last transfer never
  // reads as idle.
  assign rls_idle = ~running & ~slot_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= 6'd0;
      slot_is_new <= 1'b0;
    end else if (slot_take) begin
      running <= 1'b1;
      step <= 6'd0;
      slot_is_new <= slot_new;
    end else if (last_step) begin
      running <= 1'b0;
    end else if (running) begin
      step <= step + 6'd1;
    end
  end

  // Datapath clock
  // The gate also opens on slot_valid, because the slot registers behind it load
  // in the cycle of the transfer, before running is set.
  logic gated_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (running | slot_valid | rst),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // Slot registers
  logic [SLOT_BITS-1:0] index;
  logic [8:0]           delay;
  logic signed [15:0]   z_i;
  logic signed [15:0]   z_q;
  logic signed [15:0]   a_i;
  logic signed [15:0]   a_q;
  logic [3:0]           m;

  always_ff @(posedge gated_clk) begin
    if (slot_take) begin
      index <= slot_index;
      delay <= slot_delay;
      z_i <= slot_z_i;
      z_q <= slot_z_q;
      a_i <= slot_a_i;
      a_q <= slot_a_q;
      m <= cfg_m;
    end
  end

  // Snapshots scaled to Q19
  logic signed [23:0] d_re;
  logic signed [23:0] d_im;
  logic signed [23:0] a_re;
  logic signed [23:0] a_im;

  assign d_re = {{4{z_i[15]}}, z_i, 4'd0};
  assign d_im = {{4{z_q[15]}}, z_q, 4'd0};
  assign a_re = {{4{a_i[15]}}, a_i, 4'd0};
  assign a_im = {{4{a_q[15]}}, a_q, 4'd0};

  // Forgetting factor and its reciprocal
  logic signed [23:0] lambda;
  logic signed [23:0] g;

  assign lambda = ONE - (ONE >>> m);

  always_comb begin
    case (m)
      4'd2: g = 24'sd699051;
      4'd3: g = 24'sd599186;
      4'd4: g = 24'sd559241;
      4'd5: g = 24'sd541201;
      4'd6: g = 24'sd532610;
      4'd7: g = 24'sd528416;
      4'd8: g = 24'sd526344;
      4'd9: g = 24'sd525314;
      4'd10: g = 24'sd524801;
      4'd11: g = 24'sd524544;
      4'd12: g = 24'sd524416;
      4'd13: g = 24'sd524352;
      4'd14: g = 24'sd524320;
      4'd15: g = 24'sd524304;
      default: g = 24'sd1048576;
    endcase
  end

  // Schedule
  // A continuing slot reads words 2, 3, 4, 5, 0, 1 and has P and u from step 8
  // and w from step 10. A result can be issued five steps after its operation,
  // the divider starts at step 21 and its quotient is read from step 34.
  operation_t op_issue;
  logic       read_request;
  logic       write_request;
  logic [2:0] word;
  logic       initialize;
  logic       shift_inputs;
  logic       divider_start;
  logic       emit_load;

  always_comb begin
    op_issue = OP_NONE;
    read_request = 1'b0;
    write_request = 1'b0;
    word = 3'd0;
    initialize = 1'b0;
    shift_inputs = 1'b0;
    divider_start = 1'b0;
    emit_load = 1'b0;

    if (running & slot_is_new) begin
      initialize = (step == 6'd0);
      emit_load = (step == 6'd0);
      write_request = (step != 6'd0);
      word = 3'(step - 6'd1);
    end else if (running) begin
      case (step)
        6'd0: begin
          read_request = 1'b1;
          word = 3'd2;
        end
        6'd1: begin
          read_request = 1'b1;
          word = 3'd3;
        end
        6'd2: begin
          read_request = 1'b1;
          word = 3'd4;
        end
        6'd3: begin
          read_request = 1'b1;
          word = 3'd5;
        end
        6'd4: begin
          read_request = 1'b1;
          word = 3'd0;
        end
        6'd5: begin
          read_request = 1'b1;
          word = 3'd1;
        end
        6'd8: op_issue = OP_PI1_RE;
        6'd9: op_issue = OP_PI1_IM;
        6'd10: op_issue = OP_PI2_RE;
        6'd11: op_issue = OP_PI2_IM;
        6'd12: op_issue = OP_E_RE;
        6'd13: op_issue = OP_E_IM;
        6'd16: op_issue = OP_ALPHA;
        6'd17: shift_inputs = 1'b1;
        6'd18: begin
          write_request = 1'b1;
          word = 3'd4;
        end
        6'd19: begin
          write_request = 1'b1;
          word = 3'd5;
        end
        6'd21: divider_start = 1'b1;
        6'd34: op_issue = OP_K1;
        6'd35: op_issue = OP_K2;
        6'd39: op_issue = OP_W1;
        6'd40: op_issue = OP_W2;
        6'd41: op_issue = OP_T_DIAGONAL;
        6'd42: op_issue = OP_T12;
        6'd44: begin
          write_request = 1'b1;
          word = 3'd0;
        end
        6'd45: begin
          op_issue = OP_PRED_RE;
          write_request = 1'b1;
          word = 3'd1;
        end
        6'd46: op_issue = OP_PRED_IM;
        6'd47: op_issue = OP_P_DIAGONAL;
        6'd48: op_issue = OP_P12;
        6'd51: emit_load = 1'b1;
        6'd52: begin
          write_request = 1'b1;
          word = 3'd2;
        end
        6'd53: begin
          write_request = 1'b1;
          word = 3'd3;
        end
        default: begin
        end
      endcase
    end
  end

  // State and intermediate registers
  logic signed [23:0] w1_re;
  logic signed [23:0] w1_im;
  logic signed [23:0] w2_re;
  logic signed [23:0] w2_im;
  logic signed [23:0] p11;
  logic signed [23:0] p22;
  logic signed [23:0] p12_re;
  logic signed [23:0] p12_im;
  logic signed [23:0] u1_re;
  logic signed [23:0] u1_im;
  logic signed [23:0] u2_re;
  logic signed [23:0] u2_im;
  logic signed [23:0] pi1_re;
  logic signed [23:0] pi1_im;
  logic signed [23:0] pi2_re;
  logic signed [23:0] pi2_im;
  logic signed [23:0] e_re;
  logic signed [23:0] e_im;
  logic signed [23:0] alpha;
  logic signed [23:0] k1_re;
  logic signed [23:0] k1_im;
  logic signed [23:0] k2_re;
  logic signed [23:0] k2_im;
  logic signed [23:0] pred_re;
  logic signed [23:0] pred_im;
  logic signed [23:0] r;

  // Reciprocal
  logic [23:0] quotient;

  nr_divider u_divider (
    .clk         (gated_clk),
    .rst         (rst),
    .start       (divider_start),
    .denominator (alpha),
    .quotient    (quotient)
  );

  assign r = quotient;

  // Operand select
  logic signed [23:0] select_x [4];
  logic signed [23:0] select_y [4];
  logic signed [23:0] select_const_a;
  logic signed [23:0] select_const_b;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      select_x[lane] = '0;
      select_y[lane] = '0;
    end
    select_const_a = '0;
    select_const_b = '0;

    case (op_issue)
      OP_PI1_RE: begin
        select_x[0] = p11;
        select_y[0] = u1_re;
        select_x[1] = p12_re;
        select_y[1] = u2_re;
        select_x[2] = p12_im;
        select_y[2] = u2_im;
      end
      OP_PI1_IM: begin
        select_x[0] = p11;
        select_y[0] = u1_im;
        select_x[1] = p12_re;
        select_y[1] = u2_im;
        select_x[2] = p12_im;
        select_y[2] = u2_re;
      end
      OP_PI2_RE: begin
        select_x[0] = p22;
        select_y[0] = u2_re;
        select_x[1] = p12_re;
        select_y[1] = u1_re;
        select_x[2] = p12_im;
        select_y[2] = u1_im;
      end
      OP_PI2_IM: begin
        select_x[0] = p22;
        select_y[0] = u2_im;
        select_x[1] = p12_re;
        select_y[1] = u1_im;
        select_x[2] = p12_im;
        select_y[2] = u1_re;
      end
      OP_E_RE, OP_PRED_RE: begin
        select_x[0] = w1_re;
        select_y[0] = u1_re;
        select_x[1] = w1_im;
        select_y[1] = u1_im;
        select_x[2] = w2_re;
        select_y[2] = u2_re;
        select_x[3] = w2_im;
        select_y[3] = u2_im;
        select_const_a = (op_issue == OP_E_RE) ? d_re : '0;
      end
      OP_E_IM, OP_PRED_IM: begin
        select_x[0] = w1_re;
        select_y[0] = u1_im;
        select_x[1] = w1_im;
        select_y[1] = u1_re;
        select_x[2] = w2_re;
        select_y[2] = u2_im;
        select_x[3] = w2_im;
        select_y[3] = u2_re;
        select_const_a = (op_issue == OP_E_IM) ? d_im : '0;
      end
      OP_ALPHA: begin
        select_x[0] = pi1_re;
        select_y[0] = u1_re;
        select_x[1] = pi1_im;
        select_y[1] = u1_im;
        select_x[2] = pi2_re;
        select_y[2] = u2_re;
        select_x[3] = pi2_im;
        select_y[3] = u2_im;
        select_const_a = lambda;
      end
      OP_K1: begin
        select_x[0] = pi1_re;
        select_y[0] = r;
        select_x[2] = pi1_im;
        select_y[2] = r;
      end
      OP_K2: begin
        select_x[0] = pi2_re;
        select_y[0] = r;
        select_x[2] = pi2_im;
        select_y[2] = r;
      end
      OP_W1: begin
        select_x[0] = k1_re;
        select_y[0] = e_re;
        select_x[1] = k1_im;
        select_y[1] = e_im;
        select_x[2] = k1_im;
        select_y[2] = e_re;
        select_x[3] = k1_re;
        select_y[3] = e_im;
        select_const_a = w1_re;
        select_const_b = w1_im;
      end
      OP_W2: begin
        select_x[0] = k2_re;
        select_y[0] = e_re;
        select_x[1] = k2_im;
        select_y[1] = e_im;
        select_x[2] = k2_im;
        select_y[2] = e_re;
        select_x[3] = k2_re;
        select_y[3] = e_im;
        select_const_a = w2_re;
        select_const_b = w2_im;
      end
      OP_T_DIAGONAL: begin
        select_x[0] = k1_re;
        select_y[0] = pi1_re;
        select_x[1] = k1_im;
        select_y[1] = pi1_im;
        select_x[2] = k2_re;
        select_y[2] = pi2_re;
        select_x[3] = k2_im;
        select_y[3] = pi2_im;
        select_const_a = p11;
        select_const_b = p22;
      end
      OP_T12: begin
        select_x[0] = k1_re;
        select_y[0] = pi2_re;
        select_x[1] = k1_im;
        select_y[1] = pi2_im;
        select_x[2] = k1_im;
        select_y[2] = pi2_re;
        select_x[3] = k1_re;
        select_y[3] = pi2_im;
        select_const_a = p12_re;
        select_const_b = p12_im;
      end
      OP_P_DIAGONAL: begin
        select_x[0] = p11;
        select_y[0] = g;
        select_x[2] = p22;
        select_y[2] = g;
      end
      OP_P12: begin
        select_x[0] = p12_re;
        select_y[0] = g;
        select_x[2] = p12_im;
        select_y[2] = g;
      end
      default: begin
      end
    endcase
  end

  // Operation pipeline
  operation_t op_multiply;
  operation_t op_combine;
  operation_t op_accumulate;
  operation_t op_round;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_multiply <= OP_NONE;
      op_combine <= OP_NONE;
      op_accumulate <= OP_NONE;
      op_round <= OP_NONE;
    end else begin
      op_multiply <= op_issue;
      op_combine <= op_multiply;
      op_accumulate <= op_combine;
      op_round <= op_accumulate;
    end
  end

  // Operand registers
  logic signed [23:0] operand_x [4];
  logic signed [23:0] operand_y [4];
  logic signed [23:0] operand_const_a;
  logic signed [23:0] operand_const_b;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      operand_x[lane] <= select_x[lane];
      operand_y[lane] <= select_y[lane];
    end
    operand_const_a <= select_const_a;
    operand_const_b <= select_const_b;
  end

  // Partial products
  // A whole 24x24 product does not fit one cycle at the slow corner, so the
  // y operand is split at bit 12 and the two halves are added in the next stage.
  logic signed [35:0] partial_low [4];
  logic signed [35:0] partial_high [4];
  logic signed [23:0] partial_const_a;
  logic signed [23:0] partial_const_b;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      partial_low[lane] <= operand_x[lane] * $signed({1'b0, operand_y[lane][11:0]});
      partial_high[lane] <= operand_x[lane] * $signed(operand_y[lane][23:12]);
    end
    partial_const_a <= operand_const_a;
    partial_const_b <= operand_const_b;
  end

  // Combine halves
  logic signed [47:0] product [4];
  logic signed [23:0] product_const_a;
  logic signed [23:0] product_const_b;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product[lane] <= (48'(partial_high[lane]) <<< 12) + 48'(partial_low[lane]);
    end
    product_const_a <= partial_const_a;
    product_const_b <= partial_const_b;
  end

  // Accumulate
  // A quad operation adds all four lanes into the first sum. Every sum carries
  // 2^18 - 1, so the rounding stage needs no sign-dependent add.
  logic [3:0]         negate;
  logic               pair_accumulate;
  logic signed [49:0] term [4];
  logic signed [49:0] upper_term [2];
  logic [2:0]         carry_a;
  logic [2:0]         carry_b;
  logic signed [49:0] sum_a;
  logic signed [49:0] sum_b;

  always_comb begin
    case (op_accumulate)
      OP_PI1_RE: negate = 4'b0100;
      OP_PI2_IM: negate = 4'b0100;
      OP_E_RE: negate = 4'b1111;
      OP_E_IM: negate = 4'b0101;
      OP_PRED_IM: negate = 4'b1010;
      OP_W1: negate = 4'b1000;
      OP_W2: negate = 4'b1000;
      OP_T_DIAGONAL: negate = 4'b1111;
      OP_T12: negate = 4'b0111;
      default: negate = 4'b0000;
    endcase
  end

  assign pair_accumulate = is_pair(op_accumulate);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      term[lane] = negate[lane] ? ~50'(product[lane]) : 50'(product[lane]);
    end
    upper_term[0] = pair_accumulate ? 50'sd0 : term[2];
    upper_term[1] = pair_accumulate ? 50'sd0 : term[3];
  end

  // The ones that complete the negated terms
  assign carry_a = 3'(negate[0]) + 3'(negate[1]) + (pair_accumulate ? 3'd0 : 3'(negate[2]) + 3'(negate[3]));
  assign carry_b = 3'(negate[2]) + 3'(negate[3]);

  always_ff @(posedge gated_clk) begin
    sum_a <= term[0] + term[1] + upper_term[0] + upper_term[1] + (50'(product_const_a) <<< 19) + ROUND_BIAS + 50'(carry_a);
    sum_b <= term[2] + term[3] + (50'(product_const_b) <<< 19) + ROUND_BIAS + 50'(carry_b);
  end

  // Round and saturate
  logic signed [23:0] result_a;
  logic signed [23:0] result_b;

  assign result_a = round_q19(sum_a);
  assign result_b = round_q19(sum_b);

  // Register writes
  logic [2:0] read_word [4];
  logic [3:0] read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 4'd0;
      for (int stage = 0; stage < 4; stage++) begin
        read_word[stage] <= 3'd0;
      end
    end else begin
      read_valid <= {read_valid[2:0], read_request};
      read_word[0] <= word;
      for (int stage = 1; stage < 4; stage++) begin
        read_word[stage] <= read_word[stage - 1];
      end
    end
  end

  logic capture;
  assign capture = read_valid[3];

  always_ff @(posedge gated_clk) begin
    if (capture && read_word[3] == 3'd0) begin
      w1_re <= hist_dout[23:0];
      w1_im <= hist_dout[47:24];
    end else if (initialize) begin
      w1_re <= ONE;
      w1_im <= '0;
    end else if (op_round == OP_W1) begin
      w1_re <= result_a;
      w1_im <= result_b;
    end

    if (capture && read_word[3] == 3'd1) begin
      w2_re <= hist_dout[23:0];
      w2_im <= hist_dout[47:24];
    end else if (initialize) begin
      w2_re <= '0;
      w2_im <= '0;
    end else if (op_round == OP_W2) begin
      w2_re <= result_a;
      w2_im <= result_b;
    end

    // The T matrix is kept in the P registers until it is scaled by g.
    if (capture && read_word[3] == 3'd2) begin
      p11 <= hist_dout[23:0];
      p22 <= hist_dout[47:24];
    end else if (initialize) begin
      p11 <= ONE;
      p22 <= ONE;
    end else if (op_round == OP_T_DIAGONAL || op_round == OP_P_DIAGONAL) begin
      p11 <= result_a;
      p22 <= result_b;
    end

    if (capture && read_word[3] == 3'd3) begin
      p12_re <= hist_dout[23:0];
      p12_im <= hist_dout[47:24];
    end else if (initialize) begin
      p12_re <= '0;
      p12_im <= '0;
    end else if (op_round == OP_T12 || op_round == OP_P12) begin
      p12_re <= result_a;
      p12_im <= result_b;
    end

    if (capture && read_word[3] == 3'd4) begin
      u1_re <= hist_dout[23:0];
      u1_im <= hist_dout[47:24];
    end else if (initialize || shift_inputs) begin
      u1_re <= d_re;
      u1_im <= d_im;
    end

    if (capture && read_word[3] == 3'd5) begin
      u2_re <= hist_dout[23:0];
      u2_im <= hist_dout[47:24];
    end else if (initialize) begin
      u2_re <= a_re;
      u2_im <= a_im;
    end else if (shift_inputs) begin
      u2_re <= u1_re;
      u2_im <= u1_im;
    end

    case (op_round)
      OP_PI1_RE: pi1_re <= result_a;
      OP_PI1_IM: pi1_im <= result_a;
      OP_PI2_RE: pi2_re <= result_a;
      OP_PI2_IM: pi2_im <= result_a;
      OP_E_RE: e_re <= result_a;
      OP_E_IM: e_im <= result_a;
      OP_ALPHA: alpha <= result_a;
      OP_PRED_RE: pred_re <= result_a;
      OP_PRED_IM: pred_im <= result_a;
      OP_K1: begin
        k1_re <= result_a;
        k1_im <= result_b;
      end
      OP_K2: begin
        k2_re <= result_a;
        k2_im <= result_b;
      end
      default: begin
      end
    endcase
  end

  // History requests
  logic signed [23:0] word_low;
  logic signed [23:0] word_high;

  always_comb begin
    case (word)
      3'd0: begin
        word_low = w1_re;
        word_high = w1_im;
      end
      3'd1: begin
        word_low = w2_re;
        word_high = w2_im;
      end
      3'd2: begin
        word_low = p11;
        word_high = p22;
      end
      3'd3: begin
        word_low = p12_re;
        word_high = p12_im;
      end
      3'd4: begin
        word_low = u1_re;
        word_high = u1_im;
      end
      3'd5: begin
        word_low = u2_re;
        word_high = u2_im;
      end
      default: begin
        word_low = '0;
        word_high = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_wen <= 1'b0;
      hist_ren <= 1'b0;
    end else begin
      hist_wen <= write_request;
      hist_ren <= read_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    hist_addr <= 8'({index, word});
    hist_din <= {16'd0, word_high, word_low};
  end

  // Load
  logic signed [17:0] extrapolated_i;
  logic signed [17:0] extrapolated_q;

  assign extrapolated_i = 2 * 18'(z_i) - 18'(a_i);
  assign extrapolated_q = 2 * 18'(z_q) - 18'(a_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= emit_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit_load) begin
      load_index <= index;
      load_delay <= delay;
      load_a_i <= a_i;
      load_a_q <= a_q;
      load_z_i <= z_i;
      load_z_q <= z_q;
      if (slot_is_new) begin
        load_p_i <= saturate_16(21'(extrapolated_i));
        load_p_q <= saturate_16(21'(extrapolated_q));
      end else begin
        load_p_i <= saturate_16(round_p4(pred_re));
        load_p_q <= saturate_16(round_p4(pred_im));
      end
    end
  end

  // Helpers
  function automatic logic is_pair(input operation_t op);
    case (op)
      OP_K1, OP_K2, OP_W1, OP_W2, OP_T_DIAGONAL, OP_T12, OP_P_DIAGONAL, OP_P12: is_pair = 1'b1;
      default: is_pair = 1'b0;
    endcase
  endfunction

  // The sum already holds 2^18 - 1, so ties toward positive values need the
  // one extra count that a low field of all ones stands for.
  function automatic logic signed [23:0] round_q19(input logic signed [49:0] biased);
    logic signed [31:0] rounded;
    logic               carry;
    carry = ~biased[49] & (&biased[18:0]);
    rounded = {biased[49], biased[49:19]} + {31'd0, carry};
    if (rounded > 32'sd8388607) begin
      round_q19 = 24'sd8388607;
    end else if (rounded < -32'sd8388608) begin
      round_q19 = -24'sd8388608;
    end else begin
      round_q19 = rounded[23:0];
    end
  endfunction

  function automatic logic signed [20:0] round_p4(input logic signed [23:0] value);
    logic signed [24:0] biased;
    biased = 25'(value) + (value[23] ? 25'sd7 : 25'sd8);
    round_p4 = biased[24:4];
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate_16 = 16'sd32767;
    end else if (value < -21'sd32768) begin
      saturate_16 = -16'sd32768;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

endmodule
