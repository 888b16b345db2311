// Distortion lane: squared difference of one pixel against its source sample
module ifs_ssd_lane
  import ifs_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   diff_load,
  input  logic                   square_load,
  input  logic [SAMPLE_W-1:0]    pixel,
  input  logic [SAMPLE_W-1:0]    source,
  output logic [2*SAMPLE_W-1:0]  square
);

  logic diff_clk;
  logic square_clk;

  // Lane registers carry an attribute so that synthesis names each flop after
  // the register and not after a wire that it drives; the slice placement
  // finds them by these names.
  (* lane_register *) logic signed [SAMPLE_W:0] diff_q;
  (* lane_register *) logic [2*SAMPLE_W-1:0] square_q;

  logic signed [SAMPLE_W:0] diff_d;
  logic signed [2*SAMPLE_W+1:0] square_d;

  ifs_clock_gate u_cg_diff (.clk(clk), .enable(diff_load), .test_enable(scan_en), .gclk(diff_clk));
  ifs_clock_gate u_cg_square (.clk(clk), .enable(square_load), .test_enable(scan_en), .gclk(square_clk));

  // stage 1: difference
  assign diff_d = {1'b0, pixel} - {1'b0, source};

  always_ff @(posedge diff_clk) begin
    diff_q <= diff_d;
  end

  // stage 2: square
  assign square_d = diff_q * diff_q;

  always_ff @(posedge square_clk) begin
    square_q <= square_d[2*SAMPLE_W-1:0];
  end

  assign square = square_q;

endmodule
