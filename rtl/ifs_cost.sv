// Distortion and cost. Source blocks arrive on the north port, pass a two-entry
// skid buffer and are stored in the source register file, two blocks by half in
// arrival order. During a vertical pass each pixel meets its source sample in a
// distortion lane, and the squares are summed into an accumulator that starts
// from lambda times the pair's rate. The stage compare keeps the cheapest pair,
// reports the stage-1 horizontal winner and gives the block's result.
module ifs_cost
  import ifs_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       port_reset,
  input  logic                       ready_clear,
  input  logic                       reset,

  // north port
  input  logic                       src_valid,
  input  logic [63:0]                src_data,
  input  logic                       src_last,
  output logic                       src_ready,
  input  logic                       cfg_valid,

  // source blocks held
  output logic [1:0]                 src_busy,
  output logic [1:0]                 src_complete,
  output logic [1:0]                 src_wellformed,
  output logic [2*TAG_W-1:0]         src_tag,
  input  logic [1:0]                 src_release,
  output logic                       src_frame_event,
  output logic                       port_holding,

  // source read, one cycle ahead of the pixels
  input  logic                       rd_valid,
  input  logic [3:0]                 rd_row,
  input  logic [GROUP_W-1:0]         rd_group,
  input  logic [META_W-1:0]          rd_meta,

  // pixels of the vertical array
  input  logic                       pix_valid,
  input  logic                       pix_first,
  input  logic                       pix_last,
  input  logic [GROUP_W-1:0]         pix_group,
  input  logic [META_W-1:0]          pix_meta,
  input  logic [LANES*SAMPLE_W-1:0]  pixels,

  // rate of the pass being started
  input  logic                       pass_start,
  input  logic [3:0]                 pass_pair,
  input  logic [LAMBDA_W-1:0]        cfg_lambda,
  input  logic [PAIRS*RATE_W-1:0]    cfg_rate,

  // stage decisions
  output logic                       hstar_valid,
  output logic [1:0]                 hstar,
  output logic                       final_valid,
  output logic [3:0]                 final_pair,
  output logic [COST_W-1:0]          final_cost,
  output logic                       final_slot
);

  localparam int SQUARE_W = 2 * SAMPLE_W;
  localparam int PART_W = SQUARE_W + 2;
  localparam int SUM_W = (LANES == 8) ? 2 * PART_W : PART_W;
  localparam int READ_ADDR_W = (WORD_BEATS == 2) ? 6 : 7;
  localparam int ACC_W = 29;
  localparam int BEAT_W = 65;

  // north port flops
  logic port_valid_raw_q;
  logic ready_last_q;
  logic port_valid;
  logic [BEAT_W-1:0] port_beat_q;
  logic ready_q;

  // skid buffer
  logic [1:0] skid_count_q;
  logic [BEAT_W-1:0] skid0_q;
  logic [BEAT_W-1:0] skid1_q;
  logic [1:0] skid_count_d;
  logic skid0_load;
  logic skid1_load;
  logic skid0_clk;
  logic skid1_clk;
  logic [BEAT_W-1:0] skid0_d;
  logic head_valid;
  logic [BEAT_W-1:0] head_beat;
  logic [63:0] head_data;
  logic head_last;
  logic pop;

  // framing
  logic expect_first_q;
  logic [6:0] beat_index_q;
  logic write_half_q;
  logic [6:0] beat_index;
  logic [TAG_W-1:0] head_tag;
  logic [1:0] busy_q;
  logic [1:0] complete_q;
  logic [1:0] wellformed_q;
  logic [TAG_W-1:0] tag0_q;
  logic [TAG_W-1:0] tag1_q;
  logic tag0_clk;
  logic tag1_clk;
  logic first_pop;
  logic frame_clk;

  // register file write
  logic store_valid_q;
  logic [6:0] store_addr_q;
  logic [63:0] store_data_q;
  logic store_last_q;
  logic store_wellformed_q;
  logic store_half_q;
  logic store_clk;
  logic frame_event_q;

  // register file read
  logic [READ_ADDR_W-1:0] read_addr;
  logic [SRC_WORD_W-1:0] source_word;
  logic [SRC_WORD_W/16*SAMPLE_W-1:0] source_samples;

  // distortion pipeline
  logic [SQUARE_W-1:0] lane_square [LANES];
  logic [SAMPLE_W-1:0] lane_source [LANES];
  logic a_valid_q;
  logic a_first_q;
  logic a_last_q;
  logic [META_W-1:0] a_meta_q;
  logic b_valid_q;
  logic b_first_q;
  logic b_last_q;
  logic [META_W-1:0] b_meta_q;
  logic c_valid_q;
  logic c_first_q;
  logic c_last_q;
  logic [META_W-1:0] c_meta_q;
  logic d_valid_q;
  logic d_last_q;
  logic [META_W-1:0] d_meta_q;
  logic sum_clk;
  logic [SUM_W-1:0] sum_q;
  logic [SUM_W-1:0] sum_d;
  logic acc_clk;
  logic [ACC_W-1:0] acc_q;
  logic [ACC_W-1:0] acc_base;

  // rate times lambda
  logic rate_step1_q;
  logic rate_step2_q;
  logic rate_step3_q;
  logic rate_pair_clk;
  logic rate_sel_clk;
  logic rate_part_clk;
  logic rate_cost_clk;
  logic [3:0] rate_pair_q;
  logic [RATE_W-1:0] rate_sel_q;
  logic [LAMBDA_W+5:0] rate_low_q;
  logic [LAMBDA_W+5:0] rate_high_q;
  logic [ACC_W-1:0] rate_cost_q;
  logic [LAMBDA_W+5:0] rate_low;
  logic [LAMBDA_W+5:0] rate_high;
  logic [ACC_W-1:0] rate_product;

  // compare
  logic pass_end;
  logic better;
  logic best_clk;
  logic final_clk;
  logic [ACC_W-1:0] best_q;
  logic [3:0] best_pair_q;
  logic hstar_valid_q;
  logic [1:0] hstar_q;
  logic final_valid_q;
  logic [3:0] final_pair_q;
  logic [ACC_W-1:0] final_cost_q;
  logic final_slot_q;
  logic [3:0] d_pair;
  logic [2:0] d_pass;

  // The north pins go straight into their flops. A beat is taken when valid
  // was high while ready was, so ready is copied alongside rather than gated in.
  always_ff @(posedge clk) begin
    port_valid_raw_q <= src_valid;
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready_last_q <= 1'b0;
    end else begin
      ready_last_q <= ready_q;
    end
  end

  assign port_valid = port_valid_raw_q && ready_last_q;

  always_ff @(posedge clk) begin
    port_beat_q <= {src_last, src_data};
  end

  // Skid buffer: the head is the oldest entry, or the port flop itself when
  // the buffer is empty. Ready is registered, so it stays high only while the
  // buffer can take every beat still in flight. A full buffer therefore never
  // has a beat in the port flop behind it.
  assign head_valid = (skid_count_q != 2'd0) || port_valid;
  assign head_beat = (skid_count_q != 2'd0) ? skid0_q : port_beat_q;
  assign head_data = head_beat[63:0];
  assign head_last = head_beat[64];

  always_comb begin
    skid_count_d = skid_count_q;
    skid0_load = 1'b0;
    skid1_load = 1'b0;
    skid0_d = port_beat_q;
    case (skid_count_q)
      2'd0: begin
        if (port_valid && !pop) begin
          skid0_load = 1'b1;
          skid_count_d = 2'd1;
        end
      end
      2'd1: begin
        if (pop && port_valid) begin
          skid0_load = 1'b1;
        end else if (pop) begin
          skid_count_d = 2'd0;
        end else if (port_valid) begin
          skid1_load = 1'b1;
          skid_count_d = 2'd2;
        end
      end
      default: begin
        if (pop) begin
          skid0_load = 1'b1;
          skid0_d = skid1_q;
          skid_count_d = 2'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      skid_count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_d;
      ready_q <= cfg_valid && !ready_clear && ((skid_count_d + 2'(ready_q)) <= 2'd1);
    end
  end

  ifs_clock_gate u_cg_skid0 (.clk(clk), .enable(skid0_load), .test_enable(scan_en), .gclk(skid0_clk));
  ifs_clock_gate u_cg_skid1 (.clk(clk), .enable(skid1_load), .test_enable(scan_en), .gclk(skid1_clk));

  always_ff @(posedge skid0_clk) begin
    skid0_q <= skid0_d;
  end

  always_ff @(posedge skid1_clk) begin
    skid1_q <= port_beat_q;
  end

  assign src_ready = ready_q;
  assign port_holding = head_valid;

  // framing: a block is every beat up to its last, and only the first 64 are stored
  assign pop = head_valid && (!expect_first_q || !busy_q[write_half_q]);
  assign beat_index = expect_first_q ? 7'd0 : beat_index_q;
  assign first_pop = pop && expect_first_q;
  assign head_tag = {head_data[45:42], head_data[31:26], head_data[15:10]};

  ifs_clock_gate u_cg_frame (.clk(clk), .enable(pop || port_reset), .test_enable(scan_en), .gclk(frame_clk));

  always_ff @(posedge frame_clk) begin
    if (port_reset) begin
      expect_first_q <= 1'b1;
      beat_index_q <= '0;
      write_half_q <= 1'b0;
    end else begin
      expect_first_q <= head_last;
      beat_index_q <= (beat_index == 7'd64) ? beat_index : beat_index + 7'd1;
      if (head_last) begin
        write_half_q <= !write_half_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      store_valid_q <= 1'b0;
      store_last_q <= 1'b0;
      frame_event_q <= 1'b0;
    end else begin
      store_valid_q <= pop && (beat_index < 7'd64);
      store_last_q <= pop && head_last;
      frame_event_q <= store_last_q && !store_wellformed_q;
    end
  end

  ifs_clock_gate u_cg_store (.clk(clk), .enable(pop), .test_enable(scan_en), .gclk(store_clk));

  always_ff @(posedge store_clk) begin
    store_addr_q <= {write_half_q, beat_index[5:0]};
    store_data_q <= head_data;
    store_wellformed_q <= (beat_index == 7'd63);
    store_half_q <= write_half_q;
  end

  // per-half state
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (port_reset) begin
        busy_q[h] <= 1'b0;
        complete_q[h] <= 1'b0;
        wellformed_q[h] <= 1'b0;
      end else if (src_release[h]) begin
        busy_q[h] <= 1'b0;
        complete_q[h] <= 1'b0;
      end else if (first_pop && (write_half_q == 1'(h))) begin
        busy_q[h] <= 1'b1;
        complete_q[h] <= 1'b0;
      end else if (store_last_q && (store_half_q == 1'(h))) begin
        complete_q[h] <= 1'b1;
        wellformed_q[h] <= store_wellformed_q;
      end
    end

    assign src_busy[h] = busy_q[h];
    assign src_complete[h] = complete_q[h];
    assign src_wellformed[h] = wellformed_q[h];
  end

  ifs_clock_gate u_cg_tag0 (.clk(clk), .enable(first_pop && !write_half_q), .test_enable(scan_en), .gclk(tag0_clk));
  ifs_clock_gate u_cg_tag1 (.clk(clk), .enable(first_pop && write_half_q), .test_enable(scan_en), .gclk(tag1_clk));

  always_ff @(posedge tag0_clk) begin
    tag0_q <= head_tag;
  end

  always_ff @(posedge tag1_clk) begin
    tag1_q <= head_tag;
  end

  assign src_tag = {tag1_q, tag0_q};
  assign src_frame_event = frame_event_q;

  // source register file
  assign read_addr = (WORD_BEATS == 2) ? READ_ADDR_W'({rd_meta[META_HALF], rd_row, rd_group[0]}) : READ_ADDR_W'({rd_meta[META_HALF], rd_row, 2'(int'(rd_group) * LANES / 4)});

  ifs_sram_src u_source (
    .clk(clk),
    .scan_en(scan_en),
    .wen(store_valid_q),
    .waddr(store_addr_q),
    .wdata(store_data_q),
    .ren(rd_valid),
    .raddr(read_addr),
    .rdata(source_word)
  );

  for (genvar j = 0; j < SRC_WORD_W / 16; j++) begin : g_field
    assign source_samples[j*SAMPLE_W +: SAMPLE_W] = source_word[16*j +: SAMPLE_W];
  end

  // distortion lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    if (LANES == 4) begin : g_src4
      assign lane_source[i] = source_samples[i*SAMPLE_W +: SAMPLE_W];
    end else if (LANES == 8) begin : g_src8
      assign lane_source[i] = source_samples[i*SAMPLE_W +: SAMPLE_W];
    end else begin : g_src2
      assign lane_source[i] = pix_group[0] ? source_samples[(i+2)*SAMPLE_W +: SAMPLE_W] : source_samples[i*SAMPLE_W +: SAMPLE_W];
    end

    ifs_ssd_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .diff_load(pix_valid),
      .square_load(a_valid_q),
      .pixel(pixels[i*SAMPLE_W +: SAMPLE_W]),
      .source(lane_source[i]),
      .square(lane_square[i])
    );
  end

  // stage control
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      d_valid_q <= 1'b0;
    end else begin
      a_valid_q <= pix_valid;
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
      d_valid_q <= c_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    a_first_q <= pix_first;
    a_last_q <= pix_last;
    a_meta_q <= pix_meta;
    b_first_q <= a_first_q;
    b_last_q <= a_last_q;
    b_meta_q <= a_meta_q;
    c_first_q <= b_first_q;
    c_last_q <= b_last_q;
    c_meta_q <= b_meta_q;
    d_last_q <= c_last_q;
    d_meta_q <= c_meta_q;
  end

  // Lane sum. A sum of eight squares would not fit the stage, so at eight
  // lanes the stage keeps two sums of four lanes and the accumulation adds
  // both, which is one more adder level ahead of its carry chain.
  always_comb begin
    sum_d = '0;
    if (LANES == 8) begin
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 4; i++) begin
          sum_d[h*PART_W +: PART_W] = sum_d[h*PART_W +: PART_W] + PART_W'(lane_square[4*h+i]);
        end
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        sum_d = sum_d + SUM_W'(lane_square[i]);
      end
    end
  end

  ifs_clock_gate u_cg_sum (.clk(clk), .enable(b_valid_q), .test_enable(scan_en), .gclk(sum_clk));

  always_ff @(posedge sum_clk) begin
    sum_q <= sum_d;
  end

  // accumulation, starting from the rate term
  assign acc_base = c_first_q ? rate_cost_q : acc_q;

  ifs_clock_gate u_cg_acc (.clk(clk), .enable(c_valid_q), .test_enable(scan_en), .gclk(acc_clk));

  always_ff @(posedge acc_clk) begin
    if (LANES == 8) begin
      acc_q <= acc_base + ACC_W'(sum_q[0 +: PART_W]) + ACC_W'(sum_q[SUM_W-PART_W +: PART_W]);
    end else begin
      acc_q <= acc_base + ACC_W'(sum_q);
    end
  end

  // Rate term of the pass: the pair is taken at the start, the rate one cycle
  // later, lambda one more cycle later, and the product is complete after a
  // third. Search control holds the configuration copy still until then.
  always_ff @(posedge clk) begin
    if (reset) begin
      rate_step1_q <= 1'b0;
      rate_step2_q <= 1'b0;
      rate_step3_q <= 1'b0;
    end else begin
      rate_step1_q <= pass_start;
      rate_step2_q <= rate_step1_q;
      rate_step3_q <= rate_step2_q;
    end
  end

  ifs_clock_gate u_cg_rate_pair (.clk(clk), .enable(pass_start), .test_enable(scan_en), .gclk(rate_pair_clk));
  ifs_clock_gate u_cg_rate_sel (.clk(clk), .enable(rate_step1_q), .test_enable(scan_en), .gclk(rate_sel_clk));
  ifs_clock_gate u_cg_rate_part (.clk(clk), .enable(rate_step2_q), .test_enable(scan_en), .gclk(rate_part_clk));
  ifs_clock_gate u_cg_rate_cost (.clk(clk), .enable(rate_step3_q), .test_enable(scan_en), .gclk(rate_cost_clk));

  always_ff @(posedge rate_pair_clk) begin
    rate_pair_q <= pass_pair;
  end

  always_ff @(posedge rate_sel_clk) begin
    rate_sel_q <= cfg_rate[int'(rate_pair_q) * RATE_W +: RATE_W];
  end

  // lambda times the rate in two halves, then their sum
  assign rate_low = cfg_lambda * rate_sel_q[5:0];
  assign rate_high = cfg_lambda * rate_sel_q[RATE_W-1:6];

  always_ff @(posedge rate_part_clk) begin
    rate_low_q <= rate_low;
    rate_high_q <= rate_high;
  end

  assign rate_product = ACC_W'(rate_low_q) + (ACC_W'(rate_high_q) << 6);

  always_ff @(posedge rate_cost_clk) begin
    rate_cost_q <= rate_product;
  end

  // stage compare; a later pair replaces the best only when strictly cheaper
  assign d_pair = d_meta_q[META_PAIR +: 4];
  assign d_pass = d_meta_q[META_PASS +: 3];
  assign pass_end = d_valid_q && d_last_q;
  assign better = (d_pass == 3'd0) || (acc_q < best_q);

  ifs_clock_gate u_cg_best (.clk(clk), .enable(pass_end && better), .test_enable(scan_en), .gclk(best_clk));

  always_ff @(posedge best_clk) begin
    best_q <= acc_q;
    best_pair_q <= d_pair;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hstar_valid_q <= 1'b0;
      final_valid_q <= 1'b0;
    end else begin
      hstar_valid_q <= pass_end && (d_pass == 3'd2);
      final_valid_q <= pass_end && (d_pass == 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    hstar_q <= better ? d_pair[1:0] : best_pair_q[1:0];
  end

  ifs_clock_gate u_cg_final (.clk(clk), .enable(pass_end && (d_pass == 3'd4)), .test_enable(scan_en), .gclk(final_clk));

  always_ff @(posedge final_clk) begin
    final_pair_q <= better ? d_pair : best_pair_q;
    final_cost_q <= better ? acc_q : best_q;
    final_slot_q <= d_meta_q[META_SLOT];
  end

  assign hstar_valid = hstar_valid_q;
  assign hstar = hstar_q;
  assign final_valid = final_valid_q;
  assign final_pair = final_pair_q;
  assign final_cost = COST_W'(final_cost_q);
  assign final_slot = final_slot_q;

endmodule
