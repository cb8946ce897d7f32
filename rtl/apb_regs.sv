// APB slave with the configuration and status registers
//
// Reads and error responses finish with no wait state. A write to MODE,
// THRESH or FORGET finishes only when the configuration crossing is free, and
// in that cycle it asks the crossing for a fresh copy. The response flops are
// set one edge ahead, at the end of the setup phase, to keep the APB port
// budgets free of logic between input and output.

module apb_regs
  import hamal_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        mode_hold,
  output logic [31:0] thresh,
  output logic [3:0]  forget_m,
  output logic        copy_request,
  input  logic        copy_busy,
  input  logic [31:0] status
);

  localparam logic [31:0] BLOCK_ID = 32'h4843_4854;
  localparam logic [31:0] THRESH_RESET = 32'h0040_0000;
  localparam logic [3:0] FORGET_RESET = 4'd4;

  logic [5:0]  word;
  logic        sel_id;
  logic        sel_mode;
  logic        sel_thresh;
  logic        sel_forget;
  logic        sel_status;
  logic        sel_param;
  logic        mapped;
  logic        read_only;
  logic        bad_m;
  logic        error;
  logic        config_write;
  logic        pending;
  logic        finish;
  logic [31:0] read_value;

  // decode
  assign word = apb_paddr[7:2];
  assign sel_id = (word == 6'd0);
  assign sel_mode = (word == 6'd1);
  assign sel_thresh = (word == 6'd2);
  assign sel_forget = (word == 6'd3);
  assign sel_status = (word == 6'd4);
  assign sel_param = (word == 6'd5);
  assign mapped = sel_id | sel_mode | sel_thresh | sel_forget | sel_status | sel_param;
  assign read_only = sel_id | sel_status | sel_param;
  assign bad_m = sel_forget & (apb_pwdata[3:0] == 4'd0);
  assign error = !mapped | (apb_pwrite & (read_only | bad_m));
  assign config_write = apb_pwrite & !error;

  // A transfer is open from its setup cycle until its access cycle with pready.
  assign pending = apb_psel & !(apb_penable & apb_pready);
  assign finish = pending & (!config_write | !copy_busy);
  assign copy_request = finish & config_write;

  // read data
  always_comb begin
    read_value = 32'd0;
    if (sel_id) begin
      read_value = BLOCK_ID;
    end
    if (sel_mode) begin
      read_value[0] = mode_hold;
    end
    if (sel_thresh) begin
      read_value = thresh;
    end
    if (sel_forget) begin
      read_value[3:0] = forget_m;
    end
    if (sel_status) begin
      read_value = status;
    end
    if (sel_param) begin
      read_value[4:0] = 5'(TAPS);
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish & error;
      if (finish) begin
        apb_prdata <= (apb_pwrite | error) ? 32'd0 : read_value;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_hold <= 1'b0;
      thresh <= THRESH_RESET;
      forget_m <= FORGET_RESET;
    end else if (copy_request) begin
      if (sel_mode) begin
        mode_hold <= apb_pwdata[0];
      end
      if (sel_thresh) begin
        thresh <= apb_pwdata;
      end
      if (sel_forget) begin
        forget_m <= apb_pwdata[3:0];
      end
    end
  end

endmodule
