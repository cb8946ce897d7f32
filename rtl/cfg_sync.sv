// Configuration and status crossing between pclk and clk
//
// The whole configuration (hold, threshold, m) crosses by a four-phase
// handshake from a holding register that is never reset, so the clk side
// always captures stable bits into its shadow, which loads the active
// registers at every frame start. Status crosses back by the same kind of
// handshake, restarted by the clk side as soon as the previous one completes.
// Either reset clears both halves of both handshakes, and a full copy goes
// out when either side leaves reset.

module cfg_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk,
  input  logic        preset,
  input  logic        mode_hold,
  input  logic [31:0] thresh,
  input  logic [3:0]  forget_m,
  input  logic        copy_request,
  output logic        copy_busy,
  output logic [31:0] status,
  input  logic        frame_load,
  input  logic [7:0]  frame_count,
  input  logic [7:0]  overrun_count,
  input  logic [7:0]  sync_error_count,
  input  logic [4:0]  status_taps,
  output logic        cfg_ready,
  output logic        cfg_hold,
  output logic [31:0] cfg_thresh,
  output logic [3:0]  cfg_m
);

  localparam logic [31:0] THRESH_RESET = 32'h0040_0000;
  localparam logic [3:0] FORGET_RESET = 4'd4;
  localparam logic [31:0] STATUS_RESET = 32'h8000_0000;

  // APB side
  logic        tracker_reset_seen;
  logic        apb_clear;
  logic        copy_pending;
  logic        copy_start;
  logic        cfg_req;
  logic        cfg_ack_seen;
  logic        status_ack;
  logic        status_req_seen;
  logic [36:0] cfg_hold_reg;

  // clk side
  logic [2:0]  reset_stretch;
  logic        reset_state;
  logic        apb_reset_seen;
  logic        tracker_clear;
  logic        cfg_req_seen;
  logic        cfg_ack;
  logic        capture;
  logic        shadow_hold;
  logic [31:0] shadow_thresh;
  logic [3:0]  shadow_m;
  logic        status_req;
  logic        status_ack_seen;
  logic        status_start;
  logic [31:0] status_hold_reg;

  // synchronizers into pclk
  sync_2ff u_sync_tracker_reset (
    .clk (pclk),
    .d   (reset_state),
    .q   (tracker_reset_seen)
  );

  sync_2ff u_sync_cfg_ack (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  sync_2ff u_sync_status_req (
    .clk (pclk),
    .d   (status_req),
    .q   (status_req_seen)
  );

  // synchronizers into clk
  sync_2ff u_sync_apb_reset (
    .clk (clk),
    .d   (preset),
    .q   (apb_reset_seen)
  );

  sync_2ff u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_seen)
  );

  sync_2ff u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  // APB side, configuration request
  assign apb_clear = preset | tracker_reset_seen;
  assign copy_start = !apb_clear & copy_pending & !cfg_req & !cfg_ack_seen;
  assign copy_busy = apb_clear | copy_pending | cfg_req | cfg_ack_seen;

  // Keep a copy pending through either reset, so one goes out as soon as both sides are up.
  always_ff @(posedge pclk) begin
    if (apb_clear) begin
      copy_pending <= 1'b1;
    end else if (copy_request) begin
      copy_pending <= 1'b1;
    end else if (copy_start) begin
      copy_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_clear) begin
      cfg_req <= 1'b0;
    end else if (copy_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_seen) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (copy_start) begin
      cfg_hold_reg <= {mode_hold, thresh, forget_m};
    end
  end

  // APB side, status capture
  always_ff @(posedge pclk) begin
    if (apb_clear) begin
      status_ack <= 1'b0;
      status <= STATUS_RESET;
    end else begin
      status_ack <= status_req_seen;
      if (status_req_seen & !status_ack) begin
        status <= status_hold_reg;
      end
    end
  end

  // clk side, reset state for the APB side
  // A memory test can hold the tracker in reset for a single cycle, which
  // pclk may never sample. Stretch the reported state to eight clk cycles
  // (three pclk periods) and keep the clk half cleared for as long.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_stretch <= 3'd7;
    end else if (reset_stretch != 3'd0) begin
      reset_stretch <= reset_stretch - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    reset_state <= rst | (reset_stretch != 3'd0);
  end

  // clk side, configuration capture
  assign tracker_clear = rst | reset_state | apb_reset_seen;
  assign capture = !tracker_clear & cfg_req_seen & !cfg_ack;

  always_ff @(posedge clk) begin
    if (tracker_clear) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_hold <= 1'b0;
      shadow_thresh <= THRESH_RESET;
      shadow_m <= FORGET_RESET;
      cfg_ready <= 1'b0;
    end else if (capture) begin
      {shadow_hold, shadow_thresh, shadow_m} <= cfg_hold_reg;
      cfg_ready <= 1'b1;
    end
  end

  // active configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_hold <= 1'b0;
      cfg_thresh <= THRESH_RESET;
      cfg_m <= FORGET_RESET;
    end else if (frame_load) begin
      cfg_hold <= shadow_hold;
      cfg_thresh <= shadow_thresh;
      cfg_m <= shadow_m;
    end
  end

  // clk side, status request
  assign status_start = !tracker_clear & !status_req & !status_ack_seen;

  always_ff @(posedge clk) begin
    if (tracker_clear) begin
      status_req <= 1'b0;
    end else if (status_start) begin
      status_req <= 1'b1;
    end else if (status_req & status_ack_seen) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold_reg <= {!cfg_ready, cfg_req_seen | cfg_ack, 1'b0, status_taps, sync_error_count, overrun_count, frame_count};
    end
  end

endmodule
