// Block content and random numbers for the Kalyke-IFS testbench
package ifs_tb_stimulus;
  import ifs_tb_model::*;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_NATURAL = 1;
  localparam int KIND_FLAT = 2;
  localparam int KIND_EXTREME = 3;
  localparam int KIND_COLUMNS = 4;
  localparam int KIND_ROWS = 5;

  typedef struct packed {
    logic [63:0] data;
    logic [23:0] desc;
    logic last;
  } ref_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
  } src_beat_t;

  class block_c;
    int tag;
    int phase_x;
    int phase_y;
    window_t win;
    source_t src;
  endclass

  // A private generator keeps the stimulus of a seed fixed whatever the
  // simulator does to $urandom.
  class stimulus_c;
    logic [63:0] state;

    function new(input int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (state == 0) state = 1;
      void'(rnd());
    endfunction

    function logic [31:0] rnd();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(input int low, input int high);
      return low + int'(rnd() % (high - low + 1));
    endfunction

    function logic [63:0] rnd64();
      return {rnd(), rnd()};
    endfunction

    function int clip10(input int value);
      if (value < 0) return 0;
      if (value > 1023) return 1023;
      return value;
    endfunction

    // beat 4r+w carries window row r, columns 6w to 6w+5
    function logic [63:0] window_beat(input block_c b, input int index);
      logic [63:0] data;
      int row;
      int word;
      row = index / 4;
      word = index % 4;
      data = rnd64();
      for (int i = 0; i < 6; i++) begin /*verilator unroll_disable*/
        data[10 * i +: 10] = b.win[row][6 * word + i][9:0];
      end
      return data;
    endfunction

    // beat 4r+g carries source row r, columns 4g to 4g+3; tag_mode 0 puts the
    // tag on the first beat only, 1 on every beat, 2 leaves zero upper bits
    // on the other beats
    function logic [63:0] source_beat(input block_c b, input int index, input int tag_mode);
      logic [63:0] data;
      int row;
      int group;
      logic [15:0] tag;
      row = index / 4;
      group = index % 4;
      tag = b.tag[15:0];
      data = rnd64();
      for (int j = 0; j < 4; j++) begin /*verilator unroll_disable*/
        data[16 * j +: 10] = b.src[row][4 * group + j][9:0];
      end
      if (index == 0 || tag_mode == 1) begin
        data[15:10] = tag[5:0];
        data[31:26] = tag[11:6];
        data[45:42] = tag[15:12];
      end else if (tag_mode == 2) begin
        data[15:10] = 6'd0;
        data[31:26] = 6'd0;
        data[47:42] = 6'd0;
        data[63:58] = 6'd0;
      end
      return data;
    endfunction

    // beats waiting for the stream drivers
    ref_beat_t ref_queue [$];
    src_beat_t src_queue [$];

    // A window of any length; beats past 92 carry random samples and a
    // missing last merges the window with the next one.
    function void push_window(input block_c b, input int beats = 92, input bit with_last = 1,
                              input bit carry_desc = 0);
      ref_beat_t beat;
      for (int i = 0; i < beats; i++) begin /*verilator unroll_disable*/
        beat.data = (i < 92) ? window_beat(b, i) : rnd64();
        if (i == 0 || carry_desc) begin
          beat.desc = {b.tag[15:0], b.phase_y[3:0], b.phase_x[3:0]};
        end else begin
          beat.desc = rnd();
        end
        beat.last = with_last && (i == beats - 1);
        ref_queue.push_back(beat);
      end
    endfunction

    function void push_source(input block_c b, input int beats = 64, input bit with_last = 1,
                              input int tag_mode = 0);
      src_beat_t beat;
      for (int i = 0; i < beats; i++) begin /*verilator unroll_disable*/
        beat.data = (i < 64) ? source_beat(b, i, tag_mode) : rnd64();
        beat.last = with_last && (i == beats - 1);
        src_queue.push_back(beat);
      end
    endfunction

    function config_t random_config(input int lambda_max = 64);
      config_t cfg;
      cfg.lambda = range(0, lambda_max);
      for (int n = 0; n < 9; n++) begin /*verilator unroll_disable*/
        cfg.rate[n] = range(0, 4095);
      end
      return cfg;
    endfunction

    // Natural blocks are a gradient with texture and noise, and the source is
    // the prediction of a chosen pair, exact when pattern is 1 and otherwise
    // with one step of noise, so that every pair wins now and then.
    function block_c make_block(input int tag, input int kind, input int phase_x,
                                input int phase_y, input int target_pair = -1,
                                input int pattern = 0);
      block_c b;
      int base;
      int slope_x;
      int slope_y;
      int noise;
      int level;
      int pair;
      int detail [24];
      source_t pred;
      b = new;
      b.tag = tag & 16'hFFFF;
      b.phase_x = phase_x;
      b.phase_y = phase_y;
      case (kind)
        KIND_RANDOM: begin
          for (int r = 0; r < 23; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 24; c++) begin /*verilator unroll_disable*/
              b.win[r][c] = range(0, 1023);
            end
          end
          for (int r = 0; r < 16; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 16; c++) begin /*verilator unroll_disable*/
              b.src[r][c] = range(0, 1023);
            end
          end
        end
        KIND_NATURAL: begin
          base = range(100, 900);
          slope_x = range(-40, 40);
          slope_y = range(-40, 40);
          noise = range(0, 200);
          for (int r = 0; r < 23; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 24; c++) begin /*verilator unroll_disable*/
              level = base + (slope_x * c) / 2 + (slope_y * r) / 2 + ((((r / 3) + (c / 4)) % 2 == 0) ? 30 : -30);
              b.win[r][c] = clip10(level + range(-noise, noise));
            end
          end
          pair = (target_pair >= 0) ? target_pair : range(0, 8);
          predict(b.win, pair, phase_x, phase_y, pred);
          for (int r = 0; r < 16; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 16; c++) begin /*verilator unroll_disable*/
              b.src[r][c] = (pattern == 1) ? pred[r][c] : clip10(pred[r][c] + range(-1, 1));
            end
          end
        end
        KIND_COLUMNS, KIND_ROWS: begin
          // detail along one axis only, a slow gradient along the other
          base = range(0, 600);
          slope_y = range(-8, 8);
          for (int i = 0; i < 24; i++) begin /*verilator unroll_disable*/
            detail[i] = range(0, 1023) / 3;
          end
          for (int r = 0; r < 23; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 24; c++) begin /*verilator unroll_disable*/
              if (kind == KIND_COLUMNS) b.win[r][c] = clip10(detail[c] + base + slope_y * r);
              else b.win[r][c] = clip10(detail[r] + base + slope_y * c);
            end
          end
          pair = (target_pair >= 0) ? target_pair : range(0, 8);
          predict(b.win, pair, phase_x, phase_y, pred);
          for (int r = 0; r < 16; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 16; c++) begin /*verilator unroll_disable*/
              b.src[r][c] = (pattern == 1) ? pred[r][c] : clip10(pred[r][c] + range(-1, 1));
            end
          end
        end
        KIND_FLAT: begin
          // pattern holds the window level in bits 19:10 and the source level in 9:0
          level = (pattern >> 10) & 1023;
          for (int r = 0; r < 23; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 24; c++) begin /*verilator unroll_disable*/
              b.win[r][c] = level;
            end
          end
          level = pattern & 1023;
          for (int r = 0; r < 16; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 16; c++) begin /*verilator unroll_disable*/
              b.src[r][c] = level;
            end
          end
        end
        default: begin
          for (int r = 0; r < 23; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 24; c++) begin /*verilator unroll_disable*/
              case (pattern % 6)
                0: b.win[r][c] = ((r + c) % 2 == 0) ? 1023 : 0;
                1: b.win[r][c] = (c % 2 == 0) ? 1023 : 0;
                2: b.win[r][c] = (r % 2 == 0) ? 0 : 1023;
                3: b.win[r][c] = ((rnd() & 1) != 0) ? 1023 : 0;
                4: b.win[r][c] = ((c / 3 + r / 3) % 2 == 0) ? 1023 : 0;
                default: b.win[r][c] = ((r == 11) || (c == 11)) ? 1023 : 0;
              endcase
            end
          end
          for (int r = 0; r < 16; r++) begin /*verilator unroll_disable*/
            for (int c = 0; c < 16; c++) begin /*verilator unroll_disable*/
              case (pattern / 6 % 3)
                0: b.src[r][c] = 0;
                1: b.src[r][c] = 1023;
                default: b.src[r][c] = ((r + c) % 2 == 0) ? 0 : 1023;
              endcase
            end
          end
        end
      endcase
      return b;
    endfunction
  endclass

endpackage
