// Symbol input, frame lock and ring word packing.
// After reset the ingress hunts for a frame start flag, then counts the header
// and body of each frame and expects the next frame start right after the body.
// Accepted frame samples are packed three to a ring word and written in order.
// A missing frame start counts a sync error, clears the tracked state and
// returns to the hunt.
module axis_ingress
  import hamal_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      cfg_ready,

  input  logic [31:0]               s_axis_tdata,
  input  logic [1:0]                s_axis_tuser,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,

  output logic                      write_valid,
  output logic [RING_ADDR_BITS-1:0] write_word,
  output logic [63:0]               write_data,

  output logic                      frame_load,
  output logic [7:0]                frame_count,
  output logic [7:0]                sync_error_count,
  output logic                      track_clear,

  output logic [RING_ADDR_BITS-1:0] frame_word,
  output logic                      frame_pn945,
  output logic                      frame_half,
  output logic                      frame_has_body,
  output logic [RING_ADDR_BITS-1:0] frame_words_written,

  output logic                      body_wait,
  output logic [RING_ADDR_BITS-1:0] body_word,
  output logic [3:0]                body_frame
);

  localparam int FRAME420_LEN = HDR420_LEN + BODY_LEN;
  localparam int FRAME945_LEN = HDR945_LEN + BODY_LEN;
  localparam int HDR420_WORDS = HDR420_LEN / 3;
  localparam int HDR945_WORDS = HDR945_LEN / 3;

  // Input handshake
  // Both terms are flops, so tready drops in the first cycle of a reset.
  assign s_axis_tready = cfg_ready & ~rst;

  logic        in_valid;
  logic [19:0] in_sample;
  logic        in_start;
  logic        in_pn945;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_pn945 <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & s_axis_tready;
      in_start <= s_axis_tuser[0];
      in_pn945 <= s_axis_tuser[1];
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      in_sample <= {s_axis_tdata[25:16], s_axis_tdata[9:0]};
    end
  end

  // Frame lock
  logic        locked;
  logic [12:0] position;
  logic [3:0]  frame_number;
  logic        expect_start;
  logic        begin_frame;
  logic        lose_lock;
  logic        keep_sample;
  logic        store_sample;
  logic [RING_ADDR_BITS-1:0] write_pointer;
  logic [RING_ADDR_BITS-1:0] header_words;

  assign expect_start = locked & (frame_pn945 ? (position == 13'(FRAME945_LEN)) : (position == 13'(FRAME420_LEN)));
  assign begin_frame = in_valid & in_start & (~locked | expect_start);
  assign lose_lock = in_valid & expect_start & ~in_start;
  assign keep_sample = in_valid & locked & ~expect_start;
  assign store_sample = begin_frame | keep_sample;
  assign header_words = frame_pn945 ? RING_ADDR_BITS'(HDR945_WORDS) : RING_ADDR_BITS'(HDR420_WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      position <= '0;
      frame_pn945 <= 1'b0;
      frame_word <= '0;
      frame_number <= '0;
      frame_count <= '0;
      frame_half <= 1'b0;
      frame_has_body <= 1'b0;
    end else if (begin_frame) begin
      locked <= 1'b1;
      position <= 13'd1;
      frame_pn945 <= in_pn945;
      frame_word <= write_pointer;
      frame_number <= frame_count[3:0];
      frame_count <= frame_count + 8'd1;
      frame_half <= frame_count[0];
      frame_has_body <= expect_start;
    end else if (lose_lock) begin
      locked <= 1'b0;
      frame_has_body <= 1'b0;
    end else if (keep_sample) begin
      position <= position + 13'd1;
    end
  end

  // Frame events
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_load <= 1'b0;
      track_clear <= 1'b0;
      body_wait <= 1'b0;
      body_word <= '0;
      body_frame <= '0;
      sync_error_count <= '0;
    end else begin
      frame_load <= begin_frame;
      track_clear <= lose_lock;
      body_wait <= begin_frame & expect_start;
      if (begin_frame) begin
        body_word <= frame_word + header_words;
        body_frame <= frame_number;
      end
      if (lose_lock && sync_error_count != 8'hff) begin
        sync_error_count <= sync_error_count + 8'd1;
      end
    end
  end

  // Sample packing
  // Frame lengths are multiples of three, so a frame start always finds the
  // packer empty and the frame begins on a fresh word.
  logic [1:0]  pack_count;
  logic [19:0] pack_sample0;
  logic [19:0] pack_sample1;
  logic        pack_first;
  logic        pack_pn945;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= '0;
      pack_first <= 1'b0;
      pack_pn945 <= 1'b0;
      write_valid <= 1'b0;
      write_word <= '0;
      write_pointer <= '0;
    end else begin
      write_valid <= 1'b0;
      if (begin_frame) begin
        pack_count <= 2'd1;
        pack_first <= 1'b1;
        pack_pn945 <= in_pn945;
      end else if (keep_sample && pack_count == 2'd2) begin
        pack_count <= 2'd0;
        pack_first <= 1'b0;
        write_valid <= 1'b1;
        write_word <= write_pointer;
        write_pointer <= write_pointer + RING_ADDR_BITS'(1);
      end else if (keep_sample) begin
        pack_count <= pack_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_sample && (begin_frame || pack_count == 2'd0)) begin
      pack_sample0 <= in_sample;
    end
    if (keep_sample && pack_count == 2'd1) begin
      pack_sample1 <= in_sample;
    end
    if (keep_sample && pack_count == 2'd2) begin
      write_data <= {2'b00, pack_pn945, pack_first, in_sample, pack_sample1, pack_sample0};
    end
  end

  // Words of the current frame in the ring
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_words_written <= '0;
    end else if (begin_frame) begin
      frame_words_written <= '0;
    end else if (write_valid) begin
      frame_words_written <= frame_words_written + RING_ADDR_BITS'(1);
    end
  end

endmodule
