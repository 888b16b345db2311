// Reference window memory, one 256x64 single-port macro behind its own clock gate
module ifs_sram_ref
  import ifs_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // This wrapper holds one beat a word. With two-beat words the module below
  // does not exist, so elaboration stops here.
  if (WORD_BEATS != 1) begin : g_word_size_mismatch
    ifs_sram_ref_needs_one_beat_words u_stop ();
  end

  logic macro_clk;

  // The macro is clocked only in cycles with an access. Its read data holds between reads.
  ifs_clock_gate u_cg_macro (.clk(clk), .enable(ce), .test_enable(scan_en), .gclk(macro_clk));

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
