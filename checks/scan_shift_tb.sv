// Shift simulation through every scan chain of the final netlist
`timescale 1ns/1ps

`ifndef IFS_DUT
`define IFS_DUT kalyke_ifs
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int EXTRA = 200;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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
  logic res_ready = 1'b0;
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

  // tester clocks, in phase
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) pclk = !pclk;

  int length [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;
  int failed = 0;

  initial begin
    int longest;
    int seed;
    int given;
    string name;

    longest = 0;
    seed = 1;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, given)) begin
        $display("FAIL chain %0d: no expected length given", k);
        $finish;
      end
      length[k] = given;
      if (given > longest) longest = given;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL setup: chains of %0d cells are longer than this bench allows", longest);
      $finish;
    end

    // On each falling edge the outputs of the last rising edge are read and the next inputs are driven.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle > 0) seen[k][cycle - 1] = scan_out[k];
        if (cycle < cycles) sent[k][cycle] = 1'($urandom);
        if (cycle < cycles) scan_in[k] = sent[k][cycle];
      end
    end

    // Each scan flop gives QN, so a chain of odd length inverts.
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int cycle = length[k] - 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[k][cycle - length[k] + 1] ^ length[k][0];
        if (seen[k][cycle] !== expected) begin
          wrong++;
          if (first < 0) first = cycle;
        end
      end
      if (wrong == 0) begin
        $display("PASS chain %0d: %0d scan cells, %0d bits shifted through", k, length[k], cycles - length[k] + 1);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d scan cells, %0d of %0d bits wrong, first at cycle %0d", k, length[k], wrong,
                 cycles - length[k] + 1, first);
      end
    end
    $display("scan_shift: %0d failed", failed);
    $finish;
  end

endmodule
