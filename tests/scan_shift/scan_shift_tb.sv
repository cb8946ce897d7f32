// Shift test of every scan chain of the hamal_cht netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;
  localparam int RESET_CYCLES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int slots;

  always #(PERIOD / 2) clk = ~clk;

  hamal_cht dut (
    .clk(clk),
    .pclk(1'b0),
    .rst_n(rst_n),
    .preset_n(preset_n),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(2'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(8'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .bist_en(1'b0),
    .bist_sel(3'd0),
    .bist_addr(9'd0),
    .bist_din(64'd0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_dout()
  );

  function automatic bit pattern(int position);
    return position % 4 >= 2;
  endfunction

  // Ones follow the pattern, so a chain that is short by a multiple of four flops still fails
  // at the end of its window. A long one fails at the start, where its flops still hold X.
  function automatic bit stimulus(int chain, int slot);
    return slot < length[chain] + 4 ? pattern(slot) : 1'b1;
  endfunction

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;

    if (!$value$plusargs("chains=%s", path)) begin
      path = "chains.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
    end
    $fclose(file);
  endtask

  initial begin
    read_chains();
    slots = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      slots = length[chain] * 2 + 4 > slots ? length[chain] * 2 + 4 : slots;
    end

    // Reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    preset_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift, observing before driving in each low phase
    for (int slot = 0; slot < slots; slot++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (slot >= length[chain] && slot < length[chain] * 2 + 4) begin
          if (scan_out[chain] !== (pattern(slot - length[chain]) ^ inverted[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = slot;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stimulus(chain, slot);
      end
      @(negedge clk);
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;

      polarity = inverted[chain] ? " inverted" : "";
      if (length[chain] == 0) begin
        $display("scan_shift: chain %0d length 0 FAIL, not traced", chain);
      end
      else if (errors[chain] == 0) begin
        $display("scan_shift: chain %0d length %0d%s PASS", chain, length[chain], polarity);
      end
      else begin
        $display("scan_shift: chain %0d length %0d%s FAIL, %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], polarity, errors[chain], length[chain] + 4,
                 first_error[chain] - length[chain]);
      end
    end
    $finish;
  end

endmodule
