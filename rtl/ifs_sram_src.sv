// Source block memory, one 128x64 register file with separate read and write ports, each behind its own clock gate
module ifs_sram_src (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // port clocks, each open only in cycles with an access of its port
  ifs_clock_gate u_cg_write (.clk(clk), .enable(wen), .test_enable(scan_en), .gclk(write_clk));
  ifs_clock_gate u_cg_read (.clk(clk), .enable(ren), .test_enable(scan_en), .gclk(read_clk));

  // every write is a whole word
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
