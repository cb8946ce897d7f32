// Two-coefficient complex RLS update, one tap slot at a time.
// A continuing slot reads its six state words from the history memory, issues
// its 56 real products one a step through one 24x24 multiplier (two 24x12
// halves over two stages) into one accumulator, computes one reciprocal while
// the error terms issue, writes the new state back and emits its load.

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

  typedef enum logic [3:0] {
    X_P11,
    X_P22,
    X_P12_RE,
    X_P12_IM,
    X_PI1_RE,
    X_PI1_IM,
    X_PI2_RE,
    X_PI2_IM,
    X_W1_RE,
    X_W1_IM,
    X_W2_RE,
    X_W2_IM,
    X_K1_RE,
    X_K1_IM,
    X_K2_RE,
    X_K2_IM
  } multiplicand_t;

  typedef enum logic [3:0] {
    Y_ZERO,
    Y_U1_RE,
    Y_U1_IM,
    Y_U2_RE,
    Y_U2_IM,
    Y_R,
    Y_E_RE,
    Y_E_IM,
    Y_PI1_RE,
    Y_PI1_IM,
    Y_PI2_RE,
    Y_PI2_IM,
    Y_G
  } multiplier_t;

  typedef enum logic [3:0] {
    A_NONE,
    A_LAMBDA,
    A_D_RE,
    A_D_IM,
    A_W1_RE,
    A_W1_IM,
    A_W2_RE,
    A_W2_IM,
    A_P11,
    A_P22,
    A_P12_RE,
    A_P12_IM
  } addend_t;

  typedef enum logic [4:0] {
    T_NONE,
    T_PI1_RE,
    T_PI1_IM,
    T_PI2_RE,
    T_PI2_IM,
    T_ALPHA,
    T_E_RE,
    T_E_IM,
    T_K1_RE,
    T_K1_IM,
    T_K2_RE,
    T_K2_IM,
    T_W1_RE,
    T_W1_IM,
    T_W2_RE,
    T_W2_IM,
    T_P11,
    T_P22,
    T_P12_RE,
    T_P12_IM,
    T_PRED_RE,
    T_PRED_IM
  } target_t;

  localparam int ISSUE_BITS = 4 + 4 + 1 + 1 + 4 + 5;
  localparam logic [6:0] CONTINUE_LAST_STEP = 7'd82;
  localparam logic [6:0] NEW_LAST_STEP = 7'd8;
  localparam logic signed [23:0] ONE = 24'sd524288;
  localparam logic [17:0] ROUND_BIAS = 18'h3ffff;

  // Slot handshake and step counter
  logic       running;
  logic [6:0] step;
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
      step <= 7'd0;
      slot_is_new <= 1'b0;
    end else if (slot_take) begin
      running <= 1'b1;
      step <= 7'd0;
      slot_is_new <= slot_new;
    end else if (last_step) begin
      running <= 1'b0;
    end else if (running) begin
      step <= step + 7'd1;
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
  // One product issues a step. A result is written six steps after its last
  // product, so a product that reads it issues at least six steps later. The
  // history words arrive five steps after their reads, the divider starts on
  // the step that alpha is written and its quotient is read from step 43.
  function automatic logic [ISSUE_BITS-1:0] product(input multiplicand_t x, input multiplier_t y,
                                                    input logic negate, input logic first,
                                                    input addend_t addend, input target_t target);
    product = {x, y, negate, first, addend, target};
  endfunction

  localparam logic ADD = 1'b0;
  localparam logic SUB = 1'b1;
  localparam logic FIRST = 1'b1;
  localparam logic NEXT = 1'b0;

  logic [ISSUE_BITS-1:0] issue;
  logic       read_request;
  logic       write_request;
  logic [2:0] word;
  logic       initialize;
  logic       shift_inputs;
  logic       divider_start;
  logic       emit_load;

  always_comb begin
    issue = product(X_P11, Y_ZERO, ADD, NEXT, A_NONE, T_NONE);
    read_request = 1'b0;
    write_request = 1'b0;
    word = 3'd0;
    initialize = 1'b0;
    shift_inputs = 1'b0;
    divider_start = 1'b0;
    emit_load = 1'b0;

    if (running & slot_is_new) begin
      initialize = (step == 7'd0);
      emit_load = (step == 7'd0);
      write_request = (step != 7'd0);
      word = 3'(step - 7'd1);
    end else if (running) begin
      case (step)
        // history reads
        7'd0: begin
          read_request = 1'b1;
          word = 3'd2;
        end
        7'd1: begin
          read_request = 1'b1;
          word = 3'd3;
        end
        7'd2: begin
          read_request = 1'b1;
          word = 3'd4;
        end
        7'd3: begin
          read_request = 1'b1;
          word = 3'd5;
        end
        7'd4: begin
          read_request = 1'b1;
          word = 3'd0;
        end
        7'd5: begin
          read_request = 1'b1;
          word = 3'd1;
        end

        // pi1, pi2
        7'd6: issue = product(X_P11, Y_U1_RE, ADD, FIRST, A_NONE, T_NONE);
        7'd7: issue = product(X_P12_RE, Y_U2_RE, ADD, NEXT, A_NONE, T_NONE);
        7'd8: issue = product(X_P12_IM, Y_U2_IM, SUB, NEXT, A_NONE, T_PI1_RE);
        7'd9: issue = product(X_P11, Y_U1_IM, ADD, FIRST, A_NONE, T_NONE);
        7'd10: issue = product(X_P12_RE, Y_U2_IM, ADD, NEXT, A_NONE, T_NONE);
        7'd11: issue = product(X_P12_IM, Y_U2_RE, ADD, NEXT, A_NONE, T_PI1_IM);
        7'd12: issue = product(X_P22, Y_U2_RE, ADD, FIRST, A_NONE, T_NONE);
        7'd13: issue = product(X_P12_RE, Y_U1_RE, ADD, NEXT, A_NONE, T_NONE);
        7'd14: issue = product(X_P12_IM, Y_U1_IM, ADD, NEXT, A_NONE, T_PI2_RE);
        7'd15: issue = product(X_P22, Y_U2_IM, ADD, FIRST, A_NONE, T_NONE);
        7'd16: issue = product(X_P12_RE, Y_U1_IM, ADD, NEXT, A_NONE, T_NONE);
        7'd17: issue = product(X_P12_IM, Y_U1_RE, SUB, NEXT, A_NONE, T_PI2_IM);

        // alpha
        7'd20: issue = product(X_PI1_RE, Y_U1_RE, ADD, FIRST, A_LAMBDA, T_NONE);
        7'd21: issue = product(X_PI1_IM, Y_U1_IM, ADD, NEXT, A_NONE, T_NONE);
        7'd22: issue = product(X_PI2_RE, Y_U2_RE, ADD, NEXT, A_NONE, T_NONE);
        7'd23: issue = product(X_PI2_IM, Y_U2_IM, ADD, NEXT, A_NONE, T_ALPHA);

        // e, while the divider runs
        7'd24: issue = product(X_W1_RE, Y_U1_RE, SUB, FIRST, A_D_RE, T_NONE);
        7'd25: issue = product(X_W1_IM, Y_U1_IM, SUB, NEXT, A_NONE, T_NONE);
        7'd26: issue = product(X_W2_RE, Y_U2_RE, SUB, NEXT, A_NONE, T_NONE);
        7'd27: issue = product(X_W2_IM, Y_U2_IM, SUB, NEXT, A_NONE, T_E_RE);
        7'd28: issue = product(X_W1_RE, Y_U1_IM, SUB, FIRST, A_D_IM, T_NONE);
        7'd29: issue = product(X_W1_IM, Y_U1_RE, ADD, NEXT, A_NONE, T_NONE);
        7'd30: begin
          issue = product(X_W2_RE, Y_U2_IM, SUB, NEXT, A_NONE, T_NONE);
          divider_start = 1'b1;
        end
        7'd31: issue = product(X_W2_IM, Y_U2_RE, ADD, NEXT, A_NONE, T_E_IM);

        // new inputs, once e has read the old ones
        7'd33: shift_inputs = 1'b1;
        7'd34: begin
          write_request = 1'b1;
          word = 3'd4;
        end
        7'd35: begin
          write_request = 1'b1;
          word = 3'd5;
        end

        // k1, k2
        7'd42: issue = product(X_PI1_RE, Y_R, ADD, FIRST, A_NONE, T_K1_RE);
        7'd43: issue = product(X_PI1_IM, Y_R, ADD, FIRST, A_NONE, T_K1_IM);
        7'd44: issue = product(X_PI2_RE, Y_R, ADD, FIRST, A_NONE, T_K2_RE);
        7'd45: issue = product(X_PI2_IM, Y_R, ADD, FIRST, A_NONE, T_K2_IM);

        // w1, w2
        7'd48: issue = product(X_K1_RE, Y_E_RE, ADD, FIRST, A_W1_RE, T_NONE);
        7'd49: issue = product(X_K1_IM, Y_E_IM, ADD, NEXT, A_NONE, T_W1_RE);
        7'd50: issue = product(X_K1_IM, Y_E_RE, ADD, FIRST, A_W1_IM, T_NONE);
        7'd51: issue = product(X_K1_RE, Y_E_IM, SUB, NEXT, A_NONE, T_W1_IM);
        7'd52: issue = product(X_K2_RE, Y_E_RE, ADD, FIRST, A_W2_RE, T_NONE);
        7'd53: issue = product(X_K2_IM, Y_E_IM, ADD, NEXT, A_NONE, T_W2_RE);
        7'd54: issue = product(X_K2_IM, Y_E_RE, ADD, FIRST, A_W2_IM, T_NONE);
        7'd55: issue = product(X_K2_RE, Y_E_IM, SUB, NEXT, A_NONE, T_W2_IM);

        // T, kept in the P registers
        7'd56: issue = product(X_K1_RE, Y_PI1_RE, SUB, FIRST, A_P11, T_NONE);
        7'd57: issue = product(X_K1_IM, Y_PI1_IM, SUB, NEXT, A_NONE, T_P11);
        7'd58: begin
          issue = product(X_K2_RE, Y_PI2_RE, SUB, FIRST, A_P22, T_NONE);
          write_request = 1'b1;
          word = 3'd0;
        end
        7'd59: issue = product(X_K2_IM, Y_PI2_IM, SUB, NEXT, A_NONE, T_P22);
        7'd60: issue = product(X_K1_RE, Y_PI2_RE, SUB, FIRST, A_P12_RE, T_NONE);
        7'd61: issue = product(X_K1_IM, Y_PI2_IM, SUB, NEXT, A_NONE, T_P12_RE);
        7'd62: begin
          issue = product(X_K1_IM, Y_PI2_RE, SUB, FIRST, A_P12_IM, T_NONE);
          write_request = 1'b1;
          word = 3'd1;
        end
        7'd63: issue = product(X_K1_RE, Y_PI2_IM, ADD, NEXT, A_NONE, T_P12_IM);

        // prediction from the new w and u
        7'd64: issue = product(X_W1_RE, Y_U1_RE, ADD, FIRST, A_NONE, T_NONE);
        7'd65: issue = product(X_W1_IM, Y_U1_IM, ADD, NEXT, A_NONE, T_NONE);
        7'd66: issue = product(X_W2_RE, Y_U2_RE, ADD, NEXT, A_NONE, T_NONE);
        7'd67: issue = product(X_W2_IM, Y_U2_IM, ADD, NEXT, A_NONE, T_PRED_RE);
        7'd68: issue = product(X_W1_RE, Y_U1_IM, ADD, FIRST, A_NONE, T_NONE);
        7'd69: issue = product(X_W1_IM, Y_U1_RE, SUB, NEXT, A_NONE, T_NONE);
        7'd70: issue = product(X_W2_RE, Y_U2_IM, ADD, NEXT, A_NONE, T_NONE);
        7'd71: issue = product(X_W2_IM, Y_U2_RE, SUB, NEXT, A_NONE, T_PRED_IM);

        // P = T * g
        7'd72: issue = product(X_P11, Y_G, ADD, FIRST, A_NONE, T_P11);
        7'd73: issue = product(X_P22, Y_G, ADD, FIRST, A_NONE, T_P22);
        7'd74: issue = product(X_P12_RE, Y_G, ADD, FIRST, A_NONE, T_P12_RE);
        7'd75: issue = product(X_P12_IM, Y_G, ADD, FIRST, A_NONE, T_P12_IM);

        // load and the last writes
        7'd78: emit_load = 1'b1;
        7'd80: begin
          write_request = 1'b1;
          word = 3'd2;
        end
        7'd82: begin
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

  // Issue register
  // The decoded step is registered ahead of the operand select, which has
  // sixteen inputs and would not share a cycle with the step decode.
  logic [3:0] issue_x;
  logic [3:0] issue_y;
  logic       issue_negate;
  logic       issue_first;
  logic [3:0] issue_addend;

  always_ff @(posedge gated_clk) begin
    {issue_x, issue_y, issue_negate, issue_first, issue_addend} <= issue[ISSUE_BITS-1:5];
  end

  // Operand select
  logic signed [23:0] select_x;
  logic signed [23:0] select_y;

  always_comb begin
    case (issue_x)
      X_P11: select_x = p11;
      X_P22: select_x = p22;
      X_P12_RE: select_x = p12_re;
      X_P12_IM: select_x = p12_im;
      X_PI1_RE: select_x = pi1_re;
      X_PI1_IM: select_x = pi1_im;
      X_PI2_RE: select_x = pi2_re;
      X_PI2_IM: select_x = pi2_im;
      X_W1_RE: select_x = w1_re;
      X_W1_IM: select_x = w1_im;
      X_W2_RE: select_x = w2_re;
      X_W2_IM: select_x = w2_im;
      X_K1_RE: select_x = k1_re;
      X_K1_IM: select_x = k1_im;
      X_K2_RE: select_x = k2_re;
      default: select_x = k2_im;
    endcase

    case (issue_y)
      Y_U1_RE: select_y = u1_re;
      Y_U1_IM: select_y = u1_im;
      Y_U2_RE: select_y = u2_re;
      Y_U2_IM: select_y = u2_im;
      Y_R: select_y = r;
      Y_E_RE: select_y = e_re;
      Y_E_IM: select_y = e_im;
      Y_PI1_RE: select_y = pi1_re;
      Y_PI1_IM: select_y = pi1_im;
      Y_PI2_RE: select_y = pi2_re;
      Y_PI2_IM: select_y = pi2_im;
      Y_G: select_y = g;
      default: select_y = '0;
    endcase
  end

  // Control pipeline
  // The target travels with its product on the ungated clock under reset, so no
  // result register loads after a reset. The other fields follow on the gated
  // clock.
  logic [4:0] target_pipe [6];
  logic       negate_pipe [3];
  logic       first_pipe [3];
  logic [3:0] addend_pipe [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 6; stage++) begin
        target_pipe[stage] <= T_NONE;
      end
    end else begin
      target_pipe[0] <= issue[4:0];
      for (int stage = 1; stage < 6; stage++) begin
        target_pipe[stage] <= target_pipe[stage - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    negate_pipe[0] <= issue_negate;
    first_pipe[0] <= issue_first;
    addend_pipe[0] <= issue_addend;
    for (int stage = 1; stage < 3; stage++) begin
      negate_pipe[stage] <= negate_pipe[stage - 1];
      first_pipe[stage] <= first_pipe[stage - 1];
    end
    addend_pipe[1] <= addend_pipe[0];
  end

  // Operand registers
  logic signed [23:0] operand_x;
  logic signed [23:0] operand_y;

  always_ff @(posedge gated_clk) begin
    operand_x <= select_x;
    operand_y <= select_y;
  end

  // Partial products
  // A whole 24x24 product does not fit one cycle at the slow corner, so the
  // y operand is split at bit 12 and the two halves are added in the next stage.
  logic signed [35:0] partial_low;
  logic signed [35:0] partial_high;

  always_ff @(posedge gated_clk) begin
    partial_low <= operand_x * $signed({1'b0, operand_y[11:0]});
    partial_high <= operand_x * $signed(operand_y[23:12]);
  end

  // Combine halves, and the addend of the result that starts here
  // The addend is read three steps after its first product issues. Every
  // addend is an input or an old state value that no result of the same slot
  // has overwritten by then.
  logic signed [47:0] product_full;
  logic signed [23:0] addend;
  logic signed [23:0] select_addend;

  always_comb begin
    case (addend_pipe[1])
      A_LAMBDA: select_addend = lambda;
      A_D_RE: select_addend = d_re;
      A_D_IM: select_addend = d_im;
      A_W1_RE: select_addend = w1_re;
      A_W1_IM: select_addend = w1_im;
      A_W2_RE: select_addend = w2_re;
      A_W2_IM: select_addend = w2_im;
      A_P11: select_addend = p11;
      A_P22: select_addend = p22;
      A_P12_RE: select_addend = p12_re;
      A_P12_IM: select_addend = p12_im;
      default: select_addend = '0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    product_full <= (48'(partial_high) <<< 12) + 48'(partial_low);
    addend <= select_addend;
  end

  // Accumulate
  // The first product of a result starts from its addend at 2^19 and
  // 2^18 - 1, so the rounding stage needs no sign-dependent add. A subtracted
  // product enters as its complement with a carry in.
  logic signed [49:0] term;
  logic signed [49:0] base;
  logic signed [49:0] sum;

  assign term = negate_pipe[2] ? ~50'(product_full) : 50'(product_full);
  assign base = first_pipe[2] ? {{7{addend[23]}}, addend, 1'b0, ROUND_BIAS} : sum;

  always_ff @(posedge gated_clk) begin
    sum <= base + term + 50'(negate_pipe[2]);
  end

  // Round and saturate
  // Every result is registered once here, and the result registers load from
  // this one register.
  logic signed [23:0] result;

  always_ff @(posedge gated_clk) begin
    result <= round_q19(sum);
  end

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

  logic       capture;
  logic [4:0] target;

  assign capture = read_valid[3];
  assign target = target_pipe[5];

  always_ff @(posedge gated_clk) begin
    if (capture && read_word[3] == 3'd0) begin
      w1_re <= hist_dout[23:0];
      w1_im <= hist_dout[47:24];
    end else if (initialize) begin
      w1_re <= ONE;
      w1_im <= '0;
    end else begin
      if (target == T_W1_RE) w1_re <= result;
      if (target == T_W1_IM) w1_im <= result;
    end

    if (capture && read_word[3] == 3'd1) begin
      w2_re <= hist_dout[23:0];
      w2_im <= hist_dout[47:24];
    end else if (initialize) begin
      w2_re <= '0;
      w2_im <= '0;
    end else begin
      if (target == T_W2_RE) w2_re <= result;
      if (target == T_W2_IM) w2_im <= result;
    end

    // The T matrix is kept in the P registers until it is scaled by g.
    if (capture && read_word[3] == 3'd2) begin
      p11 <= hist_dout[23:0];
      p22 <= hist_dout[47:24];
    end else if (initialize) begin
      p11 <= ONE;
      p22 <= ONE;
    end else begin
      if (target == T_P11) p11 <= result;
      if (target == T_P22) p22 <= result;
    end

    if (capture && read_word[3] == 3'd3) begin
      p12_re <= hist_dout[23:0];
      p12_im <= hist_dout[47:24];
    end else if (initialize) begin
      p12_re <= '0;
      p12_im <= '0;
    end else begin
      if (target == T_P12_RE) p12_re <= result;
      if (target == T_P12_IM) p12_im <= result;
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

    case (target)
      T_PI1_RE: pi1_re <= result;
      T_PI1_IM: pi1_im <= result;
      T_PI2_RE: pi2_re <= result;
      T_PI2_IM: pi2_im <= result;
      T_ALPHA: alpha <= result;
      T_E_RE: e_re <= result;
      T_E_IM: e_im <= result;
      T_K1_RE: k1_re <= result;
      T_K1_IM: k1_im <= result;
      T_K2_RE: k2_re <= result;
      T_K2_IM: k2_im <= result;
      T_PRED_RE: pred_re <= result;
      T_PRED_IM: pred_im <= result;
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
