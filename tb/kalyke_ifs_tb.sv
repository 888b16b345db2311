// Self-checking top-level testbench of Kalyke-IFS
`timescale 1ns/1ps

// DUT module and the lane count that its ID must report
`ifndef IFS_DUT
`define IFS_DUT kalyke_ifs
`endif
`ifndef IFS_LANES
`define IFS_LANES 4
`endif

// Loops carry unroll_disable because Verilator would otherwise unroll them
// into C++ too large to build quickly.
module kalyke_ifs_tb;
  import ifs_tb_model::*;
  import ifs_tb_stimulus::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_LAMBDA = 12'h00C;
  localparam logic [11:0] ADDR_RATE0 = 12'h010;

  localparam int CORE_RESET_STRETCH = 128;
  // ready may rise at the 135th clk edge after rst_n rises, four edges after the stretch ends
  localparam int CORE_READY_EDGE = CORE_RESET_STRETCH + 7;
  localparam int QUIET_PCLK = 40;

  // Test mode bounds. Ready after a core reset shorter than three pclk
  // periods (Interface, Test mode), counted from the fall of rst_n.
  localparam int TEST_READY_PCLK = 12;
  // commit_pending after a COMMIT whose setup phase saw a short core reset,
  // counted from its access phase
  localparam int TEST_RESEND_PCLK = 24;
  // one copy's round trip to an idle core (Interface, Configuration)
  localparam int COMMIT_TRIP_PCLK = 10;

  // run selection
  stimulus_c gen;
  string test_name;
  int seed;
  real period_ns;
  int errors;
  bit finishing;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real clk_high_ns;
  real clk_low_ns;
  real clk_skew_ns;
  real pclk_phase_ns;
  real pclk_skew_ns;

  // ports
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic ref_valid;
  logic ref_ready;
  logic [63:0] ref_data;
  logic [23:0] ref_desc;
  logic ref_last;
  logic src_valid;
  logic src_ready;
  logic [63:0] src_data;
  logic src_last;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  `IFS_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .ref_desc(ref_desc),
    .ref_last(ref_last),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .src_last(src_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Reporting
  int unsigned cycle;
  int unsigned pcycle;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 12 && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    finishing = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // frames as they arrive at the ports
  class wframe_c;
    int tag;
    int phase_x;
    int phase_y;
    int beats;
    window_t win;
    bit complete;
    int unsigned first_cycle;
    int unsigned last_cycle;
    bit idle;
  endclass

  class sframe_c;
    int tag;
    int beats;
    source_t src;
    bit complete;
    int unsigned first_cycle;
    int unsigned last_cycle;
    bit idle;
  endclass

  class expect_c;
    int tag;
    bit malformed;
    longint ssd [9];
    int unsigned window_first_cycle;
    int unsigned last_beat_cycle;
    bit idle;
    bit latency_valid;
  endclass

  // Stream drivers
  int ref_valid_pct;
  int src_valid_pct;
  int ref_gap;
  int src_gap;
  int ref_gap_left;
  int src_gap_left;
  bit ref_flush;
  bit src_flush;
  int res_ready_mode;
  int res_stall_left;
  int res_run_left;

  // Checker state
  bit judge_core;
  bit judge_apb;
  int unsigned core_fall_cycle;
  int unsigned core_rise_cycle;
  bit core_reset_seen;
  bit core_flush_pending;
  bit ready_rise_pending;
  bit core_reset_direct;
  bit apb_reset_direct;
  int test_ready_limit;
  int unsigned apb_fall_pcycle;
  int unsigned apb_rise_pcycle;
  bit apb_fall_clean;
  bit apb_rise_clean;
  bit apb_settled_before_fall;
  bit core_rise_clean;
  real clk_edge_ns;
  real pclk_edge_ns;
  int reset_probe_step;
  logic [63:0] reset_probe_data;

  // skid refills seen at the west port
  bit ref_fire_last;
  bit ref_fire_before;
  logic ref_ready_last;
  int unsigned ref_ready_rise_cycle;
  int skid_refills;
  bit prev_res_hold;
  logic [63:0] prev_res_data;
  bit res_present;

  // model state
  wframe_c win_queue [$];
  sframe_c src_buffer [$];
  expect_c expect_queue [$];
  wframe_c win_current;
  sframe_c src_current;
  int results_seen;
  int malformed_seen;
  int unsigned result_cycles [$];
  int pair_histogram [9];
  int max_idle_latency;
  int idle_latency_count;
  bit record_latency;

  // busy history
  bit window_held;
  int unsigned window_held_since;
  bit model_empty;
  int unsigned model_empty_since;

  // sticky expectations
  bit sticky_ref;
  bit sticky_src;
  bit sticky_tag;

  // configuration candidates
  config_t cfg_list [$];
  int unsigned cfg_forced_cycle [$];
  bit cfg_forced [$];
  int cfg_min;
  config_t reg_model;

  // APB knowledge
  int unsigned commit_accept_pcycle;
  bit commit_seen;
  bit pending_known_clear;

  // Clocks
  initial begin
    clk = 1'b0;
    #1.0;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    pclk = 1'b0;
    #(1.0 + pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // watchdog
  real watchdog_us;
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s did not finish within %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  task automatic push_block(input block_c b);
    gen.push_window(b);
    gen.push_source(b);
  endtask

  // Configuration model
  function automatic void cfg_append(input config_t cfg);
    cfg_list.push_back(cfg);
    cfg_forced.push_back(1'b0);
    cfg_forced_cycle.push_back(0);
  endfunction

  // every configuration up to the newest has reached the core
  function automatic void cfg_force_all(input int unsigned at_cycle);
    for (int i = 0; i < cfg_list.size(); i++) begin /*verilator unroll_disable*/
      if (!cfg_forced[i]) begin
        cfg_forced[i] = 1'b1;
        cfg_forced_cycle[i] = at_cycle;
      end
    end
  endfunction

  // Pairing model
  function automatic void update_held();
    bit held;
    bit empty;
    held = (win_queue.size() != 0) || (win_current != null) || (expect_queue.size() != 0);
    empty = held == 1'b0 && src_buffer.size() == 0 && src_current == null;
    if (held && !window_held) window_held_since = cycle;
    if (empty && !model_empty) model_empty_since = cycle;
    window_held = held;
    model_empty = empty;
  endfunction

  function automatic void model_resolve();
    wframe_c w;
    sframe_c s;
    expect_c e;
    int distance;
    forever begin
      if (win_queue.size() == 0 || src_buffer.size() == 0) break;
      w = win_queue[0];
      s = src_buffer[0];
      distance = (w.tag - s.tag) & 16'hFFFF;
      if (distance == 0) begin
        if (!w.complete) break;
        e = new;
        e.tag = w.tag;
        e.malformed = (w.beats != 92) || (s.beats != 64);
        if (!e.malformed) all_distortions(w.win, s.src, w.phase_x, w.phase_y, e.ssd);
        e.window_first_cycle = w.first_cycle;
        e.last_beat_cycle = (w.last_cycle > s.last_cycle) ? w.last_cycle : s.last_cycle;
        e.idle = (w.first_cycle <= s.first_cycle) ? w.idle : s.idle;
        e.latency_valid = 1'b1;
        expect_queue.push_back(e);
        void'(win_queue.pop_front());
        void'(src_buffer.pop_front());
      end else if (distance < 32768) begin
        sticky_tag = 1'b1;
        void'(src_buffer.pop_front());
      end else begin
        sticky_tag = 1'b1;
        e = new;
        e.tag = w.tag;
        e.malformed = 1'b1;
        e.window_first_cycle = w.first_cycle;
        e.latency_valid = 1'b0;
        expect_queue.push_back(e);
        void'(win_queue.pop_front());
      end
    end
    update_held();
  endfunction

  function automatic void model_ref_beat(input logic [63:0] data, input logic [23:0] desc,
                                         input logic last, input bit held_before);
    int index;
    if (win_current == null) begin
      win_current = new;
      win_current.tag = desc[23:8];
      win_current.phase_y = desc[7:4];
      win_current.phase_x = desc[3:0];
      win_current.beats = 0;
      win_current.complete = 1'b0;
      win_current.first_cycle = cycle;
      win_current.idle = !held_before;
      win_queue.push_back(win_current);
    end
    index = win_current.beats;
    if (index < 92) begin
      for (int i = 0; i < 6; i++) begin /*verilator unroll_disable*/
        win_current.win[index / 4][6 * (index % 4) + i] = data[10 * i +: 10];
      end
    end
    win_current.beats++;
    if (last) begin
      win_current.complete = 1'b1;
      win_current.last_cycle = cycle;
      if (win_current.beats != 92) sticky_ref = 1'b1;
      win_current = null;
    end
  endfunction

  function automatic void model_src_beat(input logic [63:0] data, input logic last,
                                         input bit held_before);
    int index;
    if (src_current == null) begin
      src_current = new;
      src_current.tag = {data[45:42], data[31:26], data[15:10]};
      src_current.beats = 0;
      src_current.complete = 1'b0;
      src_current.first_cycle = cycle;
      src_current.idle = !held_before;
    end
    index = src_current.beats;
    if (index < 64) begin
      for (int j = 0; j < 4; j++) begin /*verilator unroll_disable*/
        src_current.src[index / 4][4 * (index % 4) + j] = data[16 * j +: 10];
      end
    end
    src_current.beats++;
    if (last) begin
      src_current.complete = 1'b1;
      src_current.last_cycle = cycle;
      if (src_current.beats != 64) sticky_src = 1'b1;
      src_buffer.push_back(src_current);
      src_current = null;
    end
  endfunction

  // a core reset drops every block in flight
  function automatic void model_core_reset();
    win_queue.delete();
    src_buffer.delete();
    expect_queue.delete();
    win_current = null;
    src_current = null;
    cfg_min = cfg_list.size() - 1;
    update_held();
  endfunction

  function automatic void check_result(input logic [63:0] data);
    expect_c e;
    int tag;
    int pair;
    longint cost;
    int matched;
    int low;
    int exp_pair;
    longint exp_cost;
    string text;
    model_resolve();
    tag = data[63:48];
    if (expect_queue.size() == 0) begin
      fail($sformatf("result %016h with no window waiting for it", data));
      return;
    end
    e = expect_queue.pop_front();
    results_seen++;
    if (data[46:36] != 0) fail($sformatf("result %016h: bits 46:36 not zero", data));
    if (tag != e.tag) begin
      fail($sformatf("result %016h: tag %04h, expected %04h (window order)", data, tag, e.tag));
      return;
    end
    if (e.malformed) begin
      malformed_seen++;
      if (data[47] !== 1'b1 || data[35:32] !== 4'd0 || data[31:0] !== 32'hFFFF_FFFF) begin
        fail($sformatf("result %016h for tag %04h: expected malformed answer %04h_8000_0_FFFFFFFF", data, tag, tag));
      end
      return;
    end
    if (data[47] !== 1'b0) begin
      fail($sformatf("result %016h for tag %04h: error bit set on a well-formed block", data, tag));
      return;
    end
    pair = data[35:32];
    cost = longint'(data[31:0]);
    low = cfg_min;
    for (int i = 0; i < cfg_list.size(); i++) begin /*verilator unroll_disable*/
      if (cfg_forced[i] && cfg_forced_cycle[i] < e.window_first_cycle && i > low) low = i;
    end
    matched = -1;
    for (int i = low; i < cfg_list.size(); i++) begin /*verilator unroll_disable*/
      search(e.ssd, cfg_list[i], exp_pair, exp_cost);
      if (exp_pair == pair && exp_cost == cost) begin
        matched = i;
        break;
      end
    end
    if (matched < 0) begin
      text = $sformatf("result %016h for tag %04h: pair %0d cost %0d matches no configuration %0d..%0d;",
                       data, tag, pair, cost, low, cfg_list.size() - 1);
      for (int i = low; i < cfg_list.size(); i++) begin /*verilator unroll_disable*/
        search(e.ssd, cfg_list[i], exp_pair, exp_cost);
        text = {text, $sformatf(" cfg%0d: pair %0d cost %0d", i, exp_pair, exp_cost)};
      end
      fail(text);
      return;
    end
    cfg_min = matched;
    pair_histogram[pair]++;
  endfunction

  // Core clock: checks, monitor and drivers
  // Inputs change a quarter period after the edge, so that no clock gate or
  // derived clock inside the design can race them.
  logic next_ref_valid;
  logic [63:0] next_ref_data;
  logic [23:0] next_ref_desc;
  logic next_ref_last;
  logic next_src_valid;
  logic [63:0] next_src_data;
  logic next_src_last;
  logic next_res_ready;

  // With test_mode at 1 the pin is the reset, so the ports close at the 1st
  // edge and open no earlier than the 4th edge after the pin rises.
  // A pin change that shares a time step with a clock edge may be taken one
  // edge early, so the exact bounds hold only for changes clear of the edge.
  function automatic bit core_in_reset_window();
    if (core_reset_direct) return cycle >= core_fall_cycle + 2 && (!rst_n || cycle <= core_rise_cycle + (core_rise_clean ? 4 : 3));
    return cycle >= core_fall_cycle + 5 &&
           (!rst_n || cycle <= core_rise_cycle + CORE_READY_EDGE - (core_rise_clean ? 0 : 1));
  endfunction

  function automatic bit clear_of_edge(input real edge_ns, input real clock_period_ns);
    real since;
    since = $realtime - edge_ns;
    return since > 0.05 && since < clock_period_ns - 0.05;
  endfunction

  function automatic bit core_reset_band();
    // around an assertion the outputs may still move for a few cycles
    return cycle >= core_fall_cycle && cycle < core_fall_cycle + 6;
  endfunction

  always @(posedge clk) begin
    bit ref_fire;
    bit src_fire;
    bit res_fire;
    bit held_before;
    int latency;
    cycle = cycle + 1;
    clk_edge_ns = $realtime;
    if (!judge_core && !rst_n && cycle >= core_fall_cycle + 5) judge_core = 1'b1;
    if (core_flush_pending && cycle >= core_fall_cycle + 5) begin
      core_flush_pending = 1'b0;
      model_core_reset();
      res_present = 1'b0;
      prev_res_hold = 1'b0;
    end

    ref_fire = ref_valid && ref_ready;
    src_fire = src_valid && src_ready;
    res_fire = res_valid && res_ready;

    if (judge_core) begin
      if (core_in_reset_window()) begin
        if (ref_ready !== 1'b0) fail("ref_ready high while the core is in reset");
        if (src_ready !== 1'b0) fail("src_ready high while the core is in reset");
        if (res_valid !== 1'b0) fail("res_valid high while the core is in reset");
      end
      if (res_valid === 1'b0 && res_data !== 64'd0) fail($sformatf("res_data %016h while res_valid is low", res_data));
      if (res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown");
      if (prev_res_hold && !core_reset_band()) begin
        if (res_valid !== 1'b1) fail("res_valid dropped before res_ready");
        else if (res_data !== prev_res_data) fail($sformatf("res_data changed from %016h to %016h while stalled", prev_res_data, res_data));
      end
    end
    prev_res_hold = judge_core && res_valid === 1'b1 && res_ready === 1'b0;
    prev_res_data = res_data;

    // exact reset edges: everything still open at the 3rd edge, ready back at the 135th
    if (reset_probe_step == 1 && cycle == core_fall_cycle + 4) begin
      reset_probe_step = 2;
      if (ref_ready !== 1'b1 || src_ready !== 1'b1 || res_valid !== 1'b1 || res_data !== reset_probe_data) begin
        fail($sformatf("ports closed before the 4th clk edge after rst_n fell (ref_ready %b, src_ready %b, res_valid %b, res_data %016h)",
                       ref_ready, src_ready, res_valid, res_data));
      end
    end
    if (reset_probe_step == 3 && cycle == core_rise_cycle + CORE_READY_EDGE + 1) begin
      reset_probe_step = 0;
      if (ref_ready !== 1'b1 || src_ready !== 1'b1) begin
        fail($sformatf("ref_ready %b, src_ready %b after the %0dth clk edge after rst_n rose, with a copy waiting",
                       ref_ready, src_ready, CORE_READY_EDGE));
      end
    end

    // A beat taken, ready low for one cycle and high again: the skid entry
    // was refilled from the port flop in the cycle it was popped.
    if (judge_core && ref_ready === 1'b1) begin
      if (ref_ready_last === 1'b0) begin
        ref_ready_rise_cycle = cycle;
        if (ref_fire_before) skid_refills++;
      end
    end
    ref_fire_before = ref_fire_last;
    ref_fire_last = ref_fire;
    ref_ready_last = ref_ready;

    if (ready_rise_pending && rst_n && cycle > core_fall_cycle + 5 && ref_ready === 1'b1) begin
      ready_rise_pending = 1'b0;
      if (ref_valid) $display("core reset: ref_ready rose %0d cycles after rst_n, the waiting beat taken", cycle - core_rise_cycle);
      else $display("core reset: ref_ready rose %0d cycles after rst_n", cycle - core_rise_cycle);
    end

    // In test mode there is no stretch, so the resend leaves by the 8th pclk
    // edge after rst_n rises and ready follows within 5 clk edges. A reset
    // shorter than the APB side's answer ends later, when the answer is back,
    // and is bounded from the fall of rst_n instead.
    if (ready_rise_pending && core_reset_direct && rst_n && cycle > core_rise_cycle + test_ready_limit &&
        cycle > core_fall_cycle + int'(10.0 * TEST_READY_PCLK / period_ns) + 1) begin
      ready_rise_pending = 1'b0;
      fail($sformatf("ref_ready still low %0d cycles after rst_n rose in test mode", cycle - core_rise_cycle));
    end

    // latency of the result now presented
    if (judge_core && res_valid === 1'b1 && !res_present) begin
      res_present = 1'b1;
      model_resolve();
      if (record_latency && expect_queue.size() != 0 && expect_queue[0].latency_valid &&
          expect_queue[0].idle && !expect_queue[0].malformed) begin
        latency = int'(cycle - expect_queue[0].last_beat_cycle);
        if (res_ready === 1'b1) begin
          $display("latency: tag %04h found the engine idle, result %0d cycles after its last beat",
                   expect_queue[0].tag, latency);
          if (latency > max_idle_latency) max_idle_latency = latency;
          idle_latency_count++;
        end
      end
    end

    if (judge_core && res_fire) begin
      if (vectors_active) begin
        if (vector_expect.size() == 0) fail($sformatf("result %016h beyond the records of the vector file", res_data));
        else begin
          vector_result = vector_expect.pop_front();
          if (res_data !== vector_result) fail($sformatf("result %016h, vector file expects %016h", res_data, vector_result));
        end
      end
      check_result(res_data);
      result_cycles.push_back(cycle);
      res_present = 1'b0;
    end
    if (res_valid !== 1'b1) res_present = 1'b0;

    // input beats
    held_before = (win_queue.size() != 0) || (win_current != null) || (expect_queue.size() != 0) ||
                  (src_buffer.size() != 0) || (src_current != null);
    if (judge_core && ref_fire) model_ref_beat(ref_data, ref_desc, ref_last, held_before);
    if (judge_core && src_fire) model_src_beat(src_data, src_last, held_before);
    if (judge_core) model_resolve();

    // reference stream
    if (ref_fire) begin
      void'(gen.ref_queue.pop_front());
      ref_gap_left = ref_gap;
    end
    if (ref_flush) begin
      gen.ref_queue.delete();
      ref_flush = 1'b0;
      next_ref_valid = 1'b0;
    end else if (ref_valid && !ref_fire && gen.ref_queue.size() != 0) begin
      next_ref_valid = 1'b1;
    end else if (gen.ref_queue.size() != 0 && ref_gap_left == 0 && gen.range(0, 99) < ref_valid_pct) begin
      next_ref_valid = 1'b1;
    end else begin
      next_ref_valid = 1'b0;
      if (ref_gap_left > 0) ref_gap_left--;
    end
    if (next_ref_valid) begin
      next_ref_data = gen.ref_queue[0].data;
      next_ref_desc = gen.ref_queue[0].desc;
      next_ref_last = gen.ref_queue[0].last;
    end else begin
      next_ref_data = gen.rnd64();
      next_ref_desc = gen.rnd();
      next_ref_last = gen.rnd() & 1;
    end

    // source stream
    if (src_fire) begin
      void'(gen.src_queue.pop_front());
      src_gap_left = src_gap;
    end
    if (src_flush) begin
      gen.src_queue.delete();
      src_flush = 1'b0;
      next_src_valid = 1'b0;
    end else if (src_valid && !src_fire && gen.src_queue.size() != 0) begin
      next_src_valid = 1'b1;
    end else if (gen.src_queue.size() != 0 && src_gap_left == 0 && gen.range(0, 99) < src_valid_pct) begin
      next_src_valid = 1'b1;
    end else begin
      next_src_valid = 1'b0;
      if (src_gap_left > 0) src_gap_left--;
    end
    if (next_src_valid) begin
      next_src_data = gen.src_queue[0].data;
      next_src_last = gen.src_queue[0].last;
    end else begin
      next_src_data = gen.rnd64();
      next_src_last = gen.rnd() & 1;
    end

    // result ready: 0 always high, 1 random single cycles, 2 random long stalls, 3 toggling
    case (res_ready_mode)
      0: next_res_ready = 1'b1;
      1: next_res_ready = gen.range(0, 99) < 60;
      2: begin
        if (res_stall_left > 0) begin
          res_stall_left--;
          next_res_ready = 1'b0;
        end else if (res_run_left > 0) begin
          res_run_left--;
          next_res_ready = 1'b1;
        end else begin
          res_stall_left = (gen.range(0, 3) == 0) ? gen.range(200, 1500) : gen.range(1, 12);
          res_run_left = gen.range(1, 40);
          next_res_ready = 1'b0;
        end
      end
      3: next_res_ready = !res_ready;
      default: next_res_ready = 1'b0;
    endcase

    #(clk_skew_ns);
    ref_valid = next_ref_valid;
    ref_data = next_ref_data;
    ref_desc = next_ref_desc;
    ref_last = next_ref_last;
    src_valid = next_src_valid;
    src_data = next_src_data;
    src_last = next_src_last;
    res_ready = next_res_ready;
  end

  // APB clock: checks
  // 0, 1, or -1 where the reset may still be on its way. Like the core's
  // ports, pready may follow presetn through two synchronizer flops, a
  // distribution flop and its own flop.
  function automatic int apb_pready_expect();
    if (apb_reset_direct) begin
      if (!presetn) return (pcycle >= apb_fall_pcycle + 2) ? 0 : -1;
      if (pcycle <= apb_rise_pcycle + 1 && pcycle >= apb_fall_pcycle + 2) return 0;
      return 1;
    end
    if (!presetn) begin
      if (pcycle >= apb_fall_pcycle + 5) return 0;
      return (apb_fall_clean && apb_settled_before_fall) ? 1 : -1;
    end
    if (pcycle >= apb_fall_pcycle + 5 && pcycle <= apb_rise_pcycle + (apb_rise_clean ? 4 : 3)) return 0;
    if (pcycle <= apb_rise_pcycle + 4) return -1;
    return 1;
  endfunction

  always @(posedge pclk) begin
    int expect_ready;
    bit access;
    pcycle = pcycle + 1;
    pclk_edge_ns = $realtime;
    if (!judge_apb && !presetn && pcycle >= apb_fall_pcycle + 5) judge_apb = 1'b1;
    if (judge_apb) begin
      expect_ready = apb_pready_expect();
      if (expect_ready == 0 && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready high while the APB logic is in reset (pclk edge %0d, presetn fell after edge %0d, rose after edge %0d)",
                       pcycle, apb_fall_pcycle, apb_rise_pcycle));
      end
      if (expect_ready == 1 && apb_pready !== 1'b1) begin
        fail($sformatf("apb_pready low outside an APB reset (pclk edge %0d, presetn fell after edge %0d, rose after edge %0d)",
                       pcycle, apb_fall_pcycle, apb_rise_pcycle));
      end
      access = apb_psel && apb_penable;
      if (!(access && !apb_pwrite) && apb_prdata !== 32'd0) begin
        fail($sformatf("apb_prdata %08h outside a read's access phase", apb_prdata));
      end
      if (apb_pslverr !== 1'b0 && !(access && apb_pwrite && apb_paddr == ADDR_COMMIT)) begin
        fail("apb_pslverr outside the access phase of a COMMIT write");
      end
    end
  end

  // APB transfers
  // Every transfer starts and ends a skew after a pclk edge, so transfers
  // issued one after another run back to back.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_READ_CHECK = 2;
  localparam int OP_STATUS = 3;
  localparam int OP_COMMIT = 4;

  typedef struct {
    int op;
    logic [11:0] addr;
    logic [31:0] data;
    int expect_accept;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int unsigned apb_posted;
  int unsigned apb_done;
  logic [31:0] apb_last_rdata;
  bit apb_last_error;
  int unsigned apb_capture_cycle;

  task automatic apb_align();
    @(posedge pclk);
    #(pclk_skew_ns);
  endtask

  task automatic apb_idle(input int count);
    repeat (count) @(posedge pclk);
    #(pclk_skew_ns);
  endtask

  // register model of the read-write registers
  function automatic void reg_write_model(input logic [11:0] addr, input logic [31:0] data);
    if (addr == ADDR_LAMBDA) reg_model.lambda = data[15:0];
    for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
      if (addr == ADDR_RATE0 + 12'(4 * n)) reg_model.rate[n] = data[11:0];
    end
  endfunction

  function automatic logic [31:0] reg_expect(input logic [11:0] addr);
    if (addr == ADDR_ID) return 32'h4B49_0100 + 32'(lanes);
    if (addr == ADDR_LAMBDA) return 32'(reg_model.lambda);
    for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
      if (addr == ADDR_RATE0 + 12'(4 * n)) return 32'(reg_model.rate[n]);
    end
    return 32'd0;
  endfunction

  // Is a commit certainly pending at the pclk edge that many edges ahead? The
  // windows are conservative: a commit takes at least five pclk edges to come
  // back, a core reset is seen within about 60 clk cycles and is stretched
  // past 128 after it ends (in test mode it is not, and the resend still takes
  // over 60), and an APB reset always sends its values again.
  function automatic bit pending_certain(input int edges_ahead);
    int unsigned edge_pcycle;
    int unsigned edge_cycle;
    edge_pcycle = pcycle + edges_ahead;
    edge_cycle = cycle + int'(real'(edges_ahead) * 10.0 / period_ns);
    if (commit_seen && edge_pcycle <= commit_accept_pcycle + 4) return 1'b1;
    if (core_reset_seen && edge_cycle >= core_fall_cycle + 80 &&
        (!rst_n || edge_cycle <= core_rise_cycle + (core_reset_direct ? 60 : 110))) return 1'b1;
    if (apb_rise_pcycle > apb_fall_pcycle && edge_pcycle > apb_rise_pcycle && edge_pcycle <= apb_rise_pcycle + 5) return 1'b1;
    return 1'b0;
  endfunction

  // A clear commit_pending is trusted only once every recent reset has been
  // seen by the APB side.
  function automatic bit pending_clear_trusted(input int unsigned capture_cycle);
    return rst_n && presetn && capture_cycle > core_fall_cycle + 80 && pcycle > apb_rise_pcycle + 3;
  endfunction

  // STATUS bits that the bench can predict at the capture edge
  function automatic void check_status_value(input logic [31:0] status, input bit pending_expected);
    if ((status & ~32'h0000_0707) != 0) fail($sformatf("STATUS %08h has bits set outside 10:8 and 2:0", status));
    if (status[1] !== 1'b1 && core_reset_seen && apb_capture_cycle >= core_fall_cycle + 80 &&
        (!rst_n || (!core_reset_direct && apb_capture_cycle < core_rise_cycle + 100))) begin
      fail($sformatf("STATUS %08h: core_in_reset clear while the core is held in reset", status));
    end
    if (status[1] !== 1'b0 && rst_n && apb_capture_cycle > core_rise_cycle + 600) begin
      fail($sformatf("STATUS %08h: core_in_reset set long after the core reset ended", status));
    end
    if (status[0] !== 1'b1 && pending_expected) begin
      fail($sformatf("STATUS %08h: commit_pending clear while a commit is certainly pending", status));
    end
    if (rst_n && apb_capture_cycle > core_rise_cycle + 700) begin
      if (window_held && apb_capture_cycle >= window_held_since + 90 && status[2] !== 1'b1) begin
        fail($sformatf("STATUS %08h: busy clear while the core holds a window", status));
      end
      if (model_empty && apb_capture_cycle >= model_empty_since + 90 && status[2] !== 1'b0) begin
        fail($sformatf("STATUS %08h: busy set while the core holds nothing", status));
      end
    end
    if (status[0] === 1'b0 && pending_clear_trusted(apb_capture_cycle)) begin
      pending_known_clear = 1'b1;
      cfg_force_all(apb_capture_cycle);
    end else begin
      pending_known_clear = 1'b0;
    end
  endfunction

  // One process runs every transfer, in the order posted. Each transfer starts
  // and ends a skew after a pclk edge, so transfers posted together run back
  // to back. The extra picosecond lets a caller post at the skew point.
  initial begin : apb_master
    apb_request_t request;
    logic [31:0] rdata;
    bit error;
    int expected;
    bit pending_expected;
    #2.0;
    forever begin
      if (apb_requests.size() == 0) begin
        @(posedge pclk);
        #(pclk_skew_ns + 0.001);
        continue;
      end
      request = apb_requests.pop_front();
      expected = request.expect_accept;
      pending_expected = 1'b0;
      if (request.op == OP_COMMIT) begin
        if (pending_certain(2)) begin
          if (expected == 1) fail("bench: COMMIT expected to pass while one is certainly pending");
          expected = 0;
        end else if (pending_known_clear && expected < 0) begin
          expected = 1;
        end
      end
      if (request.op == OP_STATUS) pending_expected = pending_certain(1);

      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = (request.op == OP_WRITE || request.op == OP_COMMIT);
      apb_paddr = request.addr;
      apb_pwdata = request.data;
      @(posedge pclk);
      apb_capture_cycle = cycle;
      #(pclk_skew_ns);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) break;
      end
      rdata = apb_prdata;
      error = apb_pslverr;

      case (request.op)
        OP_WRITE: reg_write_model(request.addr, request.data);
        OP_READ_CHECK: begin
          if (rdata !== reg_expect(request.addr)) begin
            fail($sformatf("read of %03h gave %08h, expected %08h", request.addr, rdata, reg_expect(request.addr)));
          end
        end
        OP_STATUS: check_status_value(rdata, pending_expected);
        OP_COMMIT: begin
          if (expected == 1 && error) fail("COMMIT refused with PSLVERR while no commit was pending");
          if (expected == 0 && !error) fail("COMMIT accepted while a commit was pending");
          if (!error) begin
            cfg_append(reg_model);
            commit_seen = 1'b1;
            commit_accept_pcycle = pcycle;
            pending_known_clear = 1'b0;
          end
        end
        default: ;
      endcase
      if (request.op != OP_COMMIT && error !== 1'b0) fail($sformatf("apb_pslverr on a transfer to %03h", request.addr));
      apb_last_rdata = rdata;
      apb_last_error = error;

      #(pclk_skew_ns);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = gen.rnd() & 1;
      apb_paddr = gen.rnd();
      apb_pwdata = gen.rnd();
      apb_done++;
    end
  end

  function automatic void apb_post(input int op, input logic [11:0] addr, input logic [31:0] data,
                                   input int expect_accept = -1);
    apb_request_t request;
    request.op = op;
    request.addr = addr;
    request.data = data;
    request.expect_accept = expect_accept;
    apb_requests.push_back(request);
    apb_posted++;
  endfunction

  task automatic apb_wait();
    wait (apb_done == apb_posted);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_post(OP_WRITE, addr, data);
    apb_wait();
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_post(OP_READ, addr, gen.rnd());
    apb_wait();
    data = apb_last_rdata;
  endtask

  task automatic apb_read_check(input logic [11:0] addr);
    apb_post(OP_READ_CHECK, addr, gen.rnd());
    apb_wait();
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_post(OP_STATUS, ADDR_STATUS, gen.rnd());
    apb_wait();
    status = apb_last_rdata;
  endtask

  // COMMIT; expect: 1 accepted, 0 refused, -1 either
  task automatic apb_commit(input int expect_accept, output bit accepted);
    apb_post(OP_COMMIT, ADDR_COMMIT, gen.rnd(), expect_accept);
    apb_wait();
    accepted = !apb_last_error;
  endtask

  // wait until STATUS shows no commit pending
  task automatic wait_commit_done(input int limit_pclk = 400);
    logic [31:0] status;
    int unsigned start;
    start = pcycle;
    forever begin
      read_status(status);
      if (status[0] === 1'b0 && pending_known_clear) break;
      if (pcycle > start + limit_pclk) begin
        fail($sformatf("commit_pending still set %0d pclk cycles later (STATUS %08h)", limit_pclk, status));
        break;
      end
      apb_idle(gen.range(0, 3));
    end
  endtask

  // write a full configuration: LAMBDA and the nine rates, ten writes back to back
  task automatic write_config(input config_t cfg);
    apb_post(OP_WRITE, ADDR_LAMBDA, {gen.rnd() & 32'hFFFF_0000} | 32'(cfg.lambda));
    for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
      apb_post(OP_WRITE, ADDR_RATE0 + 12'(4 * n), {gen.rnd() & 32'hFFFF_F000} | 32'(cfg.rate[n]));
    end
    apb_wait();
  endtask

  task automatic commit_config_body(input config_t cfg, input bit wait_done);
    bit accepted;
    write_config(cfg);
    apb_commit(-1, accepted);
    if (!accepted) fail("COMMIT refused after a clear STATUS");
    if (wait_done) wait_commit_done();
  endtask

  // Resets
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_direct = test_mode;
    core_fall_cycle = cycle;
    core_reset_seen = 1'b1;
    core_flush_pending = 1'b1;
    pending_known_clear = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_rise_clean = clear_of_edge(clk_edge_ns, period_ns);
    core_rise_cycle = cycle;
    ready_rise_pending = 1'b1;
  endtask

  // rst_n low for a number of clk periods, starting off the clock edge
  task automatic core_reset_pulse(input int periods, input real offset_ns);
    #(offset_ns);
    core_reset_assert();
    #(period_ns * periods);
    core_reset_release();
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    apb_reset_direct = test_mode;
    apb_fall_clean = clear_of_edge(pclk_edge_ns, 10.0);
    apb_settled_before_fall = pcycle > apb_rise_pcycle + 5;
    apb_fall_pcycle = pcycle;
    pending_known_clear = 1'b0;
    reg_model = zero_config();
    sticky_ref = 1'b0;
    sticky_src = 1'b0;
    sticky_tag = 1'b0;
    cfg_append(zero_config());
  endtask

  task automatic apb_reset_release();
    presetn = 1'b1;
    apb_rise_clean = clear_of_edge(pclk_edge_ns, 10.0);
    apb_rise_pcycle = pcycle;
  endtask

  // Waiting
  function automatic bit streams_idle();
    return gen.ref_queue.size() == 0 && gen.src_queue.size() == 0 && !ref_valid && !src_valid;
  endfunction

  function automatic bit all_answered();
    return win_queue.size() == 0 && win_current == null && expect_queue.size() == 0;
  endfunction

  task automatic wait_drain(input int limit_cycles = 40000);
    int unsigned start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (streams_idle() && all_answered()) break;
      if (cycle > start + limit_cycles) begin
        fail($sformatf("drain: %0d windows and %0d results outstanding after %0d cycles (ref beats left %0d, source beats left %0d)",
                       win_queue.size(), expect_queue.size(), limit_cycles, gen.ref_queue.size(), gen.src_queue.size()));
        break;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ref_beats(input int count);
    int unsigned target;
    target = gen.ref_queue.size() > count ? gen.ref_queue.size() - count : 0;
    while (gen.ref_queue.size() > target) @(posedge clk);
  endtask

  // STATUS at rest: every predictable bit, then clear the sticky bits
  task automatic check_status_quiet_body();
    logic [31:0] status;
    logic [31:0] expected;
    wait_drain();
    apb_idle(QUIET_PCLK);
    read_status(status);
    expected = {21'd0, sticky_tag, sticky_src, sticky_ref, 8'd0};
    if (src_buffer.size() != 0 || src_current != null) begin
      expected[2] = status[2];
    end
    if (status !== expected) begin
      fail($sformatf("STATUS at rest %08h, expected %08h (tag_mismatch, src_frame_error, ref_frame_error, busy, core_in_reset, commit_pending)",
                     status, expected));
      {sticky_tag, sticky_src, sticky_ref} = status[10:8];
    end
    if (status[10:8] != 0) begin
      apb_write(ADDR_STATUS, 32'h0);
      read_status(status);
      if (status[10:8] !== {sticky_tag, sticky_src, sticky_ref}) fail($sformatf("STATUS %08h: a write of zero cleared a sticky bit", status));
      for (int bit_index = 8; bit_index <= 10; bit_index++) begin /*verilator unroll_disable*/
        apb_write(ADDR_STATUS, 32'h1 << bit_index);
        if (bit_index == 8) sticky_ref = 1'b0;
        if (bit_index == 9) sticky_src = 1'b0;
        if (bit_index == 10) sticky_tag = 1'b0;
        read_status(status);
        if (status[10:8] !== {sticky_tag, sticky_src, sticky_ref}) begin
          fail($sformatf("STATUS %08h after clearing bit %0d, expected sticky bits %03b", status, bit_index, {sticky_tag, sticky_src, sticky_ref}));
        end
      end
    end
  endtask

  // Long sequences used from many places run in one process of their own, so
  // that the simulator builds them once rather than at every call.
  int service_code;
  int service_arg;
  config_t service_cfg;
  bit service_busy;

  initial begin : services
    #3.0;
    forever begin
      wait (service_busy);
      case (service_code)
        1: check_status_quiet_body();
        2: commit_config_body(service_cfg, service_arg != 0);
        3: wait_commit_done();
        default: fail("bench: unknown service");
      endcase
      service_busy = 1'b0;
    end
  end

  task automatic check_status_quiet();
    service_code = 1;
    service_busy = 1'b1;
    wait (!service_busy);
  endtask

  task automatic commit_config(input config_t cfg, input bit wait_done = 1);
    service_code = 2;
    service_cfg = cfg;
    service_arg = wait_done;
    service_busy = 1'b1;
    wait (!service_busy);
  endtask

  task automatic commit_wait();
    service_code = 3;
    service_busy = 1'b1;
    wait (!service_busy);
  endtask

  // Power-up
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    core_fall_cycle = 0;
    apb_fall_pcycle = 0;
    core_reset_seen = 1'b1;
    core_flush_pending = 1'b0;
    wait_cycles(100 + gen.range(0, 20));
    if (gen.rnd() & 1) begin
      apb_reset_release();
      wait_cycles(gen.range(1, 40));
      core_reset_release();
    end else begin
      core_reset_release();
      wait_cycles(gen.range(1, 40));
      apb_reset_release();
    end
    apb_idle(8);
  endtask

  // first read after power-up: the ID register and the lane count
  int lanes;
  task automatic check_id();
    logic [31:0] id;
    apb_read(ADDR_ID, id);
    lanes = id[7:0];
    if (id[31:8] !== 24'h4B4901) fail($sformatf("ID %08h, expected 4B4901xx", id));
    if (lanes != `IFS_LANES) fail($sformatf("ID lane count %0d, expected %0d", lanes, `IFS_LANES));
  endtask


  // Runs
  int next_tag;

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) & 16'hFFFF;
    return tag;
  endfunction

  // distinct phases from one block to the next
  int last_phase_x;
  int last_phase_y;
  function automatic block_c next_block(input int kind, input int target_pair = -1);
    int phase_x;
    int phase_y;
    do phase_x = gen.range(0, 15); while (phase_x == last_phase_x);
    do phase_y = gen.range(0, 15); while (phase_y == last_phase_y);
    last_phase_x = phase_x;
    last_phase_y = phase_y;
    return gen.make_block(take_tag(), kind, phase_x, phase_y, target_pair);
  endfunction

  task automatic print_latency();
    if (idle_latency_count == 0) fail("no block found the engine idle, so no latency was measured");
    else $display("FIGURE result_latency_cycles %0d", max_idle_latency);
  endtask

  // sustained workload, then lone blocks for the latency
  task automatic run_workload();
    block_c b;
    int count;
    int skip;
    int span;
    config_t cfg;
    $display("FIGURE lanes %0d", lanes);
    cfg = gen.random_config(40);
    commit_config(cfg);
    count = 24;
    record_latency = 1'b1;
    for (int i = 0; i < count; i++) begin /*verilator unroll_disable*/
      b = next_block((i % 3 == 2) ? KIND_RANDOM : KIND_NATURAL, i % 9);
      push_block(b);
    end
    wait_drain();
    skip = 3;
    if (result_cycles.size() != count) begin
      fail($sformatf("workload: %0d results for %0d blocks", result_cycles.size(), count));
    end else begin
      span = int'(result_cycles[count - 1] - result_cycles[skip]);
      $display("workload: results %0d to %0d span %0d cycles", skip, count - 1, span);
      $display("FIGURE block_interval_cycles %0d", (span + (count - 1 - skip) - 1) / (count - 1 - skip));
    end
    for (int i = 0; i < 2; i++) begin /*verilator unroll_disable*/
      wait_cycles(gen.range(50, 200));
      b = next_block(KIND_NATURAL);
      push_block(b);
      wait_drain();
    end
    print_latency();
    check_status_quiet();
  endtask

  // second window right behind the first on an idle engine
  task automatic run_latency();
    block_c first;
    block_c second;
    commit_config(gen.random_config(40));
    record_latency = 1'b1;
    for (int variant = 0; variant < 6; variant++) begin /*verilator unroll_disable*/
      wait_cycles(gen.range(40, 120));
      src_gap = (variant % 2 == 1) ? 1 : 0;
      first = next_block(KIND_NATURAL);
      second = next_block(KIND_NATURAL);
      $display("latency: variant %0d, sources at %s rate, tags %04h and %04h", variant,
               src_gap ? "half" : "full", first.tag, second.tag);
      if (variant < 2) begin
        gen.push_window(first);
        gen.push_window(second);
        gen.push_source(first);
        gen.push_source(second);
      end else if (variant < 4) begin
        // windows first, sources a little later
        gen.push_window(first);
        gen.push_window(second);
        wait_cycles(gen.range(10, 60));
        gen.push_source(first);
        gen.push_source(second);
      end else begin
        // sources first, windows a little later
        gen.push_source(first);
        gen.push_source(second);
        wait_cycles(gen.range(10, 60));
        gen.push_window(first);
        gen.push_window(second);
      end
      wait_drain();
      src_gap = 0;
    end
    print_latency();
    check_status_quiet();
  endtask

  // new content for a block until the chosen pair wins under cfg
  function automatic block_c favour_pair(input block_c b, input int target, input config_t cfg);
    block_c candidate;
    longint ssd [9];
    int pair;
    longint cost;
    for (int attempt = 0; attempt < 40; attempt++) begin /*verilator unroll_disable*/
      candidate = gen.make_block(b.tag, (attempt % 3 == 0) ? KIND_NATURAL : (attempt % 3 == 1) ? KIND_COLUMNS : KIND_ROWS,
                                 b.phase_x, b.phase_y, target, 1);
      all_distortions(candidate.win, candidate.src, candidate.phase_x, candidate.phase_y, ssd);
      search(ssd, cfg, pair, cost);
      if (pair == target) break;
    end
    return candidate;
  endfunction

  // random phases on both axes, favouring each pair in turn
  task automatic run_phases();
    block_c b;
    config_t cfg;
    // small rates, so that the distortion picks the pair
    cfg = gen.random_config(2);
    for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
      cfg.rate[n] = gen.range(0, 20);
    end
    commit_config(cfg);
    for (int i = 0; i < 27; i++) begin /*verilator unroll_disable*/
      b = next_block(KIND_NATURAL, i % 9);
      // corner phases first
      if (i < 4) begin
        b.phase_x = (i & 1) ? 15 : 0;
        b.phase_y = (i & 2) ? 15 : 0;
      end
      b = favour_pair(b, i % 9, cfg);
      push_block(b);
    end
    wait_drain();
    commit_config(gen.random_config(400));
    for (int i = 0; i < 8; i++) begin /*verilator unroll_disable*/
      b = next_block((i % 2 == 0) ? KIND_RANDOM : KIND_NATURAL);
      push_block(b);
    end
    wait_drain();
    for (int p = 0; p < 9; p++) begin /*verilator unroll_disable*/
      $display("phases: pair %0d won %0d times", p, pair_histogram[p]);
      if (pair_histogram[p] == 0) fail($sformatf("phases: pair %0d never won, so its kernels went untested as a winner", p));
    end
    check_status_quiet();
  endtask

  // ties, extreme samples, largest lambda and rates
  task automatic run_extremes();
    block_c b;
    config_t cfg;
    int tie_rates [6][9];
    int expected_pair [6];
    // equal rates on a flat window: every pair costs the same, so pair 0
    tie_rates[0] = '{7, 7, 7, 7, 7, 7, 7, 7, 7};
    expected_pair[0] = 0;
    // a stage-1 tie between kernels 1 and 2, and stage 2 ties with it
    tie_rates[1] = '{9, 4, 4, 9, 4, 9, 9, 4, 9};
    expected_pair[1] = 1;
    // stage 1 picks 2, stage 2 ties on 5 and wins on 8
    tie_rates[2] = '{5, 5, 3, 9, 9, 3, 9, 9, 2};
    expected_pair[2] = 8;
    // stage 1 picks 0, then 3 and 6 tie below it: the lower wins
    tie_rates[3] = '{6, 8, 8, 2, 1, 1, 2, 1, 1};
    expected_pair[3] = 3;
    // the cheapest pair overall (7) is never tried
    tie_rates[4] = '{3, 4, 5, 6, 7, 8, 9, 0, 9};
    expected_pair[4] = 0;
    // everything at the largest rate
    tie_rates[5] = '{4095, 4095, 4095, 4095, 4095, 4095, 4095, 4095, 4095};
    expected_pair[5] = 0;
    for (int t = 0; t < 6; t++) begin /*verilator unroll_disable*/
      cfg.lambda = (t == 5) ? 65535 : gen.range(1, 3000);
      for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
        cfg.rate[n] = tie_rates[t][n];
      end
      commit_config(cfg);
      for (int i = 0; i < 2; i++) begin /*verilator unroll_disable*/
        b = gen.make_block(take_tag(), KIND_FLAT, gen.range(0, 15), gen.range(0, 15), -1,
                       (gen.range(0, 1023) << 10) | gen.range(0, 1023));
        push_block(b);
        wait_drain();
        if (pair_histogram[expected_pair[t]] == 0) fail($sformatf("tie case %0d: pair %0d never won", t, expected_pair[t]));
      end
      for (int p = 0; p < 9; p++) begin /*verilator unroll_disable*/
        pair_histogram[p] = 0;
      end
    end
    // extreme samples under the largest lambda and rates
    cfg.lambda = 65535;
    for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
      cfg.rate[n] = 4095;
    end
    commit_config(cfg);
    for (int pattern = 0; pattern < 18; pattern++) begin /*verilator unroll_disable*/
      b = gen.make_block(take_tag(), KIND_EXTREME, gen.range(0, 15), gen.range(0, 15), -1, pattern);
      if (pattern % 4 == 0) begin
        b.phase_x = 8;
        b.phase_y = 8;
      end
      push_block(b);
    end
    // all-zero window against an all-1023 source: the largest cost
    b = gen.make_block(take_tag(), KIND_FLAT, 0, 0, -1, 1023);
    push_block(b);
    wait_drain();
    cfg.lambda = 65535;
    for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
      cfg.rate[n] = (n % 2 == 0) ? 4095 : 0;
    end
    commit_config(cfg);
    for (int pattern = 0; pattern < 6; pattern++) begin /*verilator unroll_disable*/
      b = gen.make_block(take_tag(), KIND_EXTREME, gen.range(0, 15), gen.range(0, 15), -1, pattern * 3 + 1);
      push_block(b);
    end
    wait_drain();
    check_status_quiet();
  endtask

  // result stalls, sparse valids
  task automatic run_stalls();
    block_c b;
    block_c blocks [$];
    logic [31:0] status;
    commit_config(gen.random_config(60));
    for (int phase = 0; phase < 4; phase++) begin /*verilator unroll_disable*/
      res_ready_mode = (phase == 0) ? 1 : (phase == 1) ? 2 : (phase == 2) ? 3 : 2;
      ref_valid_pct = (phase == 3) ? 30 : gen.range(50, 95);
      src_valid_pct = (phase == 3) ? 25 : gen.range(50, 95);
      for (int i = 0; i < 8; i++) begin /*verilator unroll_disable*/
        b = next_block(KIND_NATURAL);
        push_block(b);
      end
      wait_drain(60000);
    end
    // one stream far ahead of the other, results held back at first
    for (int ahead = 0; ahead < 2; ahead++) begin /*verilator unroll_disable*/
      res_ready_mode = 4;
      ref_valid_pct = 100;
      src_valid_pct = 100;
      blocks.delete();
      for (int i = 0; i < 5; i++) begin /*verilator unroll_disable*/
        blocks.push_back(next_block(KIND_NATURAL));
        if (ahead == 0) gen.push_source(blocks[i]);
        else gen.push_window(blocks[i]);
      end
      wait_cycles(gen.range(800, 1500));
      for (int i = 0; i < 5; i++) begin /*verilator unroll_disable*/
        if (ahead == 0) gen.push_window(blocks[i]);
        else gen.push_source(blocks[i]);
      end
      wait_cycles(gen.range(1500, 2500));
      res_ready_mode = 1;
      wait_drain(60000);
    end
    res_ready_mode = 0;
    ref_valid_pct = 100;
    src_valid_pct = 100;

    // A whole window waiting alone for its source keeps busy set. Two in a
    // row, so that each window slot holds one.
    for (int i = 0; i < 2; i++) begin /*verilator unroll_disable*/
      b = next_block(KIND_NATURAL);
      gen.push_window(b);
      wait_ref_beats(92);
      wait_cycles(gen.range(100, 300));
      read_status(status);
      if (status[2] !== 1'b1) fail($sformatf("STATUS %08h: busy clear while a window waits for its source", status));
      gen.push_source(b);
      wait_drain();
    end
    check_status_quiet();
  endtask

  // returns between the edges, once the edge count has reached target
  task automatic wait_until_cycle(input int unsigned target);
    while (cycle < target) begin
      @(posedge clk);
      #(clk_skew_ns / 2.0);
    end
  endtask

  // Three blocks, sources first, the third window started a given number of
  // cycles after the first. Both window slots are taken by the first two, so
  // the third window's first beat waits for the first slot to free.
  task automatic skid_group(input int third_offset, output int unsigned start);
    block_c blocks [3];
    wait_cycles(gen.range(20, 40));
    #(clk_skew_ns / 2.0);
    start = cycle;
    for (int i = 0; i < 3; i++) begin /*verilator unroll_disable*/
      blocks[i] = next_block(KIND_NATURAL);
      gen.push_source(blocks[i]);
    end
    gen.push_window(blocks[0]);
    gen.push_window(blocks[1]);
    wait_until_cycle(start + third_offset);
    gen.push_window(blocks[2]);
    wait_drain();
  endtask

  // Skid refill at the west port. With the third window queued early, its
  // first beat fills the skid buffer and ready reopens 2 cycles after the slot
  // frees. A window started 5 cycles before that point has its first beat in
  // the port flop one cycle before the slot frees, so the next beat lands in
  // the entry that is being popped. A few neighbouring starts cover a slot
  // that frees a cycle earlier or later from one group to the next.
  task automatic run_skid();
    int unsigned group_start;
    int rise_offset;
    int attempt;
    int shift;
    commit_config(gen.random_config(60));
    skid_group(0, group_start);
    rise_offset = int'(ref_ready_rise_cycle - group_start);
    $display("skid: with the third window queued early, ref_ready reopened %0d cycles after the group started", rise_offset);
    for (attempt = 0; attempt < 5 && skid_refills == 0; attempt++) begin /*verilator unroll_disable*/
      shift = (attempt % 2 == 0) ? attempt / 2 : -(attempt + 1) / 2;
      skid_group(rise_offset - 5 + shift, group_start);
    end
    if (skid_refills == 0) fail("skid: no beat reached the skid buffer in the cycle that its waiting first beat left");
    else $display("skid: %0d refills after %0d groups", skid_refills, attempt + 1);
    check_status_quiet();
  endtask

  // back-to-back configuration writes and commits in traffic
  task automatic run_config();
    block_c b;
    config_t cfg;
    config_t refused;
    bit accepted;
    logic [31:0] status;
    logic [31:0] data;
    // register map
    apb_read_check(ADDR_ID);
    apb_read_check(ADDR_LAMBDA);
    apb_read_check(ADDR_COMMIT);
    apb_write(ADDR_LAMBDA, 32'hFFFF_FFFF);
    apb_read_check(ADDR_LAMBDA);
    for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
      apb_write(ADDR_RATE0 + 12'(4 * n), 32'hFFFF_FFFF);
      apb_read_check(ADDR_RATE0 + 12'(4 * n));
    end
    for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
      apb_read_check(ADDR_RATE0 + 12'(4 * n));
    end
    apb_write(ADDR_ID, 32'h0);
    apb_read_check(ADDR_ID);
    apb_write(12'h034, 32'hFFFF_FFFF);
    apb_read_check(12'h034);
    apb_write(12'h40C, 32'h1234_5678);
    apb_read_check(12'h40C);
    apb_read_check(ADDR_LAMBDA);
    apb_read_check(12'hFFC);
    apb_read_check(12'h80C);
    apb_read_check(12'h810);
    commit_wait();

    // ten writes then COMMIT, while blocks stream through
    start_traffic(30);
    for (int round = 0; round < 8; round++) begin /*verilator unroll_disable*/
      wait_cycles(gen.range(100, 700));
      cfg = gen.random_config((round % 2 == 0) ? 300 : 65535);
      write_config(cfg);
      apb_commit(1, accepted);
      if (round % 2 == 0) begin
        // a COMMIT while the first is pending is refused and changes nothing
        refused = gen.random_config(65535);
        apb_write(ADDR_LAMBDA, 32'(refused.lambda));
        apb_commit(0, accepted);
        apb_read_check(ADDR_LAMBDA);
        apb_read_check(ADDR_RATE0 + 12'h20);
      end else if (round == 3) begin
        apb_commit(0, accepted);
        apb_commit(0, accepted);
      end
      commit_wait();
    end
    wait_drain();

    // configuration written and COMMIT while the core is in reset
    start_traffic(4);
    wait_ref_beats(150);
    apb_align();
    core_reset_assert();
    ref_flush = 1'b1;
    src_flush = 1'b1;
    apb_idle(12);
    read_status(status);
    if (status[1] !== 1'b1 || status[0] !== 1'b1) fail($sformatf("STATUS %08h during a core reset: expected core_in_reset and commit_pending", status));
    cfg = gen.random_config(65535);
    write_config(cfg);
    apb_commit(0, accepted);
    apb_read_check(ADDR_LAMBDA);
    apb_idle(gen.range(2, 10));
    core_reset_release();
    start_traffic(3);
    commit_wait();
    wait_drain();
    // the refused set is still in the registers: commit it now
    apb_commit(1, accepted);
    commit_wait();
    start_traffic(3);
    wait_drain();
    if (cfg_min != cfg_list.size() - 1) fail("blocks after the last commit did not use it");
    check_status_quiet();
  endtask

  task automatic start_traffic(input int count);
    block_c b;
    for (int i = 0; i < count; i++) begin /*verilator unroll_disable*/
      b = next_block(KIND_NATURAL);
      push_block(b);
    end
  endtask

  function automatic string stream_state();
    return $sformatf("window beats queued %0d, source beats queued %0d", gen.ref_queue.size(), gen.src_queue.size());
  endfunction

  // Framing and tag events that flip the event toggles, then cleared, so that
  // a reset that follows must leave the sticky bits clear: 1 short window,
  // 2 long source, 4 stale source.
  task automatic raise_events(input int mask, input bit clear = 1);
    block_c b;
    if (mask & 1) begin
      b = next_block(KIND_NATURAL);
      gen.push_window(b, 50);
      gen.push_source(b);
    end
    if (mask & 2) begin
      b = next_block(KIND_NATURAL);
      gen.push_window(b);
      gen.push_source(b, 70);
    end
    if (mask & 4) begin
      b = gen.make_block((next_tag - 3) & 16'hFFFF, KIND_NATURAL, 1, 2);
      gen.push_source(b);
      b = next_block(KIND_NATURAL);
      push_block(b);
    end
    if (clear) check_status_quiet();
    else wait_drain();
  endtask

  // core reset alone in traffic
  task automatic run_core_reset();
    block_c b;
    logic [31:0] status;
    // tags that a zero upper field (tag 0) precedes in serial order
    next_tag = gen.range(1, 30000);
    commit_config(gen.random_config(50));
    raise_events(7);

    // mid-window, neighbours restart at a block boundary
    start_traffic(3);
    wait_ref_beats(92 + gen.range(20, 60));
    $display("core reset mid-window, restart: %s", stream_state());
    core_reset_assert();
    ref_flush = 1'b1;
    src_flush = 1'b1;
    wait_cycles(gen.range(100, 300));
    read_status(status);
    core_reset_release();
    // the first beats wait at the ports while ready is low
    start_traffic(3);
    wait_drain();
    check_status_quiet();

    // mid-source, neighbours restart
    b = next_block(KIND_NATURAL);
    gen.push_window(b);
    wait_ref_beats(92);
    gen.push_source(b);
    start_traffic(2);
    while (gen.src_queue.size() > 64 * 3 - 30) @(posedge clk);
    $display("core reset mid-source, restart: %s", stream_state());
    core_reset_assert();
    ref_flush = 1'b1;
    src_flush = 1'b1;
    wait_cycles(gen.range(3, 40));
    core_reset_release();
    start_traffic(2);
    wait_drain();
    check_status_quiet();

    // mid-window and mid-source, both tails still sent
    b = next_block(KIND_NATURAL);
    gen.push_window(b, 92, 1, 1);
    gen.push_source(b, 64, 1, 1);
    start_traffic(2);
    wait_ref_beats(40);
    $display("core reset mid-window and mid-source, tails sent: %s", stream_state());
    core_reset_assert();
    wait_cycles(gen.range(3, 30));
    core_reset_release();
    wait_drain();
    check_status_quiet();

    // window accepted whole, source cut at beat 30, then its tail and the next blocks
    b = next_block(KIND_NATURAL);
    gen.push_window(b, 92, 1, 1);
    wait_ref_beats(92);
    gen.push_source(b, 64, 1, 1);
    while (gen.src_queue.size() > 64 - 30) @(posedge clk);
    $display("core reset after a whole window, source tail sent: %s", stream_state());
    core_reset_assert();
    wait_cycles(gen.range(3, 30));
    core_reset_release();
    start_traffic(2);
    wait_drain();
    check_status_quiet();

    // the same with a source whose tail carries zero upper bits
    b = next_block(KIND_NATURAL);
    gen.push_window(b, 92, 1, 1);
    wait_ref_beats(92);
    gen.push_source(b, 64, 1, 2);
    while (gen.src_queue.size() > 64 - 30) @(posedge clk);
    core_reset_assert();
    wait_cycles(gen.range(3, 30));
    core_reset_release();
    start_traffic(2);
    wait_drain();
    check_status_quiet();

    // Exact port edges. A result waits at the port and both ready outputs are
    // high when rst_n falls, in the access phase of an accepted COMMIT. That
    // copy is still waiting when the stretch ends, so ready reopens at the
    // earliest edge.
    res_ready_mode = 4;
    start_traffic(1);
    wait (res_valid === 1'b1);
    wait_cycles(gen.range(5, 20));
    write_config(gen.random_config(100));
    apb_align();
    apb_post(OP_COMMIT, ADDR_COMMIT, gen.rnd(), 1);
    #(10.0);
    @(posedge clk);
    #(clk_skew_ns);
    reset_probe_data = res_data;
    reset_probe_step = 1;
    core_reset_assert();
    wait_cycles(gen.range(20, 60));
    #(clk_skew_ns);
    if (reset_probe_step != 2) fail("bench: the port check at the 4th edge after rst_n fell did not run");
    reset_probe_step = 3;
    core_reset_release();
    res_ready_mode = 0;
    apb_wait();
    wait_cycles(CORE_READY_EDGE + 2);
    if (reset_probe_step != 0) fail("bench: the ready check after the stretch did not run");
    start_traffic(2);
    wait_drain();
    check_status_quiet();

    // results after recovery, and a commit
    commit_config(gen.random_config(50));
    start_traffic(2);
    wait_drain();
    check_status_quiet();
  endtask

  // core resets of three clk cycles at several pclk phases
  task automatic run_short_reset();
    block_c b;
    logic [31:0] status;
    bit accepted;
    real offset;
    commit_config(gen.random_config(50));
    for (int i = 0; i < 6; i++) begin /*verilator unroll_disable*/
      raise_events(i + 1);
      if (i % 2 == 0) start_traffic(2);
      if (i % 2 == 0) wait_ref_beats(gen.range(10, 150));
      else wait_cycles(gen.range(10, 100));
      if (i % 3 == 1) begin
        // a commit still on its way when the reset comes
        write_config(gen.random_config(100));
        apb_commit(-1, accepted);
      end
      @(posedge pclk);
      offset = 10.0 * i / 6.0 + 0.37;
      core_reset_pulse(3, offset);
      ref_flush = 1'b1;
      src_flush = 1'b1;
      wait_cycles(2);
      start_traffic(2);
      apb_align();
      commit_wait();
      wait_drain();
      commit_config(gen.random_config(100));
      start_traffic(1);
      wait_drain();
      check_status_quiet();
    end
  endtask

  // early, late and missing last on both streams
  task automatic run_framing();
    block_c b;
    block_c c;
    int lengths [6];
    commit_config(gen.random_config(30));
    start_traffic(1);
    wait_drain();
    // windows too short and too long
    lengths = '{1, 50, 91, 93, 130, 92};
    for (int i = 0; i < 5; i++) begin /*verilator unroll_disable*/
      b = next_block(KIND_NATURAL);
      gen.push_window(b, lengths[i]);
      gen.push_source(b);
      start_traffic(1);
      wait_drain();
      check_status_quiet();
    end
    // sources too short and too long
    lengths = '{1, 33, 63, 65, 100, 64};
    for (int i = 0; i < 5; i++) begin /*verilator unroll_disable*/
      b = next_block(KIND_NATURAL);
      gen.push_window(b);
      gen.push_source(b, lengths[i]);
      start_traffic(1);
      wait_drain();
      check_status_quiet();
    end
    // missing last on a window: it swallows the next window
    b = next_block(KIND_NATURAL);
    c = next_block(KIND_NATURAL);
    gen.push_window(b, 92, 0);
    gen.push_window(c);
    gen.push_source(b);
    gen.push_source(c);
    start_traffic(2);
    wait_drain();
    check_status_quiet();
    // missing last on a source: it swallows the next source
    b = next_block(KIND_NATURAL);
    c = next_block(KIND_NATURAL);
    gen.push_window(b);
    gen.push_window(c);
    gen.push_source(b, 64, 0);
    gen.push_source(c);
    start_traffic(2);
    wait_drain();
    check_status_quiet();
    // early last on both
    b = next_block(KIND_NATURAL);
    gen.push_window(b, 60);
    gen.push_source(b, 40);
    start_traffic(2);
    wait_drain();
    check_status_quiet();
  endtask

  // a slipped source stream realigns by tag
  task automatic run_slip();
    block_c b;
    block_c lost;
    block_c stale;
    commit_config(gen.random_config(30));
    next_tag = 16'hFFFC;
    start_traffic(2);
    wait_drain();
    // a source lost: its window is answered as malformed
    lost = next_block(KIND_NATURAL);
    gen.push_window(lost);
    start_traffic(2);
    wait_drain();
    check_status_quiet();
    // an extra, older source: discarded
    stale = next_block(KIND_NATURAL);
    gen.push_source(stale);
    b = next_block(KIND_NATURAL);
    gen.push_window(b);
    gen.push_source(b);
    start_traffic(1);
    wait_drain();
    check_status_quiet();
    // a window lost: its source is older than the next window and is dropped
    lost = next_block(KIND_NATURAL);
    gen.push_source(lost);
    start_traffic(2);
    wait_drain();
    check_status_quiet();
    // two sources lost in a row
    lost = next_block(KIND_NATURAL);
    gen.push_window(lost);
    lost = next_block(KIND_NATURAL);
    gen.push_window(lost);
    start_traffic(2);
    wait_drain();
    check_status_quiet();
    // a lost src_last in sustained traffic
    start_traffic(1);
    lost = next_block(KIND_NATURAL);
    gen.push_window(lost);
    gen.push_source(lost, 64, 0);
    start_traffic(3);
    wait_drain();
    check_status_quiet();
    // a mismatch in sustained traffic
    start_traffic(2);
    lost = next_block(KIND_NATURAL);
    gen.push_window(lost);
    start_traffic(2);
    stale = gen.make_block((next_tag - 5) & 16'hFFFF, KIND_NATURAL, 3, 4);
    gen.push_source(stale);
    start_traffic(2);
    wait_drain();
    check_status_quiet();
  endtask

  // APB reset alone in traffic, short and long
  task automatic run_apb_reset();
    block_c b;
    logic [31:0] status;
    bit accepted;
    config_t cfg;
    int hold [4];
    hold = '{3, 40, 3, 8};
    for (int i = 0; i < 4; i++) begin /*verilator unroll_disable*/
      // events before the reset, cleared or still flagged
      raise_events(7 - i, i % 2 == 0);
      cfg = gen.random_config(200);
      cfg.lambda = gen.range(1, 200);
      commit_config(cfg, (i != 2));
      if (i == 2) begin
        // reset while the commit is still travelling, core idle
        apb_idle(gen.range(0, 3));
      end else begin
        start_traffic(4);
        wait_ref_beats(gen.range(50, 200));
      end
      apb_reset_assert();
      apb_idle(hold[i]);
      apb_reset_release();
      // first access in the first cycle after the reset, accepted once pready rises
      cfg = gen.random_config(200);
      cfg.lambda = gen.range(1, 200);
      if (i % 2 == 0) begin
        apb_read_check(ADDR_LAMBDA);
        apb_write(ADDR_LAMBDA, 32'(cfg.lambda));
      end else begin
        apb_write(ADDR_LAMBDA, 32'(cfg.lambda));
      end
      apb_read_check(ADDR_LAMBDA);
      for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
        apb_read_check(ADDR_RATE0 + 12'(4 * n));
      end
      read_status(status);
      if (status[10:8] !== 3'b000) fail($sformatf("STATUS %08h after an APB reset: sticky bits set", status));
      commit_wait();
      wait_drain();
      // blocks sent after the reset values reached the core use them
      start_traffic(1);
      wait_drain();
      // LAMBDA alone written, so the cost takes the rates' reset values
      apb_commit(1, accepted);
      commit_wait();
      start_traffic(2);
      wait_drain();
      commit_config(gen.random_config(200));
      start_traffic(2);
      wait_drain();
      check_status_quiet();
    end
    test_mode_resets();
  endtask

  // Both resets with test_mode at 1 and scan_en at 0. Each internal reset is
  // then the pin itself, which the reset checks above allow for. test_mode
  // changes only while both pins have long been high, where either reset
  // path gives no reset.
  task automatic test_mode_resets();
    logic [31:0] status;
    config_t cfg;
    int unsigned commit_end;
    cfg = gen.random_config(200);
    cfg.lambda = gen.range(1, 200);
    commit_config(cfg);
    raise_events(7);
    apb_align();
    test_mode = 1'b1;
    $display("test mode: on");

    // core reset with a result held at the port and a window arriving
    res_ready_mode = 4;
    start_traffic(3);
    wait (res_valid === 1'b1);
    wait_ref_beats(gen.range(20, 60));
    @(posedge clk);
    #(clk_skew_ns);
    core_reset_assert();
    ref_flush = 1'b1;
    src_flush = 1'b1;
    res_ready_mode = 0;
    wait_cycles(gen.range(100, 140));
    read_status(status);
    if (status[1:0] !== 2'b11) fail($sformatf("STATUS %08h during a core reset in test mode: expected core_in_reset and commit_pending", status));
    wait_cycles(gen.range(0, 11));
    @(posedge clk);
    #(clk_skew_ns);
    core_reset_release();
    start_traffic(2);
    wait_drain();
    check_status_quiet();

    // APB reset in traffic, with a read held by it
    start_traffic(3);
    wait_ref_beats(gen.range(50, 200));
    apb_align();
    apb_reset_assert();
    apb_post(OP_READ_CHECK, ADDR_LAMBDA, gen.rnd());
    apb_idle(gen.range(3, 8));
    apb_reset_release();
    apb_wait();
    apb_write(ADDR_LAMBDA, 32'(gen.range(1, 200)));
    apb_read_check(ADDR_LAMBDA);
    apb_read_check(ADDR_RATE0 + 12'h10);
    read_status(status);
    if (status[10:8] !== 3'b000) fail($sformatf("STATUS %08h after an APB reset in test mode: sticky bits set", status));
    commit_wait();
    wait_drain();
    start_traffic(1);
    wait_drain();
    commit_config(gen.random_config(200));
    start_traffic(2);
    wait_drain();
    check_status_quiet();

    // A core reset so short that the APB side sees it only in the setup phase
    // of a COMMIT. The COMMIT is accepted and its copy reaches the core first,
    // but the APB side still sends the configuration again after the reset.
    // commit_pending therefore reads 0 only once that resend is back, later
    // than one round trip of the COMMIT alone.
    cfg = gen.random_config(200);
    cfg.lambda = gen.range(1, 200);
    write_config(cfg);
    apb_align();
    #(5.5);
    @(posedge clk);
    #(clk_skew_ns);
    core_reset_assert();
    wait_cycles(5);
    #(clk_skew_ns);
    core_reset_release();
    apb_post(OP_COMMIT, ADDR_COMMIT, gen.rnd(), 1);
    apb_wait();
    commit_end = pcycle;
    forever begin
      read_status(status);
      if (status[0] === 1'b0 || pcycle > commit_end + 40) break;
    end
    $display("test mode: COMMIT in the setup phase that saw a short core reset, commit_pending read 0 %0d pclk edges after the access phase",
             pcycle - 1 - commit_end);
    if (pcycle - 1 - commit_end > TEST_RESEND_PCLK) begin
      fail($sformatf("test mode: commit_pending still 1 more than %0d pclk cycles after a COMMIT that saw a short core reset",
                     TEST_RESEND_PCLK));
    end
    if (pcycle - 1 - commit_end <= COMMIT_TRIP_PCLK) begin
      fail($sformatf("test mode: commit_pending read 0 %0d pclk edges after a COMMIT that saw a short core reset, too early for the resend after it",
                     pcycle - 1 - commit_end));
    end
    wait_drain();
    start_traffic(2);
    wait_drain();
    check_status_quiet();

    apb_align();
    test_mode = 1'b0;
    $display("test mode: off");
    start_traffic(1);
    wait_drain();
  endtask

  // Recovery from a core reset in test mode: when both ready outputs rise,
  // and every STATUS read in the meantime with the pclk edge that sampled it
  bit recovery_watch;
  bit recovery_rose;
  real recovery_fall_ns;
  real recovery_rise_ns;
  int unsigned recovery_rise_cycle;
  real recovery_pclk_ns;
  logic [31:0] recovery_status [$];
  real recovery_sample_ns [$];

  always @(posedge clk) begin
    #(clk_skew_ns / 2.0);
    if (recovery_watch && rst_n) begin
      if (!recovery_rose && ref_ready === 1'b1 && src_ready === 1'b1) begin
        recovery_rose = 1'b1;
        recovery_rise_ns = clk_edge_ns;
        recovery_rise_cycle = cycle;
      end else if (recovery_rose && (ref_ready !== 1'b1 || src_ready !== 1'b1)) begin
        fail($sformatf("test reset: ref_ready %b, src_ready %b after both rose, with no traffic", ref_ready, src_ready));
      end
    end
  end

  // a read returns STATUS as sampled at the edge that ends its setup phase
  always @(posedge pclk) begin
    if (recovery_watch && apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && apb_paddr == ADDR_STATUS) begin
      recovery_status.push_back(apb_prdata);
      recovery_sample_ns.push_back(recovery_pclk_ns);
    end
    recovery_pclk_ns = $realtime;
  end

  // run totals
  int test_resets;
  real test_ready_min_pclk;
  real test_ready_max_pclk;
  int test_ready_min_clk;
  int test_ready_max_clk;
  real test_pending_max_pclk;

  function automatic bit recovery_pending_cleared();
    bit seen;
    seen = 1'b0;
    foreach (recovery_status[n]) begin
      if (recovery_status[n][1] === 1'b1) seen = 1'b1;
      else if (seen && recovery_status[n][0] === 1'b0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // One core reset of a number of clk periods in test mode, falling offset_ns
  // after a pclk edge and clear of any clk edge. STATUS is read back to back
  // from the release until the resend is back.
  task automatic test_reset_pulse(input real offset_ns, input int periods);
    real since;
    real ready_pclk;
    real pending_pclk;
    int ready_clk;
    int seen;
    int cleared;
    int done;
    logic [31:0] status;
    string label;
    @(posedge pclk);
    #(offset_ns);
    since = $realtime - clk_edge_ns;
    if (since < 0.1 || since > period_ns - 0.1) #(0.25);
    label = $sformatf("test reset %0d (%0d clk cycles, %0.3f ns after a pclk edge)", test_resets, periods,
                      $realtime - pclk_edge_ns);
    recovery_status.delete();
    recovery_sample_ns.delete();
    recovery_rose = 1'b0;
    recovery_fall_ns = $realtime;
    recovery_watch = 1'b1;
    core_reset_assert();
    #(period_ns * periods);
    core_reset_release();
    for (int n = 0; n < 16; n++) begin /*verilator unroll_disable*/
      apb_post(OP_STATUS, ADDR_STATUS, gen.rnd());
    end
    apb_wait();
    while (!recovery_pending_cleared() && recovery_status.size() < 30) read_status(status);
    recovery_watch = 1'b0;
    test_resets++;

    // core_in_reset from seen to cleared, commit_pending from seen to done.
    // The APB side sets its resend flag in the cycle after it first sees the
    // reset, so the first read that shows core_in_reset may still show
    // commit_pending at 0. Every later read shows it at 1 until the resend is
    // back.
    seen = -1;
    cleared = -1;
    done = -1;
    foreach (recovery_status[n]) begin
      status = recovery_status[n];
      if (status[10:8] !== 3'b000) fail($sformatf("%s: STATUS %08h, a sticky bit set by the reset", label, status));
      if (status[2] !== 1'b0) fail($sformatf("%s: STATUS %08h, busy with no traffic", label, status));
      if (seen < 0) begin
        if (status[1] === 1'b1) seen = n;
      end else if (cleared < 0) begin
        if (status[1] === 1'b0) cleared = n;
      end else if (status[1] !== 1'b0) begin
        fail($sformatf("%s: STATUS %08h, core_in_reset set again", label, status));
      end
      if (seen >= 0 && n > seen && done < 0 && status[0] === 1'b0) done = n;
      else if (done >= 0 && status[0] !== 1'b0) fail($sformatf("%s: STATUS %08h, commit_pending set again", label, status));
      if (seen >= 0 && done >= 0 && cleared < 0) begin
        fail($sformatf("%s: STATUS %08h, commit_pending clear while core_in_reset reads 1", label, status));
      end
    end
    if (seen < 0) begin
      fail($sformatf("%s: core_in_reset never read 1 in %0d reads", label, recovery_status.size()));
      return;
    end
    if (!recovery_rose) begin
      fail($sformatf("%s: ref_ready %b, src_ready %b still low %0.1f ns after rst_n fell", label, ref_ready, src_ready,
                     $realtime - recovery_fall_ns));
      return;
    end

    ready_pclk = (recovery_rise_ns - recovery_fall_ns) / 10.0;
    ready_clk = int'(recovery_rise_cycle - core_fall_cycle);
    if (ready_pclk > real'(TEST_READY_PCLK)) begin
      fail($sformatf("%s: ready rose %0.2f pclk cycles after rst_n fell, bound %0d", label, ready_pclk, TEST_READY_PCLK));
    end
    if (cleared < 0) begin
      fail($sformatf("%s: core_in_reset still 1 in the last of %0d reads", label, recovery_status.size()));
    end else if (recovery_sample_ns[cleared] > recovery_rise_ns) begin
      fail($sformatf("%s: core_in_reset first read 0 at %0.2f pclk cycles after rst_n fell, after ready rose at %0.2f",
                     label, (recovery_sample_ns[cleared] - recovery_fall_ns) / 10.0, ready_pclk));
    end
    if (done < 0) begin
      fail($sformatf("%s: commit_pending still 1 in the last of %0d reads", label, recovery_status.size()));
      return;
    end
    pending_pclk = (recovery_sample_ns[done] - recovery_fall_ns) / 10.0;
    if (recovery_sample_ns[done] < recovery_rise_ns) begin
      fail($sformatf("%s: commit_pending read 0 at %0.2f pclk cycles after rst_n fell, before ready rose at %0.2f",
                     label, pending_pclk, ready_pclk));
    end
    $display("%s: ready rose %0.2f pclk (%0d clk) cycles after rst_n fell, commit_pending read 0 at %0.2f", label,
             ready_pclk, ready_clk, pending_pclk);

    if (test_resets == 1 || ready_pclk < test_ready_min_pclk) test_ready_min_pclk = ready_pclk;
    if (test_resets == 1 || ready_pclk > test_ready_max_pclk) test_ready_max_pclk = ready_pclk;
    if (test_resets == 1 || ready_clk < test_ready_min_clk) test_ready_min_clk = ready_clk;
    if (test_resets == 1 || ready_clk > test_ready_max_clk) test_ready_max_clk = ready_clk;
    if (pending_pclk > test_pending_max_pclk) test_pending_max_pclk = pending_pclk;
  endtask

  // Short core resets in test mode, at pclk phases over a whole period: on an
  // idle core, then with the event toggles left at 1 and the sticky bits
  // cleared just before.
  task automatic run_test_reset();
    block_c b;
    logic [31:0] status;
    int count;
    int periods;
    real offset;
    test_resets = 0;
    test_pending_max_pclk = 0.0;
    commit_config(gen.random_config(200));
    start_traffic(1);
    wait_drain();
    apb_align();
    test_mode = 1'b1;
    $display("test mode: on");

    // idle resets, each followed by a block. The APB reset halfway makes the
    // reset values the configuration that is sent again.
    for (int i = 0; i < 24; i++) begin /*verilator unroll_disable*/
      if (i == 0 || i == 8 || i == 20) commit_config(gen.random_config(200));
      if (i == 16) begin
        apb_align();
        apb_reset_assert();
        apb_idle(gen.range(3, 6));
        apb_reset_release();
        commit_wait();
      end
      periods = (i % 4 == 3) ? gen.range(4, 10) : 3;
      offset = 10.0 * i / 24.0 + real'(gen.range(0, 416)) / 1000.0;
      test_reset_pulse(offset, periods);
      b = next_block(KIND_NATURAL);
      push_block(b);
      wait_drain();
      check_status_quiet();
    end

    // Each group flips every event toggle an odd number of times, so the
    // first reset of the group finds them at 1 and the second at 0.
    for (int group = 0; group < 8; group++) begin /*verilator unroll_disable*/
      count = (group == 2 || group == 5) ? 3 : 1;
      for (int n = 0; n < count; n++) begin /*verilator unroll_disable*/
        b = next_block(KIND_NATURAL);
        gen.push_window(b, 25);
        gen.push_source(b);
        b = next_block(KIND_NATURAL);
        gen.push_window(b);
        gen.push_source(b, 70);
        b = gen.make_block((next_tag - 3) & 16'hFFFF, KIND_NATURAL, 1, 2);
        gen.push_source(b);
        b = next_block(KIND_NATURAL);
        push_block(b);
      end
      wait_drain();
      apb_idle(QUIET_PCLK);
      if ({sticky_tag, sticky_src, sticky_ref} !== 3'b111) fail("bench: the events of a group do not flag all three sticky bits");
      read_status(status);
      if (status[10:8] !== 3'b111) fail($sformatf("test reset group %0d: STATUS %08h after %0d events of each kind", group, status, count));
      apb_write(ADDR_STATUS, 32'h700);
      sticky_ref = 1'b0;
      sticky_src = 1'b0;
      sticky_tag = 1'b0;
      read_status(status);
      if (status[10:8] !== 3'b000) fail($sformatf("test reset group %0d: STATUS %08h after the W1C clear", group, status));
      for (int r = 0; r < 2; r++) begin /*verilator unroll_disable*/
        offset = 10.0 * (2 * group + r) / 16.0 + real'(gen.range(0, 624)) / 1000.0;
        test_reset_pulse(offset, 3);
        check_status_quiet();
      end
    end
    start_traffic(2);
    wait_drain();
    check_status_quiet();

    $display("test reset: %0d core resets, ready rose %0.2f to %0.2f pclk cycles (%0d to %0d clk cycles) after rst_n fell, commit_pending read 0 by %0.2f pclk cycles",
             test_resets, test_ready_min_pclk, test_ready_max_pclk, test_ready_min_clk, test_ready_max_clk, test_pending_max_pclk);
    if (test_resets != 40) fail($sformatf("test reset: %0d resets measured, 40 run", test_resets));

    apb_align();
    test_mode = 1'b0;
    $display("test mode: off");
    start_traffic(1);
    wait_drain();
  endtask

  // Vectors of the Python model. A record holds a control word (ref beats in
  // 15:0, source beats in 31:16), 92 window beats, the descriptor, 64 source
  // beats, lambda, nine rates and the expected result.
  localparam int VECTOR_WORDS = 4096;
  localparam int RECORD_WORDS = 169;
  logic [63:0] vector_mem [0:VECTOR_WORDS-1];
  logic [63:0] vector_expect [$];
  logic [63:0] vector_result;
  bit vectors_active;

  task automatic run_vector_file(input string path);
    int records;
    int base;
    int ref_beats;
    int src_beats;
    config_t cfg;
    config_t current;
    bit have_config;
    ref_beat_t ref_beat;
    src_beat_t src_beat;
    for (int i = 0; i < VECTOR_WORDS; i++) begin /*verilator unroll_disable*/
      vector_mem[i] = '1;
    end
    $readmemh(path, vector_mem);
    records = int'(vector_mem[0]);
    if (vector_mem[0] === '1 || vector_mem[1] !== 64'(RECORD_WORDS) || records <= 0 ||
        2 + records * RECORD_WORDS > VECTOR_WORDS) begin
      fail($sformatf("vector file %s missing or unreadable (words %016h %016h)", path, vector_mem[0], vector_mem[1]));
      return;
    end
    $display("vectors: %s, %0d records", path, records);
    have_config = 1'b0;
    for (int n = 0; n < records; n++) begin /*verilator unroll_disable*/
      base = 2 + n * RECORD_WORDS;
      ref_beats = int'(vector_mem[base][15:0]);
      src_beats = int'(vector_mem[base][31:16]);
      cfg.lambda = int'(vector_mem[base + 158][15:0]);
      for (int k = 0; k < 9; k++) begin /*verilator unroll_disable*/
        cfg.rate[k] = int'(vector_mem[base + 159 + k][11:0]);
      end
      if (!have_config || cfg != current) begin
        wait_drain();
        commit_config(cfg);
        current = cfg;
        have_config = 1'b1;
      end
      for (int i = 0; i < ref_beats; i++) begin /*verilator unroll_disable*/
        ref_beat.data = (i < 92) ? vector_mem[base + 1 + i] : 64'd0;
        ref_beat.desc = (i == 0) ? vector_mem[base + 93][23:0] : gen.rnd();
        ref_beat.last = (i == ref_beats - 1);
        gen.ref_queue.push_back(ref_beat);
      end
      for (int i = 0; i < src_beats; i++) begin /*verilator unroll_disable*/
        src_beat.data = (i < 64) ? vector_mem[base + 94 + i] : 64'd0;
        src_beat.last = (i == src_beats - 1);
        gen.src_queue.push_back(src_beat);
      end
      if (ref_beats != 0) vector_expect.push_back(vector_mem[base + 168]);
    end
    wait_drain();
    if (vector_expect.size() != 0) fail($sformatf("%0d results of %s never came", vector_expect.size(), path));
  endtask

  task automatic run_vectors();
    vectors_active = 1'b1;
    run_vector_file("tests/cases/ifs_vectors.hex");
    if (!(sticky_ref && sticky_src && sticky_tag)) fail("vectors: the bench model does not flag all three sticky events");
    check_status_quiet();
    run_vector_file("tests/cases/ifs_workload.hex");
    check_status_quiet();
    vectors_active = 1'b0;
  endtask

  // Main
  initial begin
    errors = 0;
    finishing = 1'b0;
    cycle = 0;
    pcycle = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    gen = new(seed);
    clk_low_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    clk_skew_ns = $floor(period_ns * 250.0) / 1000.0;
    pclk_phase_ns = real'(gen.range(0, 9999)) / 1000.0;
    pclk_skew_ns = 2.0;
    watchdog_us = 150.0;
    $display("run %s seed %0d clk %0.3f ns, pclk phase %0.3f ns", test_name, seed, period_ns, pclk_phase_ns);

    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    ref_valid = 1'b0;
    ref_data = 64'd0;
    ref_desc = 24'd0;
    ref_last = 1'b0;
    src_valid = 1'b0;
    src_data = 64'd0;
    src_last = 1'b0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    ref_valid_pct = 100;
    src_valid_pct = 100;
    ref_gap = 0;
    src_gap = 0;
    ref_gap_left = 0;
    src_gap_left = 0;
    ref_flush = 1'b0;
    src_flush = 1'b0;
    res_ready_mode = 0;
    res_stall_left = 0;
    res_run_left = 0;
    judge_core = 1'b0;
    judge_apb = 1'b0;
    prev_res_hold = 1'b0;
    res_present = 1'b0;
    results_seen = 0;
    malformed_seen = 0;
    max_idle_latency = 0;
    idle_latency_count = 0;
    record_latency = 1'b0;
    for (int p = 0; p < 9; p++) begin /*verilator unroll_disable*/
      pair_histogram[p] = 0;
    end
    window_held = 1'b0;
    model_empty = 1'b1;
    window_held_since = 0;
    model_empty_since = 0;
    sticky_ref = 1'b0;
    sticky_src = 1'b0;
    sticky_tag = 1'b0;
    win_current = null;
    src_current = null;
    cfg_min = 0;
    cfg_append(zero_config());
    reg_model = zero_config();
    commit_seen = 1'b0;
    commit_accept_pcycle = 0;
    pending_known_clear = 1'b0;
    apb_rise_pcycle = 0;
    core_rise_cycle = 0;
    next_tag = gen.range(0, 60000);
    last_phase_x = -1;
    last_phase_y = -1;
    lanes = 0;
    ready_rise_pending = 1'b0;
    core_reset_direct = 1'b0;
    core_rise_clean = 1'b0;
    apb_fall_clean = 1'b0;
    apb_rise_clean = 1'b0;
    apb_settled_before_fall = 1'b0;
    clk_edge_ns = 0.0;
    pclk_edge_ns = 0.0;
    reset_probe_step = 0;
    reset_probe_data = 64'd0;
    ref_fire_last = 1'b0;
    ref_fire_before = 1'b0;
    ref_ready_last = 1'b0;
    ref_ready_rise_cycle = 0;
    skid_refills = 0;
    apb_reset_direct = 1'b0;
    test_ready_limit = int'(80.0 / period_ns) + 6;
    vectors_active = 1'b0;
    recovery_watch = 1'b0;
    recovery_rose = 1'b0;

    power_up();
    check_id();
    commit_wait();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "phases": run_phases();
      "extremes": run_extremes();
      "stalls": run_stalls();
      "config": run_config();
      "core_reset": run_core_reset();
      "short_reset": begin
        run_short_reset();
        run_test_reset();
      end
      "framing": begin
        run_framing();
        run_slip();
      end
      "skid": run_skid();
      "apb_reset": run_apb_reset();
      "vectors": run_vectors();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (results_seen == 0 && test_name != "") fail("no result was checked");
    $display("run %s: %0d results checked, %0d malformed, %0d cycles", test_name, results_seen, malformed_seen, cycle);
    finish_run();
  end

endmodule
