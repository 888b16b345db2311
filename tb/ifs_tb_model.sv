// Golden model of the Kalyke-IFS filter search for the testbench
// The functions carry no_inline_task and the loops unroll_disable, so that
// the simulator builds each function once and keeps its loops as loops.
package ifs_tb_model;

  typedef int window_t [23][24];
  typedef int source_t [16][16];

  typedef struct {
    int lambda;
    int rate [9];
  } config_t;

  // Subpel_Filters of the AV1 Bitstream and Decoding Process Specification,
  // section 7.11.3.4, rows 0 (regular), 1 (smooth) and 2 (sharp), typed here
  // apart from the RTL package so that a typing error shows as a mismatch
  localparam int FILTERS [3][16][8] = '{
    '{
      '{0, 0, 0, 128, 0, 0, 0, 0},
      '{0, 2, -6, 126, 8, -2, 0, 0},
      '{0, 2, -10, 122, 18, -4, 0, 0},
      '{0, 2, -12, 116, 28, -8, 2, 0},
      '{0, 2, -14, 110, 38, -10, 2, 0},
      '{0, 2, -14, 102, 48, -12, 2, 0},
      '{0, 2, -16, 94, 58, -12, 2, 0},
      '{0, 2, -14, 84, 66, -12, 2, 0},
      '{0, 2, -14, 76, 76, -14, 2, 0},
      '{0, 2, -12, 66, 84, -14, 2, 0},
      '{0, 2, -12, 58, 94, -16, 2, 0},
      '{0, 2, -12, 48, 102, -14, 2, 0},
      '{0, 2, -10, 38, 110, -14, 2, 0},
      '{0, 2, -8, 28, 116, -12, 2, 0},
      '{0, 0, -4, 18, 122, -10, 2, 0},
      '{0, 0, -2, 8, 126, -6, 2, 0}
    },
    '{
      '{0, 0, 0, 128, 0, 0, 0, 0},
      '{0, 2, 28, 62, 34, 2, 0, 0},
      '{0, 0, 26, 62, 36, 4, 0, 0},
      '{0, 0, 22, 62, 40, 4, 0, 0},
      '{0, 0, 20, 60, 42, 6, 0, 0},
      '{0, 0, 18, 58, 44, 8, 0, 0},
      '{0, 0, 16, 56, 46, 10, 0, 0},
      '{0, -2, 16, 54, 48, 12, 0, 0},
      '{0, -2, 14, 52, 52, 14, -2, 0},
      '{0, 0, 12, 48, 54, 16, -2, 0},
      '{0, 0, 10, 46, 56, 16, 0, 0},
      '{0, 0, 8, 44, 58, 18, 0, 0},
      '{0, 0, 6, 42, 60, 20, 0, 0},
      '{0, 0, 4, 40, 62, 22, 0, 0},
      '{0, 0, 4, 36, 62, 26, 0, 0},
      '{0, 0, 2, 34, 62, 28, 2, 0}
    },
    '{
      '{0, 0, 0, 128, 0, 0, 0, 0},
      '{-2, 2, -6, 126, 8, -2, 2, 0},
      '{-2, 6, -12, 124, 16, -6, 4, -2},
      '{-2, 8, -18, 120, 26, -10, 6, -2},
      '{-4, 10, -22, 116, 38, -14, 6, -2},
      '{-4, 10, -22, 108, 48, -18, 8, -2},
      '{-4, 10, -24, 100, 60, -20, 8, -2},
      '{-4, 10, -24, 90, 70, -22, 10, -2},
      '{-4, 12, -24, 80, 80, -24, 12, -4},
      '{-2, 10, -22, 70, 90, -24, 10, -4},
      '{-2, 8, -20, 60, 100, -24, 10, -4},
      '{-2, 8, -18, 48, 108, -22, 10, -4},
      '{-2, 6, -14, 38, 116, -22, 10, -4},
      '{-2, 6, -10, 26, 120, -18, 8, -2},
      '{-2, 4, -6, 16, 124, -12, 6, -2},
      '{0, 2, -2, 8, 126, -6, 2, -2}
    }
  };

  function automatic config_t zero_config();
    /*verilator no_inline_task*/
    config_t cfg;
    cfg.lambda = 0;
    for (int i = 0; i < 9; i++) begin /*verilator unroll_disable*/
      cfg.rate[i] = 0;
    end
    return cfg;
  endfunction

  // horizontal pass of one kernel, rows 0 to 22, columns 0 to 15
  function automatic void horizontal(input window_t win, input int kernel, input int phase,
                                     output int inter [23][16]);
    /*verilator no_inline_task*/
    int sum;
    for (int r = 0; r < 23; r++) begin /*verilator unroll_disable*/
      for (int x = 0; x < 16; x++) begin /*verilator unroll_disable*/
        sum = 0;
        for (int t = 0; t < 8; t++) begin /*verilator unroll_disable*/
          sum += FILTERS[kernel][phase][t] * win[r][x + t];
        end
        inter[r][x] = (sum + 4) >>> 3;
      end
    end
  endfunction

  // vertical pass and distortion of one pair
  function automatic longint distortion(input int inter [23][16], input int kernel, input int phase,
                                        input source_t src);
    /*verilator no_inline_task*/
    int sum;
    int pel;
    longint ssd;
    ssd = 0;
    for (int y = 0; y < 16; y++) begin /*verilator unroll_disable*/
      for (int x = 0; x < 16; x++) begin /*verilator unroll_disable*/
        sum = 0;
        for (int t = 0; t < 8; t++) begin /*verilator unroll_disable*/
          sum += FILTERS[kernel][phase][t] * inter[y + t][x];
        end
        pel = (sum + 1024) >>> 11;
        if (pel < 0) pel = 0;
        if (pel > 1023) pel = 1023;
        ssd += longint'((pel - src[y][x]) * (pel - src[y][x]));
      end
    end
    return ssd;
  endfunction

  // distortion of every pair, so that each configuration costs only the rate term
  function automatic void all_distortions(input window_t win, input source_t src,
                                          input int phase_x, input int phase_y,
                                          output longint ssd [9]);
    /*verilator no_inline_task*/
    int inter [23][16];
    for (int h = 0; h < 3; h++) begin /*verilator unroll_disable*/
      horizontal(win, h, phase_x, inter);
      for (int v = 0; v < 3; v++) begin /*verilator unroll_disable*/
        ssd[3 * v + h] = distortion(inter, v, phase_y, src);
      end
    end
  endfunction

  // two-stage greedy search: stage 1 over the horizontal kernel, stage 2 over the vertical one
  function automatic void search(input longint ssd [9], input config_t cfg,
                                 output int pair, output longint cost);
    /*verilator no_inline_task*/
    longint c [9];
    int hbest;
    for (int p = 0; p < 9; p++) begin /*verilator unroll_disable*/
      c[p] = ssd[p] + longint'(cfg.lambda) * longint'(cfg.rate[p]);
    end
    hbest = 0;
    if (c[1] < c[hbest]) hbest = 1;
    if (c[2] < c[hbest]) hbest = 2;
    pair = hbest;
    if (c[3 + hbest] < c[pair]) pair = 3 + hbest;
    if (c[6 + hbest] < c[pair]) pair = 6 + hbest;
    cost = c[pair];
  endfunction

  // prediction of one pair, used to build sources that favour that pair
  function automatic void predict(input window_t win, input int pair, input int phase_x,
                                  input int phase_y, output source_t pred);
    /*verilator no_inline_task*/
    int inter [23][16];
    int sum;
    int pel;
    horizontal(win, pair % 3, phase_x, inter);
    for (int y = 0; y < 16; y++) begin /*verilator unroll_disable*/
      for (int x = 0; x < 16; x++) begin /*verilator unroll_disable*/
        sum = 0;
        for (int t = 0; t < 8; t++) begin /*verilator unroll_disable*/
          sum += FILTERS[pair / 3][phase_y][t] * inter[y + t][x];
        end
        pel = (sum + 1024) >>> 11;
        if (pel < 0) pel = 0;
        if (pel > 1023) pel = 1023;
        pred[y][x] = pel;
      end
    end
  endfunction

endpackage
