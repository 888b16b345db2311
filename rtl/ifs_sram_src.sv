// Source block memory, one 128x64 register file with separate read and write ports
module ifs_sram_src (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // every write is a whole word, and both ports run on the core clock
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
