// Body read-back and tap set output.
// A body that is complete in the ring waits until the back end has loaded its
// trajectories and pulses body_go. The egress then sends one set per body
// symbol: the symbol beat from the ring, followed by one beat per tap pair.
// When the ring reports an overrun the egress finishes the set in progress
// and ends the body early.
module axis_egress
  import hamal_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      body_wait,
  input  logic [RING_ADDR_BITS-1:0] body_word,
  input  logic [3:0]                body_frame,
  input  logic                      track_clear,

  input  logic                      body_go,
  input  logic [4:0]                tap_count,
  input  logic [63:0]               pair_data,
  output logic                      pair_take,
  output logic                      egress_idle,

  output logic                      egress_start,
  output logic [RING_ADDR_BITS-1:0] egress_start_word,
  output logic                      egress_stop,
  input  logic                      egress_word_valid,
  input  logic [59:0]               egress_word_data,
  output logic                      egress_word_take,

  output logic                      wait_valid,
  output logic [RING_ADDR_BITS-1:0] wait_word,
  input  logic                      overrun_active,
  input  logic                      overrun_waiting,
  output logic [7:0]                overrun_count,

  output logic [63:0]               m_axis_tdata,
  output logic                      m_axis_tlast,
  output logic                      m_axis_tvalid,
  input  logic                      m_axis_tready
);

  localparam int BEAT_BITS = $clog2(PAIRS + 1);

  // Waiting body
  logic [3:0] wait_frame;
  logic       launch;
  logic       active;

  assign launch = body_go & wait_valid & ~overrun_waiting & ~active;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      wait_word <= '0;
      wait_frame <= '0;
    end else if (body_wait) begin
      wait_valid <= 1'b1;
      wait_word <= body_word;
      wait_frame <= body_frame;
    end else if (launch || overrun_waiting || track_clear) begin
      wait_valid <= 1'b0;
    end
  end

  // Body state
  logic        ending;
  logic [3:0]  active_frame;
  logic [11:0] position;
  logic [BEAT_BITS-1:0] beat;
  logic [59:0] current_word;
  logic        current_valid;
  logic [1:0]  current_phase;
  logic        skid_valid;
  logic        issue;
  logic        issue_symbol;
  logic        issue_last;
  logic        need_word;
  logic        body_end;
  logic [19:0] symbol;

  assign issue_symbol = active & ~skid_valid & (beat == '0) & current_valid & ~ending & ~overrun_active;
  assign issue = issue_symbol | (active & ~skid_valid & (beat != '0));
  assign issue_last = issue & (beat == BEAT_BITS'(PAIRS));
  assign pair_take = issue & (beat != '0);
  assign body_end = (issue_last & (ending | overrun_active | (position == 12'(BODY_LEN - 1)))) | (active & (beat == '0) & (ending | overrun_active));
  assign need_word = ~current_valid | (issue_symbol & (current_phase == 2'd2));
  assign egress_word_take = active & need_word & egress_word_valid;

  // Start and stop reach the ring in the same cycle, so its overrun watch
  // passes from the waiting body to the active one without a gap.
  assign egress_start = launch;
  assign egress_start_word = wait_word;
  assign egress_stop = body_end;

  always_comb begin
    case (current_phase)
      2'd0:    symbol = current_word[19:0];
      2'd1:    symbol = current_word[39:20];
      default: symbol = current_word[59:40];
    endcase
  end

  always_ff @(posedge clk) begin
    if (egress_word_take) begin
      current_word <= egress_word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      ending <= 1'b0;
      active_frame <= '0;
      position <= '0;
      beat <= '0;
      current_valid <= 1'b0;
      current_phase <= '0;
      overrun_count <= '0;
    end else begin
      if (launch) begin
        active <= 1'b1;
        ending <= 1'b0;
        active_frame <= wait_frame;
        position <= '0;
        beat <= '0;
        current_valid <= 1'b0;
      end else begin
        if (body_end) begin
          active <= 1'b0;
        end else if (overrun_active && active) begin
          ending <= 1'b1;
        end
        if (issue_last) begin
          beat <= '0;
          position <= position + 12'd1;
        end else if (issue) begin
          beat <= beat + BEAT_BITS'(1);
        end
        if (egress_word_take) begin
          current_valid <= 1'b1;
          current_phase <= '0;
        end else if (issue_symbol) begin
          current_valid <= current_phase != 2'd2;
          current_phase <= current_phase + 2'd1;
        end
      end
      if ((overrun_active && active) || overrun_waiting) begin
        if (overrun_count != 8'hff) begin
          overrun_count <= overrun_count + 8'd1;
        end
      end
    end
  end

  // Beat assembly
  logic [63:0] beat_data;

  assign beat_data = (beat == '0) ? {11'd0, tap_count, active_frame, position, {6{symbol[19]}}, symbol[19:10], {6{symbol[9]}}, symbol[9:0]} : pair_data;

  // Output register with skid slot
  // The skid slot takes a beat issued while the output is stalled, so the
  // issue logic and pair_take never wait on m_axis_tready.
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_free;

  assign output_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= skid_valid | issue;
      m_axis_tlast <= skid_valid ? skid_last : issue_last;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
      skid_last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if (output_free && issue) begin
      m_axis_tdata <= beat_data;
    end
    if (!output_free && issue) begin
      skid_data <= beat_data;
    end
  end

  assign egress_idle = ~active & ~m_axis_tvalid & ~skid_valid;

endmodule
