// Kalyke-IFS shared sizes and the AV1 8-tap kernel tables
`ifndef IFS_LANES
`define IFS_LANES 4
`endif

package ifs_pkg;

  // lane count, set by the build
  localparam int LANES = `IFS_LANES;
  localparam bit LANES_SUPPORTED = (LANES == 2) || (LANES == 4) || (LANES == 8);

  // At eight lanes a memory word is two port beats wide, so that a pass
  // still reads one word a cycle.
  localparam int WORD_BEATS = (LANES == 8) ? 2 : 1;

  // field widths
  localparam int SAMPLE_W = 10;
  localparam int INTER_W = 16;
  localparam int COEF_W = 9;
  localparam int TAG_W = 16;
  localparam int PHASE_W = 4;
  localparam int LAMBDA_W = 16;
  localparam int RATE_W = 12;
  localparam int COST_W = 32;
  localparam int PAIRS = 9;

  // window and block geometry
  localparam int WINDOW_ROWS = 23;
  localparam int WINDOW_BEATS = 92;
  localparam int SOURCE_BEATS = 64;
  localparam int BLOCK_SIZE = 16;

  // groups of lanes across a block row
  localparam int GROUPS = BLOCK_SIZE / LANES;
  localparam int GROUP_W = (GROUPS > 4) ? 3 : 2;

  // memory words
  localparam int PASS_WORDS = WINDOW_BEATS / WORD_BEATS;
  localparam int ROW_WORDS = 4 / WORD_BEATS;
  localparam int REF_WORD_W = 6 * SAMPLE_W * WORD_BEATS;
  localparam int INTER_WORD_W = 64 * WORD_BEATS;
  localparam int SRC_WORD_W = 64 * WORD_BEATS;

  // pass information carried along the vertical pipeline: pair, pass
  // number 0 to 4, source half and window slot
  localparam int META_W = 9;
  localparam int META_PAIR = 0;
  localparam int META_PASS = 4;
  localparam int META_HALF = 7;
  localparam int META_SLOT = 8;

  // Every tap of the table is even, taps 3 and 4 are never negative and the
  // outer taps are small. The filter lanes therefore hold half of each tap in
  // only the bits it needs. Tap t takes TAP_BITS[4t+3:4t] bits starting at bit
  // TAP_LSB[6t+5:6t] of a packed coefficient word, in two's complement where
  // TAP_SIGNED[t] is set. The lists run from tap 7 down to tap 0.
  localparam logic [31:0] TAP_BITS = {4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd5, 4'd4, 4'd2};
  localparam logic [47:0] TAP_LSB = {6'd33, 6'd29, 6'd24, 6'd18, 6'd11, 6'd6, 6'd2, 6'd0};
  localparam logic [7:0] TAP_SIGNED = 8'b1110_0111;
  localparam int TAPS_W = 35;

  // kernel codes
  localparam logic [1:0] KERNEL_REGULAR = 2'd0;
  localparam logic [1:0] KERNEL_SMOOTH = 2'd1;
  localparam logic [1:0] KERNEL_SHARP = 2'd2;

  typedef logic signed [COEF_W-1:0] coef_t;
  typedef coef_t [0:7] kernel_taps_t;

  // Taps 0 to 7 of one kernel at one phase, as in the Subpel_Filters table of
  // the AV1 Bitstream and Decoding Process Specification, section 7.11.3.4
  // (index 0 regular, 1 smooth, 2 sharp). Kernel code 3 is never issued and
  // returns the phase-0 taps.
  function automatic kernel_taps_t kernel_taps(input logic [1:0] kernel, input logic [3:0] phase);
    kernel_taps_t taps;
    taps = {9'sd0, 9'sd0, 9'sd0, 9'sd128, 9'sd0, 9'sd0, 9'sd0, 9'sd0};
    case ({kernel, phase})
      // regular
      {2'd0, 4'd1}: taps = {9'sd0, 9'sd2, -9'sd6, 9'sd126, 9'sd8, -9'sd2, 9'sd0, 9'sd0};
      {2'd0, 4'd2}: taps = {9'sd0, 9'sd2, -9'sd10, 9'sd122, 9'sd18, -9'sd4, 9'sd0, 9'sd0};
      {2'd0, 4'd3}: taps = {9'sd0, 9'sd2, -9'sd12, 9'sd116, 9'sd28, -9'sd8, 9'sd2, 9'sd0};
      {2'd0, 4'd4}: taps = {9'sd0, 9'sd2, -9'sd14, 9'sd110, 9'sd38, -9'sd10, 9'sd2, 9'sd0};
      {2'd0, 4'd5}: taps = {9'sd0, 9'sd2, -9'sd14, 9'sd102, 9'sd48, -9'sd12, 9'sd2, 9'sd0};
      {2'd0, 4'd6}: taps = {9'sd0, 9'sd2, -9'sd16, 9'sd94, 9'sd58, -9'sd12, 9'sd2, 9'sd0};
      {2'd0, 4'd7}: taps = {9'sd0, 9'sd2, -9'sd14, 9'sd84, 9'sd66, -9'sd12, 9'sd2, 9'sd0};
      {2'd0, 4'd8}: taps = {9'sd0, 9'sd2, -9'sd14, 9'sd76, 9'sd76, -9'sd14, 9'sd2, 9'sd0};
      {2'd0, 4'd9}: taps = {9'sd0, 9'sd2, -9'sd12, 9'sd66, 9'sd84, -9'sd14, 9'sd2, 9'sd0};
      {2'd0, 4'd10}: taps = {9'sd0, 9'sd2, -9'sd12, 9'sd58, 9'sd94, -9'sd16, 9'sd2, 9'sd0};
      {2'd0, 4'd11}: taps = {9'sd0, 9'sd2, -9'sd12, 9'sd48, 9'sd102, -9'sd14, 9'sd2, 9'sd0};
      {2'd0, 4'd12}: taps = {9'sd0, 9'sd2, -9'sd10, 9'sd38, 9'sd110, -9'sd14, 9'sd2, 9'sd0};
      {2'd0, 4'd13}: taps = {9'sd0, 9'sd2, -9'sd8, 9'sd28, 9'sd116, -9'sd12, 9'sd2, 9'sd0};
      {2'd0, 4'd14}: taps = {9'sd0, 9'sd0, -9'sd4, 9'sd18, 9'sd122, -9'sd10, 9'sd2, 9'sd0};
      {2'd0, 4'd15}: taps = {9'sd0, 9'sd0, -9'sd2, 9'sd8, 9'sd126, -9'sd6, 9'sd2, 9'sd0};
      // smooth
      {2'd1, 4'd1}: taps = {9'sd0, 9'sd2, 9'sd28, 9'sd62, 9'sd34, 9'sd2, 9'sd0, 9'sd0};
      {2'd1, 4'd2}: taps = {9'sd0, 9'sd0, 9'sd26, 9'sd62, 9'sd36, 9'sd4, 9'sd0, 9'sd0};
      {2'd1, 4'd3}: taps = {9'sd0, 9'sd0, 9'sd22, 9'sd62, 9'sd40, 9'sd4, 9'sd0, 9'sd0};
      {2'd1, 4'd4}: taps = {9'sd0, 9'sd0, 9'sd20, 9'sd60, 9'sd42, 9'sd6, 9'sd0, 9'sd0};
      {2'd1, 4'd5}: taps = {9'sd0, 9'sd0, 9'sd18, 9'sd58, 9'sd44, 9'sd8, 9'sd0, 9'sd0};
      {2'd1, 4'd6}: taps = {9'sd0, 9'sd0, 9'sd16, 9'sd56, 9'sd46, 9'sd10, 9'sd0, 9'sd0};
      {2'd1, 4'd7}: taps = {9'sd0, -9'sd2, 9'sd16, 9'sd54, 9'sd48, 9'sd12, 9'sd0, 9'sd0};
      {2'd1, 4'd8}: taps = {9'sd0, -9'sd2, 9'sd14, 9'sd52, 9'sd52, 9'sd14, -9'sd2, 9'sd0};
      {2'd1, 4'd9}: taps = {9'sd0, 9'sd0, 9'sd12, 9'sd48, 9'sd54, 9'sd16, -9'sd2, 9'sd0};
      {2'd1, 4'd10}: taps = {9'sd0, 9'sd0, 9'sd10, 9'sd46, 9'sd56, 9'sd16, 9'sd0, 9'sd0};
      {2'd1, 4'd11}: taps = {9'sd0, 9'sd0, 9'sd8, 9'sd44, 9'sd58, 9'sd18, 9'sd0, 9'sd0};
      {2'd1, 4'd12}: taps = {9'sd0, 9'sd0, 9'sd6, 9'sd42, 9'sd60, 9'sd20, 9'sd0, 9'sd0};
      {2'd1, 4'd13}: taps = {9'sd0, 9'sd0, 9'sd4, 9'sd40, 9'sd62, 9'sd22, 9'sd0, 9'sd0};
      {2'd1, 4'd14}: taps = {9'sd0, 9'sd0, 9'sd4, 9'sd36, 9'sd62, 9'sd26, 9'sd0, 9'sd0};
      {2'd1, 4'd15}: taps = {9'sd0, 9'sd0, 9'sd2, 9'sd34, 9'sd62, 9'sd28, 9'sd2, 9'sd0};
      // sharp
      {2'd2, 4'd1}: taps = {-9'sd2, 9'sd2, -9'sd6, 9'sd126, 9'sd8, -9'sd2, 9'sd2, 9'sd0};
      {2'd2, 4'd2}: taps = {-9'sd2, 9'sd6, -9'sd12, 9'sd124, 9'sd16, -9'sd6, 9'sd4, -9'sd2};
      {2'd2, 4'd3}: taps = {-9'sd2, 9'sd8, -9'sd18, 9'sd120, 9'sd26, -9'sd10, 9'sd6, -9'sd2};
      {2'd2, 4'd4}: taps = {-9'sd4, 9'sd10, -9'sd22, 9'sd116, 9'sd38, -9'sd14, 9'sd6, -9'sd2};
      {2'd2, 4'd5}: taps = {-9'sd4, 9'sd10, -9'sd22, 9'sd108, 9'sd48, -9'sd18, 9'sd8, -9'sd2};
      {2'd2, 4'd6}: taps = {-9'sd4, 9'sd10, -9'sd24, 9'sd100, 9'sd60, -9'sd20, 9'sd8, -9'sd2};
      {2'd2, 4'd7}: taps = {-9'sd4, 9'sd10, -9'sd24, 9'sd90, 9'sd70, -9'sd22, 9'sd10, -9'sd2};
      {2'd2, 4'd8}: taps = {-9'sd4, 9'sd12, -9'sd24, 9'sd80, 9'sd80, -9'sd24, 9'sd12, -9'sd4};
      {2'd2, 4'd9}: taps = {-9'sd2, 9'sd10, -9'sd22, 9'sd70, 9'sd90, -9'sd24, 9'sd10, -9'sd4};
      {2'd2, 4'd10}: taps = {-9'sd2, 9'sd8, -9'sd20, 9'sd60, 9'sd100, -9'sd24, 9'sd10, -9'sd4};
      {2'd2, 4'd11}: taps = {-9'sd2, 9'sd8, -9'sd18, 9'sd48, 9'sd108, -9'sd22, 9'sd10, -9'sd4};
      {2'd2, 4'd12}: taps = {-9'sd2, 9'sd6, -9'sd14, 9'sd38, 9'sd116, -9'sd22, 9'sd10, -9'sd4};
      {2'd2, 4'd13}: taps = {-9'sd2, 9'sd6, -9'sd10, 9'sd26, 9'sd120, -9'sd18, 9'sd8, -9'sd2};
      {2'd2, 4'd14}: taps = {-9'sd2, 9'sd4, -9'sd6, 9'sd16, 9'sd124, -9'sd12, 9'sd6, -9'sd2};
      {2'd2, 4'd15}: taps = {9'sd0, 9'sd2, -9'sd2, 9'sd8, 9'sd126, -9'sd6, 9'sd2, -9'sd2};
      default: taps = {9'sd0, 9'sd0, 9'sd0, 9'sd128, 9'sd0, 9'sd0, 9'sd0, 9'sd0};
    endcase
    return taps;
  endfunction

endpackage
