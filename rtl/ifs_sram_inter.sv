// Horizontal intermediate memory, one 128x64 single-port macro behind its own clock gate, two at eight lanes
module ifs_sram_inter
  import ifs_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     ce,
  input  logic                     we,
  input  logic [6:0]               addr,
  input  logic [INTER_WORD_W-1:0]  wdata,
  output logic [INTER_WORD_W-1:0]  rdata
);

  logic macro_clk;

  // The macro is clocked only in cycles with an access. Its read data holds between reads.
  ifs_clock_gate u_cg_macro (.clk(clk), .enable(ce), .test_enable(scan_en), .gclk(macro_clk));

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  // The two halves of a word are always accessed together, so they share the
  // chip enable and the address. Each has its own clock gate, because the
  // floorplan stacks the halves in different groups of the column.
  if (WORD_BEATS == 2) begin : g_high
    logic macro_clk;

    ifs_clock_gate u_cg_macro (.clk(clk), .enable(ce), .test_enable(scan_en), .gclk(macro_clk));

    fakeram7_128x64 u_macro (
      .clk     (macro_clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata[64 +: 64]),
      .rd_out  (rdata[64 +: 64])
    );
  end

endmodule
