// SRAM clock gate check: every macro access needs a rising edge of its gated clock
module ifs_sram_gate_check #(
  parameter int PORTS = 1
) (
  input logic             clk,
  input logic [PORTS-1:0] enable,
  input logic [PORTS-1:0] gated_clock
);

  // The gated clock rises in the same time step as clk, in an order that zero-delay
  // simulation leaves open. We count its edges and judge each cycle at the falling edge.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic access_q = 1'b0;
    int unsigned gated_edges = 0;
    int unsigned judged_edges = 0;

    // access at the core clock edge, known values only
    always @(posedge clk) begin
      access_q <= (enable[p] === 1'b1);
    end

    always @(posedge gated_clock[p]) begin
      gated_edges <= gated_edges + 1;
    end

    always @(negedge clk) begin
      assert (!(access_q && (gated_edges == judged_edges)))
        else $error("SRAM gate closed on an access at port %0d", p);
      judged_edges <= gated_edges;
    end
  end

endmodule

// The gate-level netlists are flat, so these binds find no target there and Verilator ignores them.
bind ifs_sram_ref ifs_sram_gate_check #(.PORTS(2)) u_gate_check (
  .clk(clk),
  .enable(ce),
  .gated_clock(macro_clk)
);

// port 0 is the low macro, port 1 the high one
bind ifs_sram_inter ifs_sram_gate_check #(.PORTS(2)) u_gate_check (
  .clk(clk),
  .enable({ce, ce}),
  .gated_clock({g_high.macro_clk, macro_clk})
);

// ports 0 and 1 write the low and high halves, ports 2 and 3 read them
bind ifs_sram_src ifs_sram_gate_check #(.PORTS(4)) u_gate_check (
  .clk(clk),
  .enable({ren, ren, high_write, low_write}),
  .gated_clock({high_read_clk, low_read_clk, high_write_clk, low_write_clk})
);
