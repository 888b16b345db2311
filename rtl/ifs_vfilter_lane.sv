// Vertical filter lane: delay line of one column, eight taps, three stages
module ifs_vfilter_lane
  import ifs_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       shift,
  input  logic                       pass_token,
  input  logic signed [INTER_W-1:0]  intermediate,
  input  logic [TAPS_W-1:0]          coef_lookup,
  input  logic                       product_load,
  input  logic                       half_load,
  input  logic                       pixel_load,
  output logic [SAMPLE_W-1:0]        pixel
);

  localparam int PRODUCT_W = INTER_W + 7;
  localparam int HALF_W = PRODUCT_W + 2;
  localparam int TOTAL_W = HALF_W + 1;

  typedef logic signed [INTER_W-1:0] inter_t;
  typedef logic signed [PRODUCT_W-1:0] product_t;
  typedef logic signed [HALF_W-1:0] half_t;

  logic line_clk;
  logic coef_clk;
  logic product_clk;
  logic half_clk;
  logic pixel_clk;

  // Lane registers carry an attribute so that synthesis names each flop after
  // the register and not after a wire that it drives; the slice placement
  // finds them by these names.
  (* lane_register *) inter_t [0:7] line_q;
  (* keep, lane_register *) logic [TAPS_W-1:0] coef_q;
  (* lane_register *) product_t [0:7] product_q;
  (* lane_register *) half_t [0:1] half_q;
  (* lane_register *) logic [SAMPLE_W-1:0] pixel_q;

  logic signed [PRODUCT_W-1:0] product_d [0:7];
  logic signed [HALF_W-1:0] half_d [0:1];
  logic signed [TOTAL_W-1:0] total_d;
  logic signed [TOTAL_W-11:0] rounded_d;
  logic [SAMPLE_W-1:0] pixel_d;

  // clock gates
  ifs_clock_gate u_cg_line (.clk(clk), .enable(shift), .test_enable(scan_en), .gclk(line_clk));
  ifs_clock_gate u_cg_coef (.clk(clk), .enable(pass_token), .test_enable(scan_en), .gclk(coef_clk));
  ifs_clock_gate u_cg_product (.clk(clk), .enable(product_load), .test_enable(scan_en), .gclk(product_clk));
  ifs_clock_gate u_cg_half (.clk(clk), .enable(half_load), .test_enable(scan_en), .gclk(half_clk));
  ifs_clock_gate u_cg_pixel (.clk(clk), .enable(pixel_load), .test_enable(scan_en), .gclk(pixel_clk));

  // Delay line, oldest row in entry 0. After row r is shifted in, entry t
  // holds row r - 7 + t, which is tap t of output row r - 7.
  always_ff @(posedge line_clk) begin
    for (int t = 0; t < 7; t++) begin
      line_q[t] <= line_q[t+1];
    end
    line_q[7] <= intermediate;
  end

  // coefficient copy, switched by the first row of a pass
  always_ff @(posedge coef_clk) begin
    coef_q <= coef_lookup;
  end

  // stage 1: products with half of each tap
  for (genvar t = 0; t < 8; t++) begin : g_tap
    localparam int BITS = int'(TAP_BITS[4*t +: 4]);
    localparam int LSB = int'(TAP_LSB[6*t +: 6]);

    logic signed [BITS:0] half_tap;

    if (TAP_SIGNED[t]) begin : g_signed
      assign half_tap = {coef_q[LSB+BITS-1], coef_q[LSB +: BITS]};
    end else begin : g_unsigned
      assign half_tap = {1'b0, coef_q[LSB +: BITS]};
    end

    assign product_d[t] = line_q[t] * half_tap;
  end

  always_ff @(posedge product_clk) begin
    for (int t = 0; t < 8; t++) begin
      product_q[t] <= product_d[t];
    end
  end

  // stage 2: two sums of four taps
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_d[h] = HALF_W'(product_q[4*h]);
      for (int t = 1; t < 4; t++) begin
        half_d[h] = half_d[h] + HALF_W'(product_q[4*h+t]);
      end
    end
  end

  always_ff @(posedge half_clk) begin
    half_q[0] <= half_d[0];
    half_q[1] <= half_d[1];
  end

  // Stage 3: round and clip to the sample range. With half taps the rounding
  // of (sum + 1024) >>> 11 becomes (sum + 512) >>> 10.
  always_comb begin
    total_d = TOTAL_W'(half_q[0]) + TOTAL_W'(half_q[1]) + TOTAL_W'(512);
    rounded_d = total_d[TOTAL_W-1:10];
    if (rounded_d < 0) begin
      pixel_d = '0;
    end else if (rounded_d > (TOTAL_W-10)'(1023)) begin
      pixel_d = '1;
    end else begin
      pixel_d = rounded_d[SAMPLE_W-1:0];
    end
  end

  always_ff @(posedge pixel_clk) begin
    pixel_q <= pixel_d;
  end

  assign pixel = pixel_q;

endmodule
