// Source block memory at eight lanes, two 64x64 register files as the low and high halves of a 128-bit word
module ifs_sram_src
  import ifs_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   wen,
  input  logic [6:0]             waddr,
  input  logic [63:0]            wdata,
  input  logic                   ren,
  input  logic [5:0]             raddr,
  output logic [SRC_WORD_W-1:0]  rdata
);

  // This wrapper holds two-beat words. This module does not exist, so
  // elaboration stops here when the wrapper is built with one-beat words.
  if (WORD_BEATS != 2) begin : g_word_beats_unsupported
    ifs_word_beats_not_supported u_stop ();
  end

  logic low_write;
  logic high_write;
  logic [5:0] write_word;
  logic low_write_clk;
  logic high_write_clk;
  logic low_read_clk;
  logic high_read_clk;

  // The write address is {half, beat}. Beat b goes to half b mod 2 at word
  // 32 x half + b/2 as it arrives, so no beat waits for its partner.
  assign low_write = wen && !waddr[0];
  assign high_write = wen && waddr[0];
  assign write_word = {waddr[6], waddr[5:1]};

  // port clocks, each open only in cycles with an access of its port
  ifs_clock_gate u_cg_write_low (.clk(clk), .enable(low_write), .test_enable(scan_en), .gclk(low_write_clk));
  ifs_clock_gate u_cg_write_high (.clk(clk), .enable(high_write), .test_enable(scan_en), .gclk(high_write_clk));
  ifs_clock_gate u_cg_read_low (.clk(clk), .enable(ren), .test_enable(scan_en), .gclk(low_read_clk));
  ifs_clock_gate u_cg_read_high (.clk(clk), .enable(ren), .test_enable(scan_en), .gclk(high_read_clk));

  // every write is a whole beat, and a read takes word raddr from both halves
  fakeregfile_64x64 u_macro_low (
    .wclk      (low_write_clk),
    .wen_in    (low_write),
    .waddr_in  (write_word),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (low_read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[63:0])
  );

  fakeregfile_64x64 u_macro_high (
    .wclk      (high_write_clk),
    .wen_in    (high_write),
    .waddr_in  (write_word),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (high_read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[127:64])
  );

endmodule
