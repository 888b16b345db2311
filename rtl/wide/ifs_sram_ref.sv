// Reference window memory with two-beat words, two 128x64 single-port macros as the low and high halves
module ifs_sram_ref
  import ifs_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [127:0] rdata
);

  // This wrapper holds two beats a word. At any other word size the module
  // below does not exist, so elaboration stops here.
  if (WORD_BEATS != 2) begin : g_word_size_mismatch
    ifs_sram_ref_needs_two_beat_words u_stop ();
  end

  logic [1:0] macro_clk;

  // Each half is clocked only in cycles with an access of that half, and its
  // read data holds between reads. A write enables one half, a read both.
  ifs_clock_gate u_cg_macro_low (.clk(clk), .enable(ce[0]), .test_enable(scan_en), .gclk(macro_clk[0]));
  ifs_clock_gate u_cg_macro_high (.clk(clk), .enable(ce[1]), .test_enable(scan_en), .gclk(macro_clk[1]));

  // even beats
  fakeram7_128x64 u_macro_low (
    .clk     (macro_clk[0]),
    .ce_in   (ce[0]),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata[63:0])
  );

  // odd beats
  fakeram7_128x64 u_macro_high (
    .clk     (macro_clk[1]),
    .ce_in   (ce[1]),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata[127:64])
  );

endmodule
