// Four-state run: no control output is unknown once its domain has left reset
`timescale 1ns/1ps

`ifndef IFS_DUT
`define IFS_DUT kalyke_ifs
`endif

module four_state_tb;

  localparam real CLK_PERIOD = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam int CORE_SETTLE = 200;
  localparam int CORE_CYCLES = 3000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [63:0] ref_data = '0;
  logic [23:0] ref_desc = '0;
  logic ref_last = 1'b0;
  logic src_valid = 1'b0;
  logic src_ready;
  logic [63:0] src_data = '0;
  logic src_last = 1'b0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  `IFS_DUT dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  // unknown control outputs
  // Icarus gets $isunknown of a concatenation wrong, so the outputs' XOR is compared with x instead.
  int unknown = 0;
  bit core_checked = 0;
  bit apb_checked = 0;

  always @(posedge clk) begin
    if (core_checked) begin
      if ((^{ref_ready, src_ready, res_valid}) === 1'bx) begin
        unknown++;
        if (unknown <= 10) $display("unknown core output at %0t: ref_ready %b src_ready %b res_valid %b",
                                    $time, ref_ready, src_ready, res_valid);
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      if ((^{apb_pready, apb_pslverr}) === 1'bx) begin
        unknown++;
        if (unknown <= 10) $display("unknown APB output at %0t: apb_pready %b apb_pslverr %b",
                                    $time, apb_pready, apb_pslverr);
      end
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    rst_n <= 1'b1;
    repeat (4) @(posedge pclk);
    apb_checked = 1;
    repeat (CORE_SETTLE) @(posedge clk);
    core_checked = 1;

    // a configuration commit and register reads while the core runs idle
    apb_transfer(1'b1, 12'h00C, 32'd24);
    apb_transfer(1'b1, 12'h008, 32'd1);
    apb_transfer(1'b0, 12'h000, 32'd0);
    apb_transfer(1'b0, 12'h004, 32'd0);
    repeat (CORE_CYCLES) @(posedge clk);

    // APB reset alone, then core reset alone
    presetn <= 1'b0;
    apb_checked = 0;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    repeat (4) @(posedge pclk);
    apb_checked = 1;
    rst_n <= 1'b0;
    core_checked = 0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CORE_SETTLE) @(posedge clk);
    core_checked = 1;
    repeat (CORE_CYCLES) @(posedge clk);

    if (unknown == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

  initial begin
    #200000;
    $display("FOUR_STATE FAIL: time-out");
    $finish;
  end

endmodule
