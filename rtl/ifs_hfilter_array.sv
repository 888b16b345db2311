// Horizontal filter array. Window words of one pass are collected into a row
// register, and each cycle one group of LANES adjacent columns is handed to
// the lanes. The lane results form the intermediate words, which are written
// to the macro of the pass's slot and kernel, row by row.
module ifs_hfilter_array
  import ifs_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,

  // window word stream, PASS_WORDS words a pass
  input  logic                  in_valid,
  input  logic [REF_WORD_W-1:0] in_word,
  input  logic                  in_first,
  input  logic                  in_slot,
  input  logic [1:0]            in_kernel,
  input  logic [PHASE_W-1:0]    in_phase,
  output logic                  in_ready,

  // intermediate macro writes
  output logic [5:0]            wr_enable,
  output logic [6:0]            wr_addr,
  output logic [INTER_WORD_W-1:0] wr_data,

  // last word of a pass written
  output logic                  done_valid,
  output logic                  done_slot,
  output logic [1:0]            done_kernel
);

  localparam int ROW_SAMPLES = BLOCK_SIZE + 7;
  localparam int SPAN = LANES + 7;
  localparam int WORD_INDEX_W = (ROW_WORDS > 2) ? 2 : 1;
  localparam logic [WORD_INDEX_W-1:0] LAST_WORD = WORD_INDEX_W'(ROW_WORDS - 1);

  // word assembly position
  logic [WORD_INDEX_W-1:0] word_q;
  logic [4:0] row_q;
  logic pass_slot_q;
  logic [1:0] pass_kernel_q;

  logic accept;
  logic row_load;
  logic pass_load;
  logic pass_clk;
  logic position_clk;
  logic issue_clk;

  // staged words and the row register
  logic stage_clk;
  logic row_clk;
  logic [ROW_WORDS-2:0][REF_WORD_W-1:0] stage_q;
  logic [ROW_SAMPLES*SAMPLE_W-1:0] row_samples_q;
  logic [4:0] row_index_q;
  logic row_slot_q;
  logic [1:0] row_kernel_q;
  logic [ROW_WORDS*REF_WORD_W-1:0] row_full;

  // Group issue. The issue and stage valids drive lane ports. They are marked
  // keep so that synthesis names their flops after them rather than after a
  // lane port, where the slice placement would take them for lane registers.
  // The sample select takes its own copies of the group count, because one
  // count would drive every select. Keep holds the copies apart as well.
  (* keep *) logic issue_active_q;
  (* keep *) logic pass_token_q;
  (* keep *) logic [GROUP_W-1:0] group_q;
  (* keep *) logic [LANES-1:0][GROUP_W-1:0] select_group_q;
  logic [SPAN*SAMPLE_W-1:0] group_samples;
  logic [8*SAMPLE_W-1:0] lane_samples [LANES];

  // coefficient lookup
  kernel_taps_t taps;
  logic [TAPS_W-1:0] taps_packed;
  logic [TAPS_W-1:0] coef_lookup_q;

  // stage control
  (* keep *) logic s0_valid_q;
  logic [4:0] s0_row_q;
  logic [GROUP_W-1:0] s0_group_q;
  logic s0_slot_q;
  logic [1:0] s0_kernel_q;
  (* keep *) logic s1_valid_q;
  logic [4:0] s1_row_q;
  logic [GROUP_W-1:0] s1_group_q;
  logic s1_slot_q;
  logic [1:0] s1_kernel_q;
  logic [5:0] wr_enable_q;
  logic [6:0] wr_addr_q;
  logic done_valid_q;
  logic done_slot_q;
  logic [1:0] done_kernel_q;
  logic [2:0] s1_macro;
  logic s1_write;
  logic s1_last;

  logic signed [INTER_W-1:0] lane_result [LANES];
  logic [LANES*INTER_W-1:0] lane_word;

  // Input acceptance. At four and eight lanes a row takes as many cycles to
  // issue as its words take to arrive, so the stream never waits. At two lanes
  // the last word of a row waits until the row register is free.
  if (LANES != 2) begin : g_ready4
    assign in_ready = 1'b1;
  end else begin : g_ready2
    assign in_ready = !((word_q == 2'd3) && issue_active_q && (group_q != GROUP_W'(GROUPS - 1)));
  end

  assign accept = in_valid && in_ready;
  assign row_load = accept && (word_q == LAST_WORD);
  assign pass_load = accept && in_first;

  // Every pass is exactly PASS_WORDS words, so the word and row counters are
  // back at zero when the next pass begins.
  ifs_clock_gate u_cg_position (.clk(clk), .enable(accept || reset), .test_enable(scan_en), .gclk(position_clk));

  always_ff @(posedge position_clk) begin
    if (reset) begin
      word_q <= '0;
      row_q <= '0;
    end else begin
      word_q <= word_q + 1'b1;
      if (word_q == LAST_WORD) begin
        row_q <= (row_q == 5'(WINDOW_ROWS - 1)) ? 5'd0 : row_q + 5'd1;
      end
    end
  end

  // pass descriptor and taps, taken with the first word
  ifs_clock_gate u_cg_pass (.clk(clk), .enable(pass_load), .test_enable(scan_en), .gclk(pass_clk));

  always_ff @(posedge pass_clk) begin
    pass_slot_q <= in_slot;
    pass_kernel_q <= in_kernel;
    coef_lookup_q <= taps_packed;
  end

  assign taps = kernel_taps(in_kernel, in_phase);

  for (genvar t = 0; t < 8; t++) begin : g_pack
    localparam int BITS = int'(TAP_BITS[4*t +: 4]);
    localparam int LSB = int'(TAP_LSB[6*t +: 6]);

    assign taps_packed[LSB +: BITS] = taps[t][BITS:1];
  end

  // word staging
  ifs_clock_gate u_cg_stage (.clk(clk), .enable(accept), .test_enable(scan_en), .gclk(stage_clk));

  always_ff @(posedge stage_clk) begin
    for (int w = 0; w < ROW_WORDS - 2; w++) begin
      stage_q[w] <= stage_q[w + 1];
    end
    stage_q[ROW_WORDS - 2] <= in_word;
  end

  // row register
  assign row_full = {in_word, stage_q};

  ifs_clock_gate u_cg_row (.clk(clk), .enable(row_load), .test_enable(scan_en), .gclk(row_clk));

  always_ff @(posedge row_clk) begin
    row_samples_q <= row_full[ROW_SAMPLES*SAMPLE_W-1:0];
    row_index_q <= row_q;
    row_slot_q <= pass_slot_q;
    row_kernel_q <= pass_kernel_q;
  end

  // Group issue from the row register. The pass token marks the first group
  // of row 0, registered so that the lane coefficient gates see a flop.
  ifs_clock_gate u_cg_issue (.clk(clk), .enable(row_load || issue_active_q || reset), .test_enable(scan_en), .gclk(issue_clk));

  always_ff @(posedge issue_clk) begin
    if (reset) begin
      issue_active_q <= 1'b0;
      pass_token_q <= 1'b0;
      group_q <= '0;
      select_group_q <= '0;
    end else if (row_load) begin
      issue_active_q <= 1'b1;
      pass_token_q <= (row_q == 5'd0);
      group_q <= '0;
      select_group_q <= '0;
    end else begin
      pass_token_q <= 1'b0;
      if (group_q == GROUP_W'(GROUPS - 1)) begin
        issue_active_q <= 1'b0;
      end else begin
        group_q <= group_q + 1'b1;
        select_group_q <= {LANES{GROUP_W'(group_q + 1'b1)}};
      end
    end
  end

  // The lanes take overlapping slices of the LANES + 7 samples under the
  // group, so we select those samples once, each copy of the group count
  // selecting about a quarter of them.
  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      group_samples[j*SAMPLE_W +: SAMPLE_W] = row_samples_q[(LANES * int'(select_group_q[j * LANES / SPAN]) + j) * SAMPLE_W +: SAMPLE_W];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_slice
    assign lane_samples[i] = group_samples[i*SAMPLE_W +: 8*SAMPLE_W];
  end

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ifs_hfilter_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .sample_load(issue_active_q),
      .pass_token(pass_token_q),
      .samples(lane_samples[i]),
      .coef_lookup(coef_lookup_q),
      .product_load(s0_valid_q),
      .result_load(s1_valid_q),
      .result(lane_result[i])
    );
    assign lane_word[i*INTER_W +: INTER_W] = lane_result[i];
  end

  // stage control, in step with the lane registers
  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid_q <= 1'b0;
      s1_valid_q <= 1'b0;
      wr_enable_q <= '0;
      done_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= issue_active_q;
      s1_valid_q <= s0_valid_q;
      for (int m = 0; m < 6; m++) begin
        wr_enable_q[m] <= s1_write && (s1_macro == 3'(m));
      end
      done_valid_q <= s1_write && s1_last;
    end
  end

  always_ff @(posedge clk) begin
    s0_row_q <= row_index_q;
    s0_group_q <= group_q;
    s0_slot_q <= row_slot_q;
    s0_kernel_q <= row_kernel_q;
    s1_row_q <= s0_row_q;
    s1_group_q <= s0_group_q;
    s1_slot_q <= s0_slot_q;
    s1_kernel_q <= s0_kernel_q;
    // intermediate address, ROW_WORDS words a row
    wr_addr_q <= (ROW_WORDS == 2) ? {1'b0, s1_row_q, s1_group_q[0]} : {s1_row_q, 2'(int'(s1_group_q) * LANES / 4)};
    done_slot_q <= s1_slot_q;
    done_kernel_q <= s1_kernel_q;
  end

  assign s1_macro = 3'(3 * int'(s1_slot_q) + int'(s1_kernel_q));
  assign s1_last = (s1_row_q == 5'(WINDOW_ROWS - 1)) && (s1_group_q == GROUP_W'(GROUPS - 1));

  // At two lanes a word takes two groups, so the even group waits in a
  // holding register and the odd group writes the whole word.
  if (LANES != 2) begin : g_word4
    assign s1_write = s1_valid_q;
    assign wr_data = lane_word;
  end else begin : g_word2
    logic half_clk;
    logic [LANES*INTER_W-1:0] half_q;
    logic s2_even_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        s2_even_q <= 1'b0;
      end else begin
        s2_even_q <= s1_valid_q && !s1_group_q[0];
      end
    end

    ifs_clock_gate u_cg_half (.clk(clk), .enable(s2_even_q), .test_enable(scan_en), .gclk(half_clk));

    always_ff @(posedge half_clk) begin
      half_q <= lane_word;
    end

    assign s1_write = s1_valid_q && s1_group_q[0];
    assign wr_data = {lane_word, half_q};
  end

  assign wr_enable = wr_enable_q;
  assign wr_addr = wr_addr_q;
  assign done_valid = done_valid_q;
  assign done_slot = done_slot_q;
  assign done_kernel = done_kernel_q;

endmodule
