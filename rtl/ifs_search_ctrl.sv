// Search control. Windows are taken in arrival order and paired by tag with
// the oldest complete source block. A well-formed pair runs five vertical
// passes, the stage-2 pair waiting for the stage-1 winner; any other outcome
// is answered as malformed in window order. Results go through a two-entry
// FIFO to the east port, whose output register loads on res_ready.
module ifs_search_ctrl
  import ifs_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       reset,
  input  logic                       port_reset,
  input  logic                       valid_clear,

  // windows
  input  logic [1:0]                 win_busy,
  input  logic [1:0]                 win_complete,
  input  logic [1:0]                 win_wellformed,
  input  logic [2*TAG_W-1:0]         win_tag,
  input  logic [2*PHASE_W-1:0]       win_phase_y,
  output logic [1:0]                 win_release,

  // source blocks
  input  logic [1:0]                 src_busy,
  input  logic [1:0]                 src_complete,
  input  logic [1:0]                 src_wellformed,
  input  logic [2*TAG_W-1:0]         src_tag,
  output logic [1:0]                 src_release,

  // horizontal passes written
  input  logic                       hdone_valid,
  input  logic                       hdone_slot,
  input  logic [1:0]                 hdone_kernel,

  // vertical pass start
  input  logic                       v_ready,
  input  logic                       v_near_end,
  output logic                       v_start,
  output logic                       v_slot,
  output logic [1:0]                 v_hkernel,
  output logic [1:0]                 v_vkernel,
  output logic [PHASE_W-1:0]         v_phase,
  output logic [META_W-1:0]          v_meta,
  output logic [3:0]                 v_pair,

  // stage decisions
  input  logic                       hstar_valid,
  input  logic [1:0]                 hstar,
  input  logic                       final_valid,
  input  logic [3:0]                 final_pair,
  input  logic [COST_W-1:0]          final_cost,
  input  logic                       final_slot,

  // configuration and status
  output logic                       cfg_allow,
  output logic                       tag_mismatch_event,
  input  logic                       ref_holding,
  input  logic                       src_holding,
  output logic                       core_busy,

  // east port
  output logic                       res_valid,
  output logic [63:0]                res_data,
  input  logic                       res_ready
);

  typedef enum logic [1:0] {
    PAIR = 2'd0,
    START = 2'd1,
    RUN = 2'd2,
    ANSWER = 2'd3
  } seq_state_t;

  seq_state_t state_q;
  seq_state_t state_d;
  logic seq_slot_q;
  logic pair_half_q;
  logic [2:0] pass_q;
  logic [1:0] block_half_q;
  logic [1:0] block_source_q;
  logic [1:0] source_paired_q;
  logic [1:0] answered_q;
  logic [1:0][2:0] hdone_q;
  logic hstar_valid_q;
  logic [1:0] hstar_q;
  logic [1:0] outstanding_q;
  logic cfg_allow_q;
  logic [1:0] cfg_tail_q;
  logic [1:0] cfg_tail_d;
  logic mismatch_q;
  logic [1:0] win_release_q;
  logic [1:0] src_release_q;
  logic [1:0] src_release_d;

  logic [TAG_W-1:0] window_tag;
  logic [TAG_W-1:0] source_tag;
  logic [TAG_W-1:0] tag_distance;
  logic window_waiting;
  logic source_waiting;
  logic pair_ready;
  logic pair_match;
  logic pair_search;
  logic source_older;
  logic [2:0] hdone_now;
  logic hstar_ok;
  logic [1:0] hstar_now;
  logic reserve_ok;
  logic start_soon;
  logic start_go;
  logic run_go;
  logic run_ready;
  logic answer_go;
  logic [2:0] issue_pass;
  logic [3:0] issue_pair;

  // result FIFO and output register
  logic [63:0] fifo0_q;
  logic [63:0] fifo1_q;
  logic [1:0] fifo_count_q;
  logic fifo_read_q;
  logic fifo_write_q;
  logic fifo_push;
  logic fifo_pop;
  logic [63:0] fifo_entry;
  logic fifo0_clk;
  logic fifo1_clk;
  logic out_load;
  logic out_clk;
  logic res_valid_q;
  logic busy_q;
  logic holding_window;
  logic holding_source;
  logic [63:0] res_data_q;

  // Pairing by tag, in serial-number order. A window answered early stays in
  // its slot until its horizontal passes end, and a paired source stays in its
  // half until the result is written, so neither is ever paired twice.
  assign window_tag = win_tag[seq_slot_q*TAG_W +: TAG_W];
  assign source_tag = src_tag[pair_half_q*TAG_W +: TAG_W];
  assign tag_distance = window_tag - source_tag;
  assign window_waiting = win_busy[seq_slot_q] && win_complete[seq_slot_q] && !answered_q[seq_slot_q];
  assign source_waiting = src_busy[pair_half_q] && src_complete[pair_half_q] && !source_paired_q[pair_half_q];
  assign pair_ready = (state_q == PAIR) && window_waiting && source_waiting;
  assign pair_match = (window_tag == source_tag);
  assign source_older = !pair_match && !tag_distance[TAG_W-1];
  assign pair_search = win_wellformed[seq_slot_q] && src_wellformed[pair_half_q];

  // horizontal passes and the stage-1 winner, including this cycle's reports
  always_comb begin
    hdone_now = hdone_q[seq_slot_q];
    if (hdone_valid && (hdone_slot == seq_slot_q)) begin
      hdone_now[hdone_kernel] = 1'b1;
    end
  end

  assign hstar_ok = hstar_valid_q || hstar_valid;
  assign hstar_now = hstar_valid ? hstar : hstar_q;

  // Pass issue. The configuration copy is closed one cycle before the first
  // pass of a block starts, so that all five costs use one configuration.
  assign reserve_ok = (3'(outstanding_q) + 3'(fifo_count_q)) < 3'd2;
  assign start_soon = (state_q == START) && hdone_now[0] && reserve_ok && v_near_end;
  assign start_go = start_soon && !cfg_allow_q && v_ready;

  always_comb begin
    case (pass_q)
      3'd1: run_ready = hdone_now[1];
      3'd2: run_ready = hdone_now[2];
      default: run_ready = hstar_ok;
    endcase
  end

  assign run_go = (state_q == RUN) && v_ready && run_ready;
  assign answer_go = (state_q == ANSWER) && (outstanding_q == '0) && (fifo_count_q != 2'd2);

  // A start in the START state is always pass 0, so the pass number follows
  // the state and not start_go. This keeps v_ready off the kernel and pair
  // selects, which feed the coefficient lookup.
  assign issue_pass = (state_q == START) ? 3'd0 : pass_q;

  always_comb begin
    case (issue_pass)
      3'd0: issue_pair = 4'd0;
      3'd1: issue_pair = 4'd1;
      3'd2: issue_pair = 4'd2;
      3'd3: issue_pair = 4'd3 + 4'(hstar_now);
      default: issue_pair = 4'd6 + 4'(hstar_now);
    endcase
  end

  assign v_start = start_go || run_go;
  assign v_slot = seq_slot_q;
  assign v_hkernel = (issue_pass < 3'd3) ? issue_pass[1:0] : hstar_now;
  assign v_vkernel = (issue_pass == 3'd3) ? KERNEL_SMOOTH : ((issue_pass == 3'd4) ? KERNEL_SHARP : KERNEL_REGULAR);
  assign v_phase = win_phase_y[seq_slot_q*PHASE_W +: PHASE_W];
  assign v_pair = issue_pair;

  always_comb begin
    v_meta = '0;
    v_meta[META_PAIR +: 4] = issue_pair;
    v_meta[META_PASS +: 3] = issue_pass;
    v_meta[META_HALF] = block_half_q[seq_slot_q];
    v_meta[META_SLOT] = seq_slot_q;
  end

  // sequencer
  always_comb begin
    state_d = state_q;
    case (state_q)
      PAIR: begin
        if (pair_ready && pair_match && pair_search) begin
          state_d = START;
        end else if (pair_ready && pair_match) begin
          state_d = ANSWER;
        end else if (pair_ready && !source_older) begin
          state_d = ANSWER;
        end
      end
      START: begin
        if (start_go) begin
          state_d = RUN;
        end
      end
      RUN: begin
        if (run_go && (pass_q == 3'd4)) begin
          state_d = PAIR;
        end
      end
      default: begin
        if (answer_go) begin
          state_d = PAIR;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= PAIR;
      seq_slot_q <= 1'b0;
      pair_half_q <= 1'b0;
      pass_q <= '0;
      block_half_q <= '0;
      block_source_q <= '0;
      hstar_valid_q <= 1'b0;
      hstar_q <= '0;
      mismatch_q <= 1'b0;
    end else begin
      state_q <= state_d;
      mismatch_q <= pair_ready && !pair_match;

      if (pair_ready && (pair_match || source_older)) begin
        pair_half_q <= !pair_half_q;
      end

      if (pair_ready && pair_match) begin
        block_half_q[seq_slot_q] <= pair_half_q;
        block_source_q[seq_slot_q] <= 1'b1;
      end else if (pair_ready && !source_older) begin
        block_source_q[seq_slot_q] <= 1'b0;
      end

      if (start_go) begin
        pass_q <= 3'd1;
      end else if (run_go) begin
        pass_q <= pass_q + 3'd1;
      end

      if (start_go) begin
        hstar_valid_q <= 1'b0;
      end else if (hstar_valid) begin
        hstar_valid_q <= 1'b1;
        hstar_q <= hstar;
      end

      if ((run_go && (pass_q == 3'd4)) || answer_go) begin
        seq_slot_q <= !seq_slot_q;
      end
    end
  end

  // Configuration copy window. After the last pass of a block starts, the
  // copy stays closed for three more cycles while the cost unit still reads
  // the pair's rate and lambda.
  always_comb begin
    if (run_go && (pass_q == 3'd4)) begin
      cfg_tail_d = 2'd3;
    end else if (cfg_tail_q != '0) begin
      cfg_tail_d = cfg_tail_q - 2'd1;
    end else begin
      cfg_tail_d = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_allow_q <= 1'b0;
      cfg_tail_q <= '0;
    end else begin
      cfg_allow_q <= !(start_soon || (state_d == RUN) || (cfg_tail_d != '0));
      cfg_tail_q <= cfg_tail_d;
    end
  end

  assign cfg_allow = cfg_allow_q;

  // results in flight, horizontal passes and slot release
  always_comb begin
    src_release_d = '0;
    if (pair_ready && source_older) begin
      src_release_d[pair_half_q] = 1'b1;
    end
    if (final_valid) begin
      src_release_d[block_half_q[final_slot]] = 1'b1;
    end
    if (answer_go && block_source_q[seq_slot_q]) begin
      src_release_d[block_half_q[seq_slot_q]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= '0;
      src_release_q <= '0;
      win_release_q <= '0;
      source_paired_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (src_release_q[h]) begin
          source_paired_q[h] <= 1'b0;
        end else if (pair_ready && pair_match && (pair_half_q == 1'(h))) begin
          source_paired_q[h] <= 1'b1;
        end
      end
      outstanding_q <= outstanding_q + 2'(start_go) - 2'(final_valid);
      src_release_q <= src_release_d;
      for (int s = 0; s < 2; s++) begin
        win_release_q[s] <= answered_q[s] && (hdone_q[s] == 3'b111) && !win_release_q[s];
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset) begin
        answered_q[s] <= 1'b0;
        hdone_q[s] <= '0;
      end else if (win_release_q[s]) begin
        answered_q[s] <= 1'b0;
        hdone_q[s] <= '0;
      end else begin
        if ((final_valid && (final_slot == 1'(s))) || (answer_go && (seq_slot_q == 1'(s)))) begin
          answered_q[s] <= 1'b1;
        end
        if (hdone_valid && (hdone_slot == 1'(s))) begin
          hdone_q[s][hdone_kernel] <= 1'b1;
        end
      end
    end
  end

  assign win_release = win_release_q;
  assign src_release = src_release_q;
  assign tag_mismatch_event = mismatch_q;

  // result FIFO
  assign fifo_push = final_valid || answer_go;

  always_comb begin
    if (final_valid) begin
      fifo_entry = {win_tag[final_slot*TAG_W +: TAG_W], 1'b0, 11'b0, final_pair, final_cost};
    end else begin
      fifo_entry = {window_tag, 1'b1, 11'b0, 4'd0, {COST_W{1'b1}}};
    end
  end

  ifs_clock_gate u_cg_fifo0 (.clk(clk), .enable(fifo_push && !fifo_write_q), .test_enable(scan_en), .gclk(fifo0_clk));
  ifs_clock_gate u_cg_fifo1 (.clk(clk), .enable(fifo_push && fifo_write_q), .test_enable(scan_en), .gclk(fifo1_clk));

  always_ff @(posedge fifo0_clk) begin
    fifo0_q <= fifo_entry;
  end

  always_ff @(posedge fifo1_clk) begin
    fifo1_q <= fifo_entry;
  end

  // The output register loads whenever it is empty or res_ready is high, so
  // res_ready reaches the clock gate enable without a flop in between.
  assign out_load = res_ready || !res_valid_q;
  assign fifo_pop = out_load && (fifo_count_q != '0);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      fifo_count_q <= '0;
      fifo_read_q <= 1'b0;
      fifo_write_q <= 1'b0;
      res_valid_q <= 1'b0;
    end else begin
      fifo_count_q <= fifo_count_q + 2'(fifo_push) - 2'(fifo_pop);
      if (fifo_push) begin
        fifo_write_q <= !fifo_write_q;
      end
      if (fifo_pop) begin
        fifo_read_q <= !fifo_read_q;
      end
      if (valid_clear) begin
        res_valid_q <= 1'b0;
      end else if (out_load) begin
        res_valid_q <= (fifo_count_q != '0);
      end
    end
  end

  ifs_clock_gate u_cg_out (.clk(clk), .enable(out_load || port_reset || valid_clear), .test_enable(scan_en), .gclk(out_clk));

  always_ff @(posedge out_clk) begin
    res_data_q <= ((fifo_count_q != '0) && !port_reset && !valid_clear) ? (fifo_read_q ? fifo1_q : fifo0_q) : '0;
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;

  // Busy while a window waits for its result to transfer or a source block
  // waits for its pairing. A window answered early may keep its slot for its
  // remaining horizontal passes and does not count. The status is registered
  // before it crosses to the APB side.
  assign holding_window = ((win_busy & ~answered_q) != '0) || ref_holding;
  assign holding_source = ((src_busy & ~source_paired_q) != '0) || src_holding;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= holding_window || holding_source || (fifo_count_q != '0) || res_valid_q;
    end
  end

  assign core_busy = busy_q;

endmodule
