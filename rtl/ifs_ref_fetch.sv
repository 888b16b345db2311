// Reference window fetch. Window beats arrive on the west port, pass a two-entry
// skid buffer and are written into the reference macro of the window's slot.
// The horizontal passes of the oldest window are issued in kernel order: the
// first one runs on the incoming beats when the array has nothing older left,
// the others read the stored window back once it is complete. At eight lanes a
// word is two beats, and each beat goes to its half of the slot's memory as it
// arrives, so the direct pass pairs the beats itself.
module ifs_ref_fetch
  import ifs_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       port_reset,
  input  logic                       ready_clear,

  // west port
  input  logic                       ref_valid,
  input  logic [63:0]                ref_data,
  input  logic [23:0]                ref_desc,
  input  logic                       ref_last,
  output logic                       ref_ready,
  input  logic                       cfg_valid,

  // window slots
  output logic [1:0]                 win_busy,
  output logic [1:0]                 win_complete,
  output logic [1:0]                 win_wellformed,
  output logic [2*TAG_W-1:0]         win_tag,
  output logic [2*PHASE_W-1:0]       win_phase_y,
  input  logic [1:0]                 win_release,
  output logic                       ref_frame_event,
  output logic                       port_holding,

  // word stream into the horizontal array
  output logic                       h_valid,
  output logic [REF_WORD_W-1:0]      h_word,
  output logic                       h_first,
  output logic                       h_slot,
  output logic [1:0]                 h_kernel,
  output logic [PHASE_W-1:0]         h_phase,
  input  logic                       h_ready
);

  localparam int WORD_W = 6 * SAMPLE_W;
  localparam int DESC_W = TAG_W + 2 * PHASE_W;
  localparam int BEAT_W = 1 + DESC_W + WORD_W;
  localparam int LAST_BEAT = WINDOW_BEATS - 1;
  localparam int WORD_SHARE = WORD_W / 4;
  localparam int ADDR_W = (WORD_BEATS == 2) ? 7 : 8;

  // west port flops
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
  logic pop;

  // framing
  logic expect_first_q;
  logic [6:0] beat_index_q;
  logic write_slot_q;
  logic [6:0] beat_index;
  logic first_pop;
  logic frame_clk;
  logic direct_clk;
  logic stored_clk;
  logic [1:0] busy_q;
  logic [1:0] complete_q;
  logic [1:0] wellformed_q;
  logic [DESC_W-1:0] desc0_q;
  logic [DESC_W-1:0] desc1_q;
  logic [1:0][DESC_W-1:0] desc;
  logic desc0_clk;
  logic desc1_clk;

  // beat register, feeding the macro write and the stream
  logic beat_valid_q;
  logic beat_store_q;
  logic beat_stream_q;
  logic beat_first_q;
  logic beat_last_q;
  logic beat_wellformed_q;
  logic beat_slot_q;
  logic [6:0] beat_index_reg_q;
  logic [WORD_W+PHASE_W-1:0] beat_q;
  logic beat_clk;
  logic beat_hold;
  logic beat_stream_valid;
  logic frame_event_q;

  // horizontal pass issue
  logic issue_slot_q;
  logic [1:0][1:0] next_kernel_q;
  logic direct_active_q;
  logic direct_slot_q;
  logic [6:0] direct_count_q;
  logic direct_start;
  logic direct_beat;
  logic pad_valid;
  logic stream_take;
  logic direct_take;
  logic stored_active_q;
  logic stored_slot_q;
  logic [1:0] stored_kernel_q;
  logic [6:0] stored_count_q;
  logic stored_ready;
  logic stored_start;
  logic read_issue;
  logic read_first_q;
  logic [1:0] read_kernel_q;

  logic [4*WORD_BEATS:0] read_pending;
  logic [4*WORD_BEATS:0] read_slot;

  // reference macros
  logic [1:0][WORD_BEATS-1:0] ram_ce;
  logic [1:0] ram_we;
  logic [1:0][7:0] ram_addr;
  logic [1:0][64*WORD_BEATS-1:0] ram_rdata;
  logic [REF_WORD_W-1:0] read_word;
  logic [DESC_W-1:0] read_desc;
  logic [63:0] ram_wdata;

  // The west pins go straight into their flops. A beat is taken when valid
  // was high while ready was, so ready is copied alongside rather than gated in.
  always_ff @(posedge clk) begin
    port_valid_raw_q <= ref_valid;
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
    port_beat_q <= {ref_last, ref_desc, ref_data[WORD_W-1:0]};
  end

  // Skid buffer: the head is the oldest entry, or the port flop itself when
  // the buffer is empty. Ready is registered, so it stays high only while the
  // buffer can take every beat still in flight. A full buffer therefore never
  // has a beat in the port flop behind it.
  assign head_valid = (skid_count_q != 2'd0) || port_valid;
  assign head_beat = (skid_count_q != 2'd0) ? skid0_q : port_beat_q;

  always_comb begin
    skid_count_d = skid_count_q;
    skid0_load = 1'b0;
    skid1_load = 1'b0;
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

  // Entry 0 loads from entry 1 only when the buffer is full, so the data
  // select follows the count alone. Pop reaches only the clock gate, and the
  // wide select stays off the pop path.
  assign skid0_d = (skid_count_q == 2'd2) ? skid1_q : port_beat_q;

  ifs_clock_gate u_cg_skid0 (.clk(clk), .enable(skid0_load), .test_enable(scan_en), .gclk(skid0_clk));
  ifs_clock_gate u_cg_skid1 (.clk(clk), .enable(skid1_load), .test_enable(scan_en), .gclk(skid1_clk));

  always_ff @(posedge skid0_clk) begin
    skid0_q <= skid0_d;
  end

  always_ff @(posedge skid1_clk) begin
    skid1_q <= port_beat_q;
  end

  assign ref_ready = ready_q;
  assign port_holding = head_valid;

  // Framing. A window takes its slot with its first beat and waits there
  // while the slot still holds an older window.
  assign beat_stream_valid = beat_valid_q && beat_stream_q;
  assign beat_hold = beat_stream_valid && !h_ready;
  assign pop = head_valid && !beat_hold && (!expect_first_q || !busy_q[write_slot_q]);
  assign beat_index = expect_first_q ? 7'd0 : beat_index_q;
  assign first_pop = pop && expect_first_q;

  ifs_clock_gate u_cg_frame (.clk(clk), .enable(pop || port_reset), .test_enable(scan_en), .gclk(frame_clk));

  always_ff @(posedge frame_clk) begin
    if (port_reset) begin
      expect_first_q <= 1'b1;
      beat_index_q <= '0;
      write_slot_q <= 1'b0;
    end else begin
      expect_first_q <= head_beat[BEAT_W-1];
      beat_index_q <= (beat_index == 7'(WINDOW_BEATS)) ? beat_index : beat_index + 7'd1;
      if (head_beat[BEAT_W-1]) begin
        write_slot_q <= !write_slot_q;
      end
    end
  end

  // beat register
  assign direct_start = first_pop && (issue_slot_q == write_slot_q) && !stored_active_q;
  assign direct_beat = direct_start || (direct_active_q && (direct_slot_q == write_slot_q) && !expect_first_q);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      beat_valid_q <= 1'b0;
    end else if (!beat_hold) begin
      beat_valid_q <= pop;
    end
  end

  ifs_clock_gate u_cg_beat (.clk(clk), .enable(pop), .test_enable(scan_en), .gclk(beat_clk));

  always_ff @(posedge beat_clk) begin
    beat_q <= head_beat[WORD_W+PHASE_W-1:0];
    beat_store_q <= (beat_index < 7'(WINDOW_BEATS));
    beat_stream_q <= (WORD_BEATS == 1) ? (direct_beat && (beat_index < 7'(WINDOW_BEATS))) : g_two_beats.stream_next;
    beat_first_q <= expect_first_q;
    beat_last_q <= head_beat[BEAT_W-1];
    beat_wellformed_q <= (beat_index == 7'(LAST_BEAT));
    beat_slot_q <= write_slot_q;
    beat_index_reg_q <= beat_index;
  end

  // At two beats a word, the direct pass holds each even beat of the window
  // and hands on the word with the odd beat that follows. The pair is found by
  // the beat index, which restarts with every window, so an even last beat is
  // overwritten by the next window's beat 0 and never completes a word. Each
  // beat is written to its half of the slot's memory, at word b/2, as it
  // leaves the beat register, and a stored read enables both halves.
  if (WORD_BEATS == 2) begin : g_two_beats
    logic stream_next;
    logic beat_pair_q;
    logic pair_clk;
    logic [WORD_W+PHASE_W-1:0] pair_q;
    logic direct_first_q;
    logic [3:0] half_ce;
    logic [15:0] half_addr;

    assign stream_next = direct_beat && (beat_index < 7'(WINDOW_BEATS)) && beat_index[0];

    always_ff @(posedge beat_clk) begin
      beat_pair_q <= direct_beat && (beat_index < 7'(WINDOW_BEATS)) && !beat_index[0];
    end

    ifs_clock_gate u_cg_pair (.clk(clk), .enable(beat_valid_q && beat_pair_q), .test_enable(scan_en), .gclk(pair_clk));

    always_ff @(posedge pair_clk) begin
      pair_q <= beat_q;
    end

    // After a one-beat window the first word of the direct pass is a pad, so
    // the first flag follows the pass and not the beats.
    always_ff @(posedge direct_clk) begin
      if (port_reset) begin
        direct_first_q <= 1'b0;
      end else begin
        direct_first_q <= direct_start;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_half
      logic slot_read;

      assign slot_read = read_issue && (stored_slot_q == 1'(s));
      assign half_ce[2*s +: 2] = {(ram_we[s] && beat_index_reg_q[0]) || slot_read, (ram_we[s] && !beat_index_reg_q[0]) || slot_read};
      assign half_addr[8*s +: 8] = ram_we[s] ? {2'b0, beat_index_reg_q[6:1]} : {1'b0, stored_count_q};
    end
  end else begin : g_two_beats
    // At one beat a word these names are constants, and the statements that
    // read them select the one-beat logic. Any signal declared outside these
    // blocks changes the four-lane netlist, so none is.
    localparam logic stream_next = 1'b0;
    localparam logic [WORD_W+PHASE_W-1:0] pair_q = '0;
    localparam logic direct_first_q = 1'b0;
    localparam logic [2*WORD_BEATS-1:0] half_ce = '0;
    localparam logic [15:0] half_addr = '0;
  end

  // descriptor, taken with the first beat
  ifs_clock_gate u_cg_desc0 (.clk(clk), .enable(first_pop && !write_slot_q), .test_enable(scan_en), .gclk(desc0_clk));
  ifs_clock_gate u_cg_desc1 (.clk(clk), .enable(first_pop && write_slot_q), .test_enable(scan_en), .gclk(desc1_clk));

  always_ff @(posedge desc0_clk) begin
    desc0_q <= head_beat[WORD_W +: DESC_W];
  end

  always_ff @(posedge desc1_clk) begin
    desc1_q <= head_beat[WORD_W +: DESC_W];
  end

  assign desc[0] = desc0_q;
  assign desc[1] = desc1_q;

  // slot state
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (port_reset) begin
        busy_q[s] <= 1'b0;
        complete_q[s] <= 1'b0;
        wellformed_q[s] <= 1'b0;
      end else if (win_release[s]) begin
        busy_q[s] <= 1'b0;
        complete_q[s] <= 1'b0;
      end else if (first_pop && (write_slot_q == 1'(s))) begin
        busy_q[s] <= 1'b1;
        complete_q[s] <= 1'b0;
      end else if (beat_valid_q && !beat_hold && beat_last_q && (beat_slot_q == 1'(s))) begin
        complete_q[s] <= 1'b1;
        wellformed_q[s] <= beat_wellformed_q;
      end
    end

    assign win_busy[s] = busy_q[s];
    assign win_complete[s] = complete_q[s];
    assign win_wellformed[s] = wellformed_q[s];
    assign win_tag[s*TAG_W +: TAG_W] = desc[s][2*PHASE_W +: TAG_W];
    assign win_phase_y[s*PHASE_W +: PHASE_W] = desc[s][PHASE_W +: PHASE_W];
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      frame_event_q <= 1'b0;
    end else begin
      frame_event_q <= beat_valid_q && !beat_hold && beat_last_q && !beat_wellformed_q;
    end
  end

  assign ref_frame_event = frame_event_q;

  // Horizontal pass issue, oldest window first. A direct pass that loses
  // beats to an early last is padded to its full length so that the array
  // always sees PASS_WORDS words a pass.
  assign pad_valid = direct_active_q && complete_q[direct_slot_q] && !beat_stream_valid;
  assign stream_take = h_valid && h_ready;
  assign direct_take = stream_take && !read_pending[4];
  assign stored_ready = busy_q[issue_slot_q] && complete_q[issue_slot_q] && (next_kernel_q[issue_slot_q] != 2'd3);
  assign stored_start = stored_ready && !direct_active_q && !stored_active_q;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      issue_slot_q <= 1'b0;
      next_kernel_q[0] <= '0;
      next_kernel_q[1] <= '0;
      stored_active_q <= 1'b0;
      stored_slot_q <= 1'b0;
      stored_kernel_q <= '0;
    end else begin
      if (stored_start) begin
        next_kernel_q[issue_slot_q] <= next_kernel_q[issue_slot_q] + 2'd1;
      end
      if (first_pop) begin
        next_kernel_q[write_slot_q] <= direct_start ? 2'd1 : 2'd0;
      end

      if (stored_start && (next_kernel_q[issue_slot_q] == 2'd2)) begin
        issue_slot_q <= !issue_slot_q;
      end

      if (stored_start) begin
        stored_active_q <= 1'b1;
        stored_slot_q <= issue_slot_q;
        stored_kernel_q <= next_kernel_q[issue_slot_q];
      end else if (read_issue && (stored_count_q == 7'(PASS_WORDS - 1))) begin
        stored_active_q <= 1'b0;
      end
    end
  end

  // direct pass on the incoming beats
  ifs_clock_gate u_cg_direct (.clk(clk), .enable(direct_start || direct_take || port_reset), .test_enable(scan_en), .gclk(direct_clk));

  always_ff @(posedge direct_clk) begin
    if (port_reset) begin
      direct_active_q <= 1'b0;
      direct_slot_q <= 1'b0;
      direct_count_q <= '0;
    end else if (direct_start) begin
      direct_active_q <= 1'b1;
      direct_slot_q <= write_slot_q;
      direct_count_q <= '0;
    end else begin
      direct_count_q <= direct_count_q + 7'd1;
      if (direct_count_q == 7'(PASS_WORDS - 1)) begin
        direct_active_q <= 1'b0;
      end
    end
  end

  // stored reads, one word a cycle at four and eight lanes and every other cycle at two
  if (LANES != 2) begin : g_pace4
    assign read_issue = stored_active_q;
  end else begin : g_pace2
    logic pace_q;

    always_ff @(posedge clk) begin
      if (port_reset) begin
        pace_q <= 1'b0;
      end else begin
        pace_q <= stored_active_q && !pace_q;
      end
    end

    assign read_issue = stored_active_q && !pace_q;
  end

  ifs_clock_gate u_cg_stored (.clk(clk), .enable(stored_start || read_issue || port_reset), .test_enable(scan_en), .gclk(stored_clk));

  always_ff @(posedge stored_clk) begin
    if (port_reset) begin
      stored_count_q <= '0;
    end else if (stored_start) begin
      stored_count_q <= '0;
    end else begin
      stored_count_q <= stored_count_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_first_q <= (stored_count_q == 7'd0);
    read_kernel_q <= stored_kernel_q;
  end

  // The stored-read select and slot drive every bit of the word mux. We keep
  // five copies of each, one for each quarter of a beat's samples and one for
  // the control fields, so that no copy drives more than about 16 mux inputs.
  // Each copy is its own scalar flop with keep, because synthesis folds equal
  // bits of one vector register and merges equal flops without it.
  for (genvar c = 0; c < 5; c++) begin : g_read_copy
    (* keep *) logic read_pending_q;
    (* keep *) logic read_slot_q;

    always_ff @(posedge clk) begin
      if (port_reset) begin
        read_pending_q <= 1'b0;
      end else begin
        read_pending_q <= read_issue;
      end
    end

    always_ff @(posedge clk) begin
      read_slot_q <= stored_slot_q;
    end

    assign read_pending[c] = read_pending_q;
    assign read_slot[c] = read_slot_q;
  end

  // the quarters of the odd beat at two beats a word
  for (genvar c = 0; c < 4 * (WORD_BEATS - 1); c++) begin : g_read_copy_high
    (* keep *) logic read_pending_q;
    (* keep *) logic read_slot_q;

    always_ff @(posedge clk) begin
      if (port_reset) begin
        read_pending_q <= 1'b0;
      end else begin
        read_pending_q <= read_issue;
      end
    end

    always_ff @(posedge clk) begin
      read_slot_q <= stored_slot_q;
    end

    assign read_pending[5 + c] = read_pending_q;
    assign read_slot[5 + c] = read_slot_q;
  end

  // Stream into the horizontal array. At two beats a word the direct word is
  // the held even beat below the odd beat in the beat register.
  for (genvar c = 0; c < 4; c++) begin : g_word
    localparam int LSB = c * WORD_SHARE;

    assign read_word[LSB +: WORD_SHARE] = read_slot[c] ? ram_rdata[1][LSB +: WORD_SHARE] : ram_rdata[0][LSB +: WORD_SHARE];
    assign h_word[LSB +: WORD_SHARE] = read_pending[c] ? read_word[LSB +: WORD_SHARE] : ((WORD_BEATS == 1) ? beat_q[LSB +: WORD_SHARE] : g_two_beats.pair_q[LSB +: WORD_SHARE]);
  end

  for (genvar c = 0; c < 4 * (WORD_BEATS - 1); c++) begin : g_word_high
    localparam int LSB = c * WORD_SHARE;

    assign read_word[WORD_W + LSB +: WORD_SHARE] = read_slot[5 + c] ? ram_rdata[1][64 + LSB +: WORD_SHARE] : ram_rdata[0][64 + LSB +: WORD_SHARE];
    assign h_word[WORD_W + LSB +: WORD_SHARE] = read_pending[5 + c] ? read_word[WORD_W + LSB +: WORD_SHARE] : beat_q[LSB +: WORD_SHARE];
  end

  assign read_desc = read_slot[4] ? desc1_q : desc0_q;

  assign h_valid = read_pending[4] || beat_stream_valid || pad_valid;
  assign h_first = read_pending[4] ? read_first_q : ((WORD_BEATS == 1) ? (beat_stream_valid && beat_first_q) : g_two_beats.direct_first_q);
  assign h_slot = read_pending[4] ? read_slot[4] : direct_slot_q;
  assign h_kernel = read_pending[4] ? read_kernel_q : 2'd0;
  assign h_phase = read_pending[4] ? read_desc[PHASE_W-1:0] : ((WORD_BEATS == 1) ? beat_q[WORD_W +: PHASE_W] : g_two_beats.pair_q[WORD_W +: PHASE_W]);

  // reference memories, one a slot
  assign ram_wdata = {{(64 - WORD_W){1'b0}}, beat_q[WORD_W-1:0]};

  for (genvar s = 0; s < 2; s++) begin : g_ram
    assign ram_we[s] = beat_valid_q && !beat_hold && beat_store_q && (beat_slot_q == 1'(s));
    assign ram_ce[s] = (WORD_BEATS == 1) ? WORD_BEATS'(ram_we[s] || (read_issue && (stored_slot_q == 1'(s)))) : g_two_beats.half_ce[WORD_BEATS*s +: WORD_BEATS];
    assign ram_addr[s] = (WORD_BEATS == 1) ? (ram_we[s] ? {1'b0, beat_index_reg_q} : {1'b0, stored_count_q}) : g_two_beats.half_addr[8*s +: 8];

    ifs_sram_ref u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(ram_ce[s]),
      .we(ram_we[s]),
      .addr(ram_addr[s][ADDR_W-1:0]),
      .wdata(ram_wdata),
      .rdata(ram_rdata[s])
    );
  end

endmodule
