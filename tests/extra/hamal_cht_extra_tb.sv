// Extra testbench of hamal_cht: a ranked list that overflows, and the age of STATUS
`timescale 1ns/1ps

module hamal_cht_extra_tb;

  import hamal_pkg::*;

  localparam int SET_BEATS = PAIRS + 1;
  localparam int CLK_RESET_MIN = 8;
  localparam int APB_RESET_MIN = 4;
  localparam int SYMBOL_STEP = 63;
  localparam int SYMBOL_PERIOD = 1000;
  localparam realtime HOLD = 0.1;
  localparam realtime PCLK_PERIOD = 20.0;

  localparam int INPUT_WAIT_LIMIT = 20000;
  localparam int DRAIN_LIMIT = 150000;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam int RESET_ROUNDS = 300;
  localparam int READY_READS = 4;
  localparam int FRAME_READS = 12;

  // A status copy is taken on a clk edge after the change it shows, crosses through a
  // two-flop synchronizer and loads on the pclk edge after it, and a read takes STATUS at
  // the end of its setup phase. A change shows in no read whose setup ends within one clk
  // and three pclk periods of the edge that made it.
  localparam realtime STATUS_CROSSING = 3 * PCLK_PERIOD;

  localparam logic [7:0] ADDR_STATUS = 8'h10;

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic [31:0] s_axis_tdata;
  logic [1:0] s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic pclk = 1'b0;
  logic preset_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic bist_en;
  logic [2:0] bist_sel;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_dout;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hamal_cht dut (.*);

  // Run settings
  string test_name;
  string case_dir;
  real period_ns;
  int seed;

  // Vectors
  typedef struct {
    int frame;
    int taps;
    int first;
  } body_t;

  typedef struct {
    bit valid;
    int delay;
    longint y_i;
    longint y_q;
    longint d1_i;
    longint d1_q;
    longint d2_i;
    longint d2_q;
  } trajectory_t;

  logic [9:0] symbol_i[$];
  logic [9:0] symbol_q[$];
  logic [1:0] symbol_user[$];
  body_t bodies[$];
  trajectory_t trajectories[$];
  int final_frames = -1;
  int final_sync_errors = -1;

  // Bench state
  int error_count = 0;
  bit output_check = 1'b0;
  int body_index = 0;
  int position = 0;
  int beat = 0;
  trajectory_t slots[TAPS];
  bit ready_seen = 1'b0;
  realtime ready_since;
  bit status_judged = 1'b0;
  bit frame_taken = 1'b0;
  realtime frame_taken_at;
  int status_reads = 0;
  realtime youngest_frame = 1.0e9;

  // Reporting
  function automatic void error(string message);
    error_count++;
    $display("ERROR at %0.2f ns: %s", $realtime, message);
    if (error_count >= 5) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("ERROR at %0.2f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Narrowing
  function automatic longint round_shift(longint value, int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic longint saturate(longint value, int width);
    longint limit;
    limit = (longint'(1) <<< (width - 1)) - 1;
    if (value > limit)
      return limit;
    if (value < -limit - 1)
      return -limit - 1;
    return value;
  endfunction

  // Vector files
  task automatic load_stimulus(string path);
    int fd;
    string line;
    int sample_i;
    int sample_q;
    int start;
    int pn945;

    fd = $fopen(path, "r");
    if (fd == 0)
      fatal({"cannot open ", path});
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if (line[0] == "E")
        break;
      if ($sscanf(line, "S %d %d %d %d", sample_i, sample_q, start, pn945) != 4)
        fatal({"bad record: ", line});
      symbol_i.push_back(10'(sample_i));
      symbol_q.push_back(10'(sample_q));
      symbol_user.push_back({1'(pn945), 1'(start)});
    end
    $fclose(fd);
  endtask

  task automatic load_expected(string path);
    int fd;
    string line;
    body_t body;
    trajectory_t slot;
    int valid;
    int may_cut;

    fd = $fopen(path, "r");
    if (fd == 0)
      fatal({"cannot open ", path});
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      case (line[0])
        "B": begin
          if ($sscanf(line, "B %d %d %d %d", body.frame, body.taps, may_cut, body.first) != 4)
            fatal({"bad record: ", line});
          bodies.push_back(body);
        end
        "T": begin
          if ($sscanf(line, "T %d %d %d %d %d %d %d %d", valid, slot.delay, slot.y_i, slot.y_q,
                      slot.d1_i, slot.d1_q, slot.d2_i, slot.d2_q) != 8)
            fatal({"bad record: ", line});
          slot.valid = valid != 0;
          trajectories.push_back(slot);
        end
        "F": begin
          if ($sscanf(line, "F %d %d", final_frames, final_sync_errors) != 2)
            fatal({"bad record: ", line});
        end
        default: fatal({"unknown record: ", line});
      endcase
    end
    $fclose(fd);
    if (bodies.size() == 0 || trajectories.size() != bodies.size() * TAPS || final_frames < 0)
      fatal({path, " is incomplete"});
  endtask

  // Expected beats
  function automatic logic [63:0] symbol_beat(int body, int at);
    int index;
    index = bodies[body].first + at;
    return {11'd0, 5'(bodies[body].taps), 4'(bodies[body].frame), 12'(at),
            {{6{symbol_q[index][9]}}, symbol_q[index]},
            {{6{symbol_i[index][9]}}, symbol_i[index]}};
  endfunction

  function automatic logic [31:0] slot_word(int slot);
    logic [10:0] tap_i;
    logic [10:0] tap_q;
    if (!slots[slot].valid)
      return '0;
    tap_i = 11'(saturate(round_shift(slots[slot].y_i, 30), 11));
    tap_q = 11'(saturate(round_shift(slots[slot].y_q, 30), 11));
    return {1'b1, 9'(slots[slot].delay), tap_q, tap_i};
  endfunction

  function automatic void check_beat(logic [63:0] data, logic last);
    logic [63:0] expected;

    if (body_index >= bodies.size()) begin
      error($sformatf("extra output beat %h", data));
      return;
    end
    if (beat == 0) begin
      if (position == 0)
        for (int slot = 0; slot < TAPS; slot++)
          slots[slot] = trajectories[body_index * TAPS + slot];
      expected = symbol_beat(body_index, position);
    end else begin
      expected = {slot_word(2 * beat - 1), slot_word(2 * beat - 2)};
    end
    if (data != expected)
      error($sformatf("body %0d s %0d beat %0d: expected %h seen %h", body_index, position, beat, expected, data));
    if (last != (beat == PAIRS))
      error($sformatf("body %0d s %0d beat %0d: tlast %0d", body_index, position, beat, last));

    beat++;
    if (beat == SET_BEATS) begin
      beat = 0;
      position++;
      for (int slot = 0; slot < TAPS; slot++) begin
        slots[slot].y_i += slots[slot].d1_i;
        slots[slot].y_q += slots[slot].d1_q;
        slots[slot].d1_i += slots[slot].d2_i;
        slots[slot].d1_q += slots[slot].d2_q;
      end
      if (position == BODY_LEN) begin
        body_index++;
        position = 0;
      end
    end
  endfunction

  // Output monitor
  always @(posedge clk) begin
    if (output_check && m_axis_tvalid && m_axis_tready)
      check_beat(m_axis_tdata, m_axis_tlast);
  end

  always @(posedge clk) begin
    m_axis_tready <= #HOLD $urandom_range(7) != 0;
  end

  // Input ready, sampled mid-cycle
  always @(negedge clk) begin
    if (!s_axis_tready)
      ready_seen = 1'b0;
    else if (!ready_seen) begin
      ready_seen = 1'b1;
      ready_since = $realtime - period_ns / 2.0;
    end
  end

  // APB read, returning the time of the edge that ends the setup phase
  task automatic apb_read(input logic [7:0] address, output logic [31:0] data, output realtime setup_edge);
    int waits;

    apb_psel <= #HOLD 1'b1;
    apb_penable <= #HOLD 1'b0;
    apb_pwrite <= #HOLD 1'b0;
    apb_paddr <= #HOLD address;
    @(posedge pclk);
    setup_edge = $realtime;
    apb_penable <= #HOLD 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fatal($sformatf("APB read of %02h never completed", address));
    end while (!apb_pready);
    data = apb_prdata;
    if (apb_pslverr || waits != 1)
      error($sformatf("APB read of %02h: pslverr %0d after %0d wait states", address, apb_pslverr, waits - 1));
    apb_psel <= #HOLD 1'b0;
    apb_penable <= #HOLD 1'b0;
  endtask

  // One STATUS read, judged against the times at which the input opened and a frame
  // start was taken. Reads are judged from the first one after a reset that shows bit 31.
  task automatic status_read(output logic [31:0] status);
    realtime setup_edge;
    bit ready_then;
    realtime opened;
    bit frame_then;
    realtime framed;

    fork
      apb_read(ADDR_STATUS, status, setup_edge);
      begin
        @(posedge pclk);
        ready_then = ready_seen;
        opened = ready_since;
        frame_then = frame_taken;
        framed = frame_taken_at;
      end
    join
    status_reads++;
    if (status[31]) begin
      status_judged = 1'b1;
      return;
    end
    if (!status_judged)
      return;

    if (!ready_then)
      error($sformatf("STATUS %08h shows the input open before s_axis_tready rose", status));
    else if (setup_edge - opened < STATUS_CROSSING + period_ns)
      error($sformatf("STATUS %08h read at %0.2f ns, %0.2f ns after s_axis_tready rose",
                      status, setup_edge, setup_edge - opened));

    if (status[7:0] != 8'd0) begin
      if (!frame_then)
        error($sformatf("STATUS %08h counts a frame before its start was taken", status));
      else if (setup_edge - framed < STATUS_CROSSING + period_ns)
        error($sformatf("STATUS %08h read at %0.2f ns, %0.2f ns after the frame start was taken",
                        status, setup_edge, setup_edge - framed));
      else if (setup_edge - framed < youngest_frame)
        youngest_frame = setup_edge - framed;
    end
  endtask

  task automatic wait_input_ready();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > INPUT_WAIT_LIMIT)
        fatal("s_axis_tready stayed low after reset");
    end while (!s_axis_tready);
  endtask

  // Symbol feed at the nominal rate
  task automatic feed_symbols();
    int phase;
    int waited;

    phase = SYMBOL_PERIOD;
    foreach (symbol_i[index]) begin
      while (phase < SYMBOL_PERIOD) begin
        @(posedge clk);
        phase += SYMBOL_STEP;
      end
      phase -= SYMBOL_PERIOD;
      s_axis_tdata <= #HOLD {{6{symbol_q[index][9]}}, symbol_q[index], {6{symbol_i[index][9]}}, symbol_i[index]};
      s_axis_tuser <= #HOLD symbol_user[index];
      s_axis_tvalid <= #HOLD 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        if (phase < SYMBOL_PERIOD)
          phase += SYMBOL_STEP;
        waited++;
        if (waited > INPUT_WAIT_LIMIT)
          fatal($sformatf("symbol %0d not accepted", index));
      end while (!s_axis_tready);
      s_axis_tvalid <= #HOLD 1'b0;
      s_axis_tdata <= #HOLD $urandom;
      s_axis_tuser <= #HOLD 2'($urandom);
    end
  endtask

  // list_tail: every output beat against the reference model, then the counters
  task automatic list_tail_run();
    int waited;
    logic [31:0] status;

    load_stimulus({case_dir, "/list_tail.in"});
    load_expected({case_dir, "/list_tail.exp"});
    $display("run list_tail: %0d symbols, %0d bodies", symbol_i.size(), bodies.size());
    wait_input_ready();
    output_check = 1'b1;
    feed_symbols();

    waited = 0;
    while (body_index < bodies.size() && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (body_index < bodies.size())
      error($sformatf("only %0d of %0d bodies left the block", body_index, bodies.size()));
    repeat (1000)
      @(posedge clk);

    status_read(status);
    if (status[7:0] != 8'(final_frames) || status[23:16] != 8'(final_sync_errors) || status[31])
      error($sformatf("STATUS %08h: expected %0d frames and %0d sync errors", status, final_frames, final_sync_errors));
  endtask

  // status_age: clk resets of the minimum length at random phases. STATUS is polled back
  // to back while the input opens after each reset, and again while one frame start is taken.
  task automatic status_age_run();
    logic [31:0] status;
    int reads;

    wait_input_ready();
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      repeat ($urandom_range(40, 0))
        @(posedge clk);
      #($urandom_range(999, 0) * period_ns / 1000.0);
      fork
        begin
          rst_n = 1'b0;
          status_judged = 1'b0;
          frame_taken = 1'b0;
          repeat (CLK_RESET_MIN)
            @(posedge clk);
          rst_n <= #HOLD 1'b1;
        end
        begin
          reads = 0;
          repeat ($urandom_range(3, 0))
            @(posedge pclk);
          do begin
            status_read(status);
            if (!status[31])
              reads++;
          end while (reads < READY_READS);
        end
      join

      repeat ($urandom_range(60, 0))
        @(posedge clk);
      fork
        repeat (FRAME_READS)
          status_read(status);
        begin
          repeat ($urandom_range(16, 2))
            @(posedge clk);
          #($urandom_range(999, 0) * period_ns / 1000.0);
          send_frame_start();
        end
      join
      if (status[7:0] != 8'd1)
        error($sformatf("STATUS %08h after one frame start", status));
    end
    $display("%0d STATUS reads, youngest copy with the frame counted %0.2f ns", status_reads, youngest_frame);
  endtask

  task automatic send_frame_start();
    s_axis_tdata <= #HOLD $urandom;
    s_axis_tuser <= #HOLD 2'b01;
    s_axis_tvalid <= #HOLD 1'b1;
    do
      @(posedge clk);
    while (!s_axis_tready);
    frame_taken_at = $realtime;
    frame_taken = 1'b1;
    s_axis_tvalid <= #HOLD 1'b0;
    s_axis_tuser <= #HOLD 2'b00;
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "list_tail";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.33;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/extra";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    preset_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.1 + 0.7 * (seed % 11));
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
      begin
        repeat (CLK_RESET_MIN)
          @(posedge clk);
        rst_n <= #HOLD 1'b1;
      end
      begin
        repeat (APB_RESET_MIN)
          @(posedge pclk);
        preset_n <= #HOLD 1'b1;
      end
      begin
        repeat (2000000)
          @(posedge clk);
        fatal("watchdog: the run did not finish");
      end
    join_none

    case (test_name)
      "list_tail": list_tail_run();
      "status_age": status_age_run();
      default: fatal({"unknown test ", test_name});
    endcase

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
