// Four-state check that no control output of hamal_cht is unknown after reset
`timescale 1ns/1ps

module reset_xprop_tb;

  // Reset lengths are the specification's minimums; a run may override them with -P.
  parameter int CLK_RESET_CYCLES = 8;
  parameter int APB_RESET_CYCLES = 4;

  localparam realtime CLK_PERIOD = 8.33;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime PCLK_OFFSET = 7.1;
  localparam realtime HOLD = 1.0;
  localparam realtime TIME_LIMIT = 20000.0;

  localparam int CLK_CHECK_CYCLES = 600;
  localparam int APB_CHECK_CYCLES = 250;
  localparam int APB_FIRST_READ = 12;
  localparam int APB_LAST_READ = 200;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int REPORT_LIMIT = 10;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [31:0] BLOCK_ID = 32'h4843_4854;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel = '0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_dout;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int unknown_count = 0;
  int apb_errors = 0;

  hamal_cht dut (.*);

  // clocks
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #PCLK_OFFSET;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // resets
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #HOLD rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #HOLD preset_n = 1'b1;
  end

  task automatic expect_known(input string name, input logic [31:0] value,
                              input string clock_name, input int cycle);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("reset_xprop: %s is %0b at %0t, %s cycle %0d after reset",
                 name, value, $realtime, clock_name, cycle);
      end
    end
  endtask

  task automatic check_clk_side();
    wait (rst_n === 1'b1);
    for (int cycle = 1; cycle <= CLK_CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("s_axis_tready", s_axis_tready, "clk", cycle);
      expect_known("m_axis_tvalid", m_axis_tvalid, "clk", cycle);
      expect_known("m_axis_tlast", m_axis_tlast, "clk", cycle);
      expect_known("scan_out", scan_out, "clk", cycle);
    end
  endtask

  task automatic check_apb_side();
    wait (preset_n === 1'b1);
    for (int cycle = 1; cycle <= APB_CHECK_CYCLES; cycle++) begin
      @(negedge pclk);
      expect_known("apb_pready", apb_pready, "pclk", cycle);
      expect_known("apb_pslverr", apb_pslverr, "pclk", cycle);
    end
  endtask

  // A read completes at the rising edge after the negative edge that shows pready high.
  task automatic apb_read(input logic [7:0] address, input string name,
                          output logic [31:0] data);
    int waited;
    @(posedge pclk);
    #HOLD;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #HOLD;
    apb_penable = 1'b1;
    waited = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      apb_errors++;
      $display("reset_xprop: read of %s got no pready in %0d pclk cycles", name, APB_WAIT_LIMIT);
    end else if ($isunknown(apb_prdata)) begin
      apb_errors++;
      $display("reset_xprop: read of %s returned %h at %0t", name, apb_prdata, $realtime);
    end else begin
      $display("reset_xprop: read of %s returned %h", name, apb_prdata);
    end
    @(posedge pclk);
    #HOLD;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_reads();
    logic [31:0] data;
    wait (preset_n === 1'b1);
    repeat (APB_FIRST_READ) @(posedge pclk);
    apb_read(ADDR_ID, "ID", data);
    if (!$isunknown(data) && data !== BLOCK_ID) begin
      apb_errors++;
      $display("reset_xprop: ID is %h, expected %h", data, BLOCK_ID);
    end
    apb_read(ADDR_STATUS, "STATUS", data);
    repeat (APB_LAST_READ - APB_FIRST_READ) @(posedge pclk);
    apb_read(ADDR_STATUS, "STATUS", data);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    fork
      check_clk_side();
      check_apb_side();
      apb_reads();
    join
    if (unknown_count == 0 && apb_errors == 0) begin
      $display("reset_xprop: PASS, %0d clk and %0d pclk cycles after reset with no unknown control output",
               CLK_CHECK_CYCLES, APB_CHECK_CYCLES);
      $finish;
    end
    $display("reset_xprop: FAIL, %0d unknown control output samples, %0d read errors",
             unknown_count, apb_errors);
    $fatal(1);
  end

  initial begin
    #TIME_LIMIT;
    $display("reset_xprop: FAIL, time-out at %0t", $realtime);
    $fatal(1);
  end

endmodule
