// Bench of rls_engine alone, driven from a stimulus file and checked by rls_bench.py
`timescale 1ns/1ps

module rls_bench_tb;

  import hamal_pkg::*;

  localparam realtime PERIOD = 8.33;
  localparam realtime HOLD = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 5000;
  localparam int RUN_LIMIT = 400000;

  // A write reaches the macro two edges after hist_wen, so dumps and preloads of
  // a slot wait this long after the engine goes idle.
  localparam int DRAIN_CYCLES = 4;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic [3:0]           cfg_m = 4'd1;
  logic                 slot_valid = 1'b0;
  logic [SLOT_BITS-1:0] slot_index;
  logic                 slot_new;
  logic [8:0]           slot_delay;
  logic [15:0]          slot_z_i;
  logic [15:0]          slot_z_q;
  logic [15:0]          slot_a_i;
  logic [15:0]          slot_a_q;
  logic                 slot_ready;
  logic                 rls_idle;
  logic                 hist_wen;
  logic                 hist_ren;
  logic [7:0]           hist_addr;
  logic [63:0]          hist_din;
  logic [63:0]          hist_dout;
  logic                 load_valid;
  logic [SLOT_BITS-1:0] load_index;
  logic [8:0]           load_delay;
  logic [15:0]          load_a_i;
  logic [15:0]          load_a_q;
  logic [15:0]          load_z_i;
  logic [15:0]          load_z_q;
  logic [15:0]          load_p_i;
  logic [15:0]          load_p_q;

  always #(PERIOD / 2) clk = ~clk;

  rls_engine u_rls (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .cfg_m      (cfg_m),
    .slot_valid (slot_valid),
    .slot_index (slot_index),
    .slot_new   (slot_new),
    .slot_delay (slot_delay),
    .slot_z_i   (slot_z_i),
    .slot_z_q   (slot_z_q),
    .slot_a_i   (slot_a_i),
    .slot_a_q   (slot_a_q),
    .slot_ready (slot_ready),
    .rls_idle   (rls_idle),
    .hist_wen   (hist_wen),
    .hist_ren   (hist_ren),
    .hist_addr  (hist_addr),
    .hist_din   (hist_din),
    .hist_dout  (hist_dout),
    .load_valid (load_valid),
    .load_index (load_index),
    .load_delay (load_delay),
    .load_a_i   (load_a_i),
    .load_a_q   (load_a_q),
    .load_z_i   (load_z_i),
    .load_z_q   (load_z_q),
    .load_p_i   (load_p_i),
    .load_p_q   (load_p_q)
  );

  // History memory as in hamal_cht
  // The project's wrapper around the kit's behavioural macro, connected as u_hist
  // is at the top, so the engine sees the read latency of the real path.
  sram_256x64 u_hist (
    .clk       (clk),
    .rst       (rst),
    .bist_en   (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (8'd0),
    .bist_din  (64'd0),
    .bist_bm   (64'd0),
    .wen       (hist_wen),
    .ren       (hist_ren),
    .addr      (hist_addr),
    .din       (hist_din),
    .bm        ({64{1'b1}}),
    .dout      (hist_dout)
  );

  `define HISTORY u_hist.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  // Monitor
  int log_file;
  int cycle = 0;
  logic idle_seen = 1'bx;

  always @(posedge clk) begin
    if (!rst) begin
      // Icarus gives $isunknown of a concatenation as 1, so the reduction stands in.
      if ((^{slot_ready, rls_idle, hist_wen, hist_ren, load_valid}) === 1'bx) begin
        $fdisplay(log_file, "unknown %0d %b %b %b %b %b", cycle, slot_ready, rls_idle, hist_wen, hist_ren, load_valid);
      end
      if (slot_valid && slot_ready) begin
        $fdisplay(log_file, "accept %0d %0d %0d", cycle, slot_index, slot_new);
      end
      if (hist_ren) begin
        $fdisplay(log_file, "read %0d %h", cycle, hist_addr);
      end
      if (hist_wen) begin
        $fdisplay(log_file, "write %0d %h %h", cycle, hist_addr, hist_din);
      end
      if (load_valid) begin
        $fdisplay(log_file, "load %0d %h %h %h %h %h %h %h %h", cycle, load_index, load_delay,
                  load_a_i, load_a_q, load_z_i, load_z_q, load_p_i, load_p_q);
      end
      if (rls_idle !== idle_seen) begin
        $fdisplay(log_file, "idle %0d %b", cycle, rls_idle);
        idle_seen = rls_idle;
      end
    end
    cycle = cycle + 1;
  end

  initial begin
    #(PERIOD * RUN_LIMIT);
    $fdisplay(log_file, "timeout %0d run limit", cycle);
    $fclose(log_file);
    $finish;
  end

  // Driver
  task automatic stop(input string reason);
    $fdisplay(log_file, "timeout %0d %s", cycle, reason);
    $fclose(log_file);
    $finish;
  endtask

  task automatic next_edge();
    @(posedge clk);
    #HOLD;
  endtask

  // Fields are random whenever no slot is offered, so a late capture shows.
  task automatic scramble();
    slot_index = $urandom;
    slot_new = $urandom;
    slot_delay = $urandom;
    slot_z_i = $urandom;
    slot_z_q = $urandom;
    slot_a_i = $urandom;
    slot_a_q = $urandom;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    @(posedge clk);
    while (rls_idle !== 1'b1) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        stop("waiting for rls_idle");
      end
      @(posedge clk);
    end
    #HOLD;
    repeat (DRAIN_CYCLES) begin
      next_edge();
    end
  endtask

  task automatic offer(input int gap, input logic [SLOT_BITS-1:0] index, input logic new_slot,
                       input logic [8:0] delay, input logic [15:0] z_i, input logic [15:0] z_q,
                       input logic [15:0] a_i, input logic [15:0] a_q);
    int waited;
    repeat (gap) begin
      next_edge();
    end
    slot_valid = 1'b1;
    slot_index = index;
    slot_new = new_slot;
    slot_delay = delay;
    slot_z_i = z_i;
    slot_z_q = z_q;
    slot_a_i = a_i;
    slot_a_q = a_q;
    $fdisplay(log_file, "offer %0d", cycle);
    waited = 0;
    @(posedge clk);
    while (slot_ready !== 1'b1) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        stop("waiting for slot_ready");
      end
      @(posedge clk);
    end
    #HOLD;
    slot_valid = 1'b0;
    scramble();
  endtask

  // Stimulus
  string stimulus_path;
  string log_path;
  int stimulus;
  int count;
  logic [63:0] command;
  logic [7:0] address;
  logic [63:0] data;
  int m;
  int gap;
  int index;
  int new_slot;
  logic [8:0] delay;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic [15:0] a_i;
  logic [15:0] a_q;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
      $display("rls_bench_tb: +stimulus= and +log= are required");
      $finish;
    end
    log_file = $fopen(log_path, "w");
    stimulus = $fopen(stimulus_path, "r");
    if (log_file == 0 || stimulus == 0) begin
      $display("rls_bench_tb: cannot open %s or %s", stimulus_path, log_path);
      $finish;
    end
    scramble();

    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #HOLD;
    rst = 1'b0;
    $fdisplay(log_file, "reset %0d", cycle);

    forever begin
      count = $fscanf(stimulus, "%s", command);
      if (count != 1) begin
        stop("stimulus ended without end");
      end

      if (command == "memory") begin
        count = $fscanf(stimulus, "%h %h", address, data);
        `HISTORY[address] = data;
        $fdisplay(log_file, "memory %0d %h %h", cycle, address, data);
      end else if (command == "batch") begin
        count = $fscanf(stimulus, "%d", m);
        wait_idle();
        cfg_m = m;
        $fdisplay(log_file, "batch %0d %0d", cycle, m);
      end else if (command == "slot") begin
        count = $fscanf(stimulus, "%d %d %d %h %h %h %h %h", gap, index, new_slot, delay, z_i, z_q, a_i, a_q);
        if (count != 8) begin
          stop("slot line unreadable");
        end
        offer(gap, index, new_slot, delay, z_i, z_q, a_i, a_q);
      end else if (command == "idle") begin
        wait_idle();
      end else if (command == "dump") begin
        wait_idle();
        for (int word = 0; word < 256; word++) begin
          $fdisplay(log_file, "dump %h %h", 8'(word), `HISTORY[word]);
        end
      end else if (command == "end") begin
        wait_idle();
        $fdisplay(log_file, "end %0d", cycle);
        $fclose(log_file);
        $finish;
      end else begin
        stop("unknown stimulus command");
      end
    end
  end

endmodule
