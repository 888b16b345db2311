// Horizontal filter lane: one output column, eight taps, two stages
module ifs_hfilter_lane
  import ifs_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       sample_load,
  input  logic                       pass_token,
  input  logic [8*SAMPLE_W-1:0]      samples,
  input  logic [TAPS_W-1:0]          coef_lookup,
  input  logic                       product_load,
  input  logic                       result_load,
  output logic signed [INTER_W-1:0]  result
);

  localparam int PRODUCT_W = SAMPLE_W + 8;
  localparam int SUM_W = PRODUCT_W + 1;

  typedef logic signed [PRODUCT_W-1:0] product_t;

  logic sample_clk;
  logic coef_clk;
  logic product_clk;
  logic result_clk;

  // Lane registers carry an attribute so that synthesis names each flop after
  // the register and not after a wire that it drives; the slice placement
  // finds them by these names.
  (* lane_register *) logic [7:0][SAMPLE_W-1:0] sample_q;
  (* keep, lane_register *) logic [TAPS_W-1:0] coef_q;
  (* lane_register *) product_t [0:7] product_q;
  (* lane_register *) logic signed [INTER_W-1:0] result_q;

  logic signed [SAMPLE_W:0] sample_ext [0:7];
  logic signed [PRODUCT_W-1:0] product_d [0:7];
  logic signed [SUM_W-1:0] sum_d;

  // clock gates
  ifs_clock_gate u_cg_sample (.clk(clk), .enable(sample_load), .test_enable(scan_en), .gclk(sample_clk));
  ifs_clock_gate u_cg_coef (.clk(clk), .enable(pass_token), .test_enable(scan_en), .gclk(coef_clk));
  ifs_clock_gate u_cg_product (.clk(clk), .enable(product_load), .test_enable(scan_en), .gclk(product_clk));
  ifs_clock_gate u_cg_result (.clk(clk), .enable(result_load), .test_enable(scan_en), .gclk(result_clk));

  // input samples
  always_ff @(posedge sample_clk) begin
    for (int t = 0; t < 8; t++) begin
      sample_q[t] <= samples[t*SAMPLE_W +: SAMPLE_W];
    end
  end

  // The lane copy of the taps changes only with the first sample of a pass,
  // so the array lookup can move on to the next pass early.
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

    assign sample_ext[t] = {1'b0, sample_q[t]};
    assign product_d[t] = sample_ext[t] * half_tap;
  end

  always_ff @(posedge product_clk) begin
    for (int t = 0; t < 8; t++) begin
      product_q[t] <= product_d[t];
    end
  end

  // Stage 2: sum and round. The products use half taps, so the rounding of
  // (sum + 4) >>> 3 becomes (sum + 2) >>> 2.
  always_comb begin
    sum_d = SUM_W'(2);
    for (int t = 0; t < 8; t++) begin
      sum_d = sum_d + SUM_W'(product_q[t]);
    end
  end

  always_ff @(posedge result_clk) begin
    result_q <= sum_d[INTER_W+1:2];
  end

  assign result = result_q;

endmodule
