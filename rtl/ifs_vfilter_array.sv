// Vertical filter array. A pass reads one intermediate macro group by group,
// rows 0 to 22 within a group, one word a cycle. The word is selected from the
// six macros and registered once, and each lane shifts its own column into its
// delay line and produces one pixel a cycle from row 7 on. Pass information
// travels with the data so that the distortion lanes see it with each pixel.
module ifs_vfilter_array
  import ifs_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       reset,

  // pass start
  input  logic                       start,
  input  logic                       start_slot,
  input  logic [1:0]                 start_hkernel,
  input  logic [1:0]                 start_vkernel,
  input  logic [PHASE_W-1:0]         start_phase,
  input  logic [META_W-1:0]          start_meta,
  output logic                       ready,
  output logic                       near_end,

  // intermediate macro reads
  output logic [5:0]                 rd_enable,
  output logic [6:0]                 rd_addr,
  input  logic [6*INTER_WORD_W-1:0]  rd_data,

  // source read, one cycle ahead of the pixels
  output logic                       src_read,
  output logic [3:0]                 src_row,
  output logic [GROUP_W-1:0]         src_group,
  output logic [META_W-1:0]          src_meta,

  // pixels
  output logic                       out_valid,
  output logic                       out_first,
  output logic                       out_last,
  output logic [GROUP_W-1:0]         out_group,
  output logic [META_W-1:0]          out_meta,
  output logic [LANES*SAMPLE_W-1:0]  out_pixels
);

  localparam int LAST_ROW = WINDOW_ROWS - 1;

  // read issue
  logic active_q;
  logic [4:0] row_q;
  logic [GROUP_W-1:0] group_q;
  logic [5:0] rd_enable_q;
  logic [6:0] rd_addr_q;
  logic [5:0] macro_q;
  logic [META_W-1:0] meta_q;
  logic issue_first;
  logic issue_last_q;
  logic ready_q;
  logic near_end_q;
  logic start_ok;
  logic [4:0] row_next;
  logic [GROUP_W-1:0] group_next;
  logic last_next;
  logic near_end_next;
  logic [2:0] start_macro;
  logic start_clk;
  logic issue_clk;

  // coefficient lookup
  kernel_taps_t taps;
  logic [TAPS_W-1:0] taps_packed;
  logic [TAPS_W-1:0] coef_lookup_q;

  // read data stage
  logic r1_valid_q;
  logic r1_first_q;
  logic r1_last_q;
  logic [4:0] r1_row_q;
  logic [GROUP_W-1:0] r1_group_q;
  logic [5:0] r1_macro_q;
  logic [META_W-1:0] r1_meta_q;
  logic [INTER_WORD_W-1:0] select_word;
  logic [LANES*INTER_W-1:0] select_fields;

  // Registered read word. The stage valids and the read word drive lane
  // ports. They are marked keep so that synthesis names their flops after them
  // rather than after a lane port, where the slice placement would take them
  // for lane registers.
  logic word_clk;
  (* keep *) logic [LANES*INTER_W-1:0] word_q;
  (* keep *) logic r2_valid_q;
  logic r2_first_q;
  logic r2_last_q;
  logic [4:0] r2_row_q;
  logic [GROUP_W-1:0] r2_group_q;
  logic [META_W-1:0] r2_meta_q;

  // lane stages, valid only for output rows
  (* keep *) logic r3_valid_q;
  logic r3_first_q;
  logic r3_last_q;
  logic [3:0] r3_row_q;
  logic [GROUP_W-1:0] r3_group_q;
  logic [META_W-1:0] r3_meta_q;
  (* keep *) logic r4_valid_q;
  logic r4_first_q;
  logic r4_last_q;
  logic [3:0] r4_row_q;
  logic [GROUP_W-1:0] r4_group_q;
  logic [META_W-1:0] r4_meta_q;
  logic r5_valid_q;
  logic r5_first_q;
  logic r5_last_q;
  logic [3:0] r5_row_q;
  logic [GROUP_W-1:0] r5_group_q;
  logic [META_W-1:0] r5_meta_q;
  logic r6_valid_q;
  logic r6_first_q;
  logic r6_last_q;
  logic [GROUP_W-1:0] r6_group_q;
  logic [META_W-1:0] r6_meta_q;

  logic [SAMPLE_W-1:0] lane_pixel [LANES];

  // Pass start. Ready reaches the search control, and from there the start
  // and the coefficient lookup, so we register ready, near end and the last
  // read along with the position they are decoded from.
  assign issue_first = (row_q == 5'd0) && (group_q == '0);
  assign ready = ready_q;
  assign near_end = near_end_q;
  assign start_ok = start && ready_q;
  assign start_macro = 3'(3 * int'(start_slot) + int'(start_hkernel));

  always_comb begin
    if (row_q == 5'(LAST_ROW)) begin
      row_next = 5'd0;
      group_next = group_q + 1'b1;
    end else begin
      row_next = row_q + 5'd1;
      group_next = group_q;
    end
  end

  assign last_next = (row_next == 5'(LAST_ROW)) && (group_next == GROUP_W'(GROUPS - 1));
  assign near_end_next = (group_next == GROUP_W'(GROUPS - 1)) && (row_next >= 5'(LAST_ROW - 1));

  ifs_clock_gate u_cg_issue (.clk(clk), .enable(start_ok || active_q || reset), .test_enable(scan_en), .gclk(issue_clk));

  always_ff @(posedge issue_clk) begin
    if (reset) begin
      active_q <= 1'b0;
      row_q <= '0;
      group_q <= '0;
      rd_enable_q <= '0;
      rd_addr_q <= '0;
      issue_last_q <= 1'b0;
      ready_q <= 1'b1;
      near_end_q <= 1'b1;
    end else if (start_ok) begin
      active_q <= 1'b1;
      row_q <= '0;
      group_q <= '0;
      rd_addr_q <= '0;
      for (int m = 0; m < 6; m++) begin
        rd_enable_q[m] <= (start_macro == 3'(m));
      end
      issue_last_q <= 1'b0;
      ready_q <= 1'b0;
      near_end_q <= 1'b0;
    end else begin
      if (issue_last_q) begin
        active_q <= 1'b0;
        rd_enable_q <= '0;
        ready_q <= 1'b1;
        near_end_q <= 1'b1;
      end else begin
        row_q <= row_next;
        group_q <= group_next;
        rd_addr_q <= (WORD_BEATS == 2) ? {1'b0, row_next, group_next[0]} : {row_next, 2'(int'(group_next) * LANES / 4)};
        issue_last_q <= last_next;
        ready_q <= last_next;
        near_end_q <= near_end_next;
      end
    end
  end

  // pass information and taps, taken at the start
  ifs_clock_gate u_cg_start (.clk(clk), .enable(start_ok), .test_enable(scan_en), .gclk(start_clk));

  always_ff @(posedge start_clk) begin
    meta_q <= start_meta;
    for (int m = 0; m < 6; m++) begin
      macro_q[m] <= (start_macro == 3'(m));
    end
    coef_lookup_q <= taps_packed;
  end

  assign taps = kernel_taps(start_vkernel, start_phase);

  for (genvar t = 0; t < 8; t++) begin : g_pack
    localparam int BITS = int'(TAP_BITS[4*t +: 4]);
    localparam int LSB = int'(TAP_LSB[6*t +: 6]);

    assign taps_packed[LSB +: BITS] = taps[t][BITS:1];
  end

  // read data stage
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= active_q;
    end
  end

  always_ff @(posedge clk) begin
    r1_first_q <= issue_first;
    r1_last_q <= issue_last_q;
    r1_row_q <= row_q;
    r1_group_q <= group_q;
    r1_macro_q <= macro_q;
    r1_meta_q <= meta_q;
  end

  // six to one select of the intermediate words
  always_comb begin
    select_word = '0;
    for (int m = 0; m < 6; m++) begin
      select_word = select_word | (rd_data[m*INTER_WORD_W +: INTER_WORD_W] & {INTER_WORD_W{r1_macro_q[m]}});
    end
  end

  // At eight lanes the macro select would drive 768 inputs of the read
  // select, so it has four copies, one for each quarter of the word, and no
  // copy drives more than 32 inputs. Each copy is its own scalar flop with
  // keep, because synthesis merges equal flops without it.
  if (LANES == 4) begin : g_fields4
    assign select_fields = select_word;
  end else if (LANES == 8) begin : g_fields8
    localparam int SHARE = INTER_WORD_W / 4;

    logic [INTER_WORD_W-1:0] share_word;

    for (genvar c = 0; c < 4; c++) begin : g_share
      logic [5:0] share_select;
      logic [SHARE-1:0] share_bits;

      for (genvar m = 0; m < 6; m++) begin : g_copy
        (* keep *) logic macro_select_q;

        always_ff @(posedge clk) begin
          macro_select_q <= macro_q[m];
        end

        assign share_select[m] = macro_select_q;
      end

      always_comb begin
        share_bits = '0;
        for (int m = 0; m < 6; m++) begin
          share_bits = share_bits | (rd_data[m*INTER_WORD_W + c*SHARE +: SHARE] & {SHARE{share_select[m]}});
        end
      end

      assign share_word[c*SHARE +: SHARE] = share_bits;
    end

    assign select_fields = share_word;
  end else begin : g_fields2
    assign select_fields = r1_group_q[0] ? select_word[63:32] : select_word[31:0];
  end

  ifs_clock_gate u_cg_word (.clk(clk), .enable(r1_valid_q), .test_enable(scan_en), .gclk(word_clk));

  always_ff @(posedge word_clk) begin
    word_q <= select_fields;
  end

  // stage control
  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid_q <= 1'b0;
      r3_valid_q <= 1'b0;
      r4_valid_q <= 1'b0;
      r5_valid_q <= 1'b0;
      r6_valid_q <= 1'b0;
    end else begin
      r2_valid_q <= r1_valid_q;
      r3_valid_q <= r2_valid_q && (r2_row_q >= 5'd7);
      r4_valid_q <= r3_valid_q;
      r5_valid_q <= r4_valid_q;
      r6_valid_q <= r5_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    r2_first_q <= r1_first_q;
    r2_last_q <= r1_last_q;
    r2_row_q <= r1_row_q;
    r2_group_q <= r1_group_q;
    r2_meta_q <= r1_meta_q;
    r3_first_q <= (r2_row_q == 5'd7) && (r2_group_q == '0);
    r3_last_q <= r2_last_q;
    r3_row_q <= 4'(r2_row_q - 5'd7);
    r3_group_q <= r2_group_q;
    r3_meta_q <= r2_meta_q;
    r4_first_q <= r3_first_q;
    r4_last_q <= r3_last_q;
    r4_row_q <= r3_row_q;
    r4_group_q <= r3_group_q;
    r4_meta_q <= r3_meta_q;
    r5_first_q <= r4_first_q;
    r5_last_q <= r4_last_q;
    r5_row_q <= r4_row_q;
    r5_group_q <= r4_group_q;
    r5_meta_q <= r4_meta_q;
    r6_first_q <= r5_first_q;
    r6_last_q <= r5_last_q;
    r6_group_q <= r5_group_q;
    r6_meta_q <= r5_meta_q;
  end

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ifs_vfilter_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .shift(r2_valid_q),
      .pass_token(r2_valid_q && r2_first_q),
      .intermediate(word_q[i*INTER_W +: INTER_W]),
      .coef_lookup(coef_lookup_q),
      .product_load(r3_valid_q),
      .half_load(r4_valid_q),
      .pixel_load(r5_valid_q),
      .pixel(lane_pixel[i])
    );
    assign out_pixels[i*SAMPLE_W +: SAMPLE_W] = lane_pixel[i];
  end

  assign rd_enable = rd_enable_q;
  assign rd_addr = rd_addr_q;

  assign src_read = r5_valid_q;
  assign src_row = r5_row_q;
  assign src_group = r5_group_q;
  assign src_meta = r5_meta_q;

  assign out_valid = r6_valid_q;
  assign out_first = r6_first_q;
  assign out_last = r6_last_q;
  assign out_group = r6_group_q;
  assign out_meta = r6_meta_q;

endmodule
