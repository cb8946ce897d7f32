// Ring controller for the four ring banks.
// Every cycle the ingress write takes its bank first, then the correlator and
// egress streams read from the other banks, the correlator first, each into
// its own small prefetch queue. An ingress write onto the next unread word of
// the active or the waiting body is reported as an overrun.
module ring_ctrl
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
  output logic                      corr_word_valid,
  output logic [59:0]               corr_word_data,
  input  logic                      corr_word_take,

  input  logic                      egress_start,
  input  logic [RING_ADDR_BITS-1:0] egress_start_word,
  input  logic                      egress_stop,
  output logic                      egress_word_valid,
  output logic [59:0]               egress_word_data,
  input  logic                      egress_word_take,

  input  logic                      wait_valid,
  input  logic [RING_ADDR_BITS-1:0] wait_word,
  output logic                      overrun_active,
  output logic                      overrun_waiting,

  output logic [3:0]                ring_wen,
  output logic [3:0]                ring_ren,
  output logic [8:0]                ring_addr0,
  output logic [8:0]                ring_addr1,
  output logic [8:0]                ring_addr2,
  output logic [8:0]                ring_addr3,
  output logic [63:0]               ring_din,
  input  logic [63:0]               ring_dout0,
  input  logic [63:0]               ring_dout1,
  input  logic [63:0]               ring_dout2,
  input  logic [63:0]               ring_dout3
);

  localparam int CORR_DEPTH = 4;
  localparam int EGRESS_DEPTH = 2;
  localparam int BODY_WORDS = BODY_LEN / 3;
  localparam int READ_LATENCY = 3;

  // Stream pointers and reservations
  logic [RING_ADDR_BITS-1:0] corr_pointer;
  logic [7:0]                corr_left;
  logic [2:0]                corr_reserved;
  logic [RING_ADDR_BITS-1:0] egress_pointer;
  logic [10:0]               egress_left;
  logic [1:0]                egress_reserved;

  // Bank arbitration
  logic [1:0] write_bank;
  logic [1:0] corr_bank;
  logic [1:0] egress_bank;
  logic       corr_request;
  logic       corr_grant;
  logic       egress_request;
  logic       egress_grant;

  assign write_bank = write_word[1:0];
  assign corr_bank = corr_pointer[1:0];
  assign egress_bank = egress_pointer[1:0];

  assign corr_request = (corr_left != 8'd0) & (corr_reserved != 3'(CORR_DEPTH));
  assign corr_grant = corr_request & ~(write_valid & (write_bank == corr_bank));
  assign egress_request = (egress_left != 11'd0) & (egress_reserved != 2'(EGRESS_DEPTH));
  assign egress_grant = egress_request & ~(write_valid & (write_bank == egress_bank)) & ~(corr_grant & (corr_bank == egress_bank)) & ~egress_start & ~egress_stop;

  logic [8:0] bank_addr [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ring_wen[bank] = write_valid & (write_bank == 2'(bank));
      ring_ren[bank] = (corr_grant & (corr_bank == 2'(bank))) | (egress_grant & (egress_bank == 2'(bank)));
      if (ring_wen[bank]) begin
        bank_addr[bank] = write_word[RING_ADDR_BITS-1:2];
      end else if (corr_grant && corr_bank == 2'(bank)) begin
        bank_addr[bank] = corr_pointer[RING_ADDR_BITS-1:2];
      end else begin
        bank_addr[bank] = egress_pointer[RING_ADDR_BITS-1:2];
      end
    end
  end

  assign ring_addr0 = bank_addr[0];
  assign ring_addr1 = bank_addr[1];
  assign ring_addr2 = bank_addr[2];
  assign ring_addr3 = bank_addr[3];
  assign ring_din = write_data;

  // Overrun watch
  logic hit_active;
  logic hit_waiting;

  assign hit_active = write_valid & (egress_left != 11'd0) & (write_word == egress_pointer) & ~egress_start & ~egress_stop;
  assign hit_waiting = write_valid & wait_valid & (write_word == wait_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_active <= 1'b0;
      overrun_waiting <= 1'b0;
    end else begin
      overrun_active <= hit_active | (hit_waiting & egress_start);
      overrun_waiting <= hit_waiting & ~egress_start;
    end
  end

  // Correlator stream
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_pointer <= '0;
      corr_left <= '0;
      corr_reserved <= '0;
    end else if (corr_start) begin
      corr_pointer <= corr_start_word;
      corr_left <= corr_word_count;
      corr_reserved <= '0;
    end else begin
      if (corr_grant) begin
        corr_pointer <= corr_pointer + RING_ADDR_BITS'(1);
        corr_left <= corr_left - 8'd1;
      end
      corr_reserved <= corr_reserved + 3'(corr_grant) - 3'(corr_word_take);
    end
  end

  // Egress stream
  // A write onto the first word of a body that starts in the same cycle
  // counts as an overrun of the new body, so it starts with nothing to read.
  always_ff @(posedge clk) begin
    if (rst) begin
      egress_pointer <= '0;
      egress_left <= '0;
      egress_reserved <= '0;
    end else if (egress_stop) begin
      egress_left <= '0;
      egress_reserved <= '0;
    end else if (egress_start) begin
      egress_pointer <= egress_start_word;
      egress_left <= hit_waiting ? 11'd0 : 11'(BODY_WORDS);
      egress_reserved <= '0;
    end else begin
      if (hit_active) begin
        egress_left <= '0;
      end else if (egress_grant) begin
        egress_left <= egress_left - 11'd1;
      end
      if (egress_grant) begin
        egress_pointer <= egress_pointer + RING_ADDR_BITS'(1);
      end
      egress_reserved <= egress_reserved + 2'(egress_grant) - 2'(egress_word_take);
    end
  end

  // Read return tags
  logic [READ_LATENCY-1:0] corr_tag_valid;
  logic [1:0]              corr_tag_bank [READ_LATENCY];
  logic [READ_LATENCY-1:0] egress_tag_valid;
  logic [1:0]              egress_tag_bank [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_tag_valid <= '0;
      egress_tag_valid <= '0;
    end else begin
      if (corr_start) begin
        corr_tag_valid <= '0;
      end else begin
        corr_tag_valid <= {corr_tag_valid[READ_LATENCY-2:0], corr_grant};
      end
      if (egress_stop || egress_start) begin
        egress_tag_valid <= '0;
      end else begin
        egress_tag_valid <= {egress_tag_valid[READ_LATENCY-2:0], egress_grant};
      end
    end
  end

  always_ff @(posedge clk) begin
    corr_tag_bank[0] <= corr_bank;
    egress_tag_bank[0] <= egress_bank;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      corr_tag_bank[stage] <= corr_tag_bank[stage-1];
      egress_tag_bank[stage] <= egress_tag_bank[stage-1];
    end
  end

  logic [63:0] bank_dout [4];
  logic [59:0] corr_return;
  logic [59:0] egress_return;
  logic        corr_return_valid;
  logic        egress_return_valid;

  assign bank_dout[0] = ring_dout0;
  assign bank_dout[1] = ring_dout1;
  assign bank_dout[2] = ring_dout2;
  assign bank_dout[3] = ring_dout3;
  assign corr_return = bank_dout[corr_tag_bank[READ_LATENCY-1]][59:0];
  assign egress_return = bank_dout[egress_tag_bank[READ_LATENCY-1]][59:0];
  assign corr_return_valid = corr_tag_valid[READ_LATENCY-1] & ~corr_start;
  assign egress_return_valid = egress_tag_valid[READ_LATENCY-1] & ~egress_stop & ~egress_start;

  // Correlator queue
  logic [59:0] corr_queue [CORR_DEPTH];
  logic [1:0]  corr_head;
  logic [1:0]  corr_tail;
  logic [2:0]  corr_fill;

  always_ff @(posedge clk) begin
    if (rst || corr_start) begin
      corr_head <= '0;
      corr_tail <= '0;
      corr_fill <= '0;
    end else begin
      if (corr_return_valid) begin
        corr_tail <= corr_tail + 2'd1;
      end
      if (corr_word_take) begin
        corr_head <= corr_head + 2'd1;
      end
      corr_fill <= corr_fill + 3'(corr_return_valid) - 3'(corr_word_take);
    end
  end

  always_ff @(posedge clk) begin
    if (corr_return_valid) begin
      corr_queue[corr_tail] <= corr_return;
    end
  end

  assign corr_word_valid = corr_fill != 3'd0;
  assign corr_word_data = corr_queue[corr_head];

  // Egress queue
  logic [59:0] egress_queue [EGRESS_DEPTH];
  logic        egress_head;
  logic        egress_tail;
  logic [1:0]  egress_fill;

  always_ff @(posedge clk) begin
    if (rst || egress_stop || egress_start) begin
      egress_head <= 1'b0;
      egress_tail <= 1'b0;
      egress_fill <= '0;
    end else begin
      if (egress_return_valid) begin
        egress_tail <= ~egress_tail;
      end
      if (egress_word_take) begin
        egress_head <= ~egress_head;
      end
      egress_fill <= egress_fill + 2'(egress_return_valid) - 2'(egress_word_take);
    end
  end

  always_ff @(posedge clk) begin
    if (egress_return_valid) begin
      egress_queue[egress_tail] <= egress_return;
    end
  end

  assign egress_word_valid = egress_fill != 2'd0;
  assign egress_word_data = egress_queue[egress_head];

endmodule
