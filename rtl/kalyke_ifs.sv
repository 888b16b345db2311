// Kalyke-IFS: AV1 dual-filter interpolation search for 16x16 luma blocks
// The eight-lane derivative has a module name of its own, so that both variants can sit on one die.
`ifdef KALYKE_IFS8
module kalyke_ifs8
`else
module kalyke_ifs
`endif
  import ifs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // reference window, west
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [63:0]  ref_data,
  input  logic [23:0]  ref_desc,
  input  logic         ref_last,

  // source block, north
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [63:0]  src_data,
  input  logic         src_last,

  // result, east
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // APB, south
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Lane counts other than 2, 4 and 8 do not fit the memories. This module
  // does not exist, so elaboration stops here for such a count.
  if (!LANES_SUPPORTED) begin : g_lanes_unsupported
    ifs_lane_count_not_supported u_stop ();
  end

  // resets
  logic core_reset;
  logic apb_reset;

  ifs_reset_sync #(.STRETCH(128)) u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  ifs_reset_sync #(.STRETCH(0)) u_apb_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .reset(apb_reset)
  );

  // One distribution flop per edge and one for the engine, all on the same
  // stage, so every part of the core leaves reset in the same cycle. The
  // ready and valid output flops also clear on the synchronizer output itself,
  // so that the ports close one cycle before the logic behind them resets.
  (* keep *) logic west_reset_q;
  (* keep *) logic north_reset_q;
  (* keep *) logic east_reset_q;
  (* keep *) logic engine_reset_q;

  always_ff @(posedge clk) begin
    west_reset_q <= core_reset;
    north_reset_q <= core_reset;
    east_reset_q <= core_reset;
    engine_reset_q <= core_reset;
  end

  // configuration and status registers
  logic cfg_allow;
  logic cfg_valid;
  logic [LAMBDA_W-1:0] cfg_lambda;
  logic [PAIRS*RATE_W-1:0] cfg_rate;
  logic core_busy;
  logic ref_frame_event;
  logic src_frame_event;
  logic tag_mismatch_event;
  logic ref_holding;
  logic src_holding;

  ifs_apb_regs u_apb_regs (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .core_reset(core_reset),
    .cfg_allow(cfg_allow),
    .cfg_valid(cfg_valid),
    .cfg_lambda(cfg_lambda),
    .cfg_rate(cfg_rate),
    .core_busy(core_busy),
    .ref_frame_event(ref_frame_event),
    .src_frame_event(src_frame_event),
    .tag_mismatch_event(tag_mismatch_event)
  );

  // reference window fetch
  logic [1:0] win_busy;
  logic [1:0] win_complete;
  logic [1:0] win_wellformed;
  logic [2*TAG_W-1:0] win_tag;
  logic [2*PHASE_W-1:0] win_phase_y;
  logic [1:0] win_release;
  logic h_valid;
  logic [REF_WORD_W-1:0] h_word;
  logic h_first;
  logic h_slot;
  logic [1:0] h_kernel;
  logic [PHASE_W-1:0] h_phase;
  logic h_ready;

  ifs_ref_fetch u_fetch (
    .clk(clk),
    .scan_en(scan_en),
    .port_reset(west_reset_q),
    .ready_clear(core_reset),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .ref_desc(ref_desc),
    .ref_last(ref_last),
    .ref_ready(ref_ready),
    .cfg_valid(cfg_valid),
    .win_busy(win_busy),
    .win_complete(win_complete),
    .win_wellformed(win_wellformed),
    .win_tag(win_tag),
    .win_phase_y(win_phase_y),
    .win_release(win_release),
    .ref_frame_event(ref_frame_event),
    .port_holding(ref_holding),
    .h_valid(h_valid),
    .h_word(h_word),
    .h_first(h_first),
    .h_slot(h_slot),
    .h_kernel(h_kernel),
    .h_phase(h_phase),
    .h_ready(h_ready)
  );

  // horizontal filter array
  logic [5:0] inter_wr_enable;
  logic [6:0] inter_wr_addr;
  logic [INTER_WORD_W-1:0] inter_wr_data;
  logic hdone_valid;
  logic hdone_slot;
  logic [1:0] hdone_kernel;

  ifs_hfilter_array u_hfilter (
    .clk(clk),
    .scan_en(scan_en),
    .reset(engine_reset_q),
    .in_valid(h_valid),
    .in_word(h_word),
    .in_first(h_first),
    .in_slot(h_slot),
    .in_kernel(h_kernel),
    .in_phase(h_phase),
    .in_ready(h_ready),
    .wr_enable(inter_wr_enable),
    .wr_addr(inter_wr_addr),
    .wr_data(inter_wr_data),
    .done_valid(hdone_valid),
    .done_slot(hdone_slot),
    .done_kernel(hdone_kernel)
  );

  // intermediate macros, 3 x slot + kernel
  logic [5:0] inter_rd_enable;
  logic [6:0] inter_rd_addr;
  logic [6*INTER_WORD_W-1:0] inter_rd_data;

  for (genvar m = 0; m < 6; m++) begin : g_inter
    ifs_sram_inter u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(inter_wr_enable[m] || inter_rd_enable[m]),
      .we(inter_wr_enable[m]),
      .addr(inter_wr_enable[m] ? inter_wr_addr : inter_rd_addr),
      .wdata(inter_wr_data),
      .rdata(inter_rd_data[m*INTER_WORD_W +: INTER_WORD_W])
    );
  end

  // vertical filter array
  logic v_start;
  logic v_slot;
  logic [1:0] v_hkernel;
  logic [1:0] v_vkernel;
  logic [PHASE_W-1:0] v_phase;
  logic [META_W-1:0] v_meta;
  logic [3:0] v_pair;
  logic v_ready;
  logic v_near_end;
  logic srd_valid;
  logic [3:0] srd_row;
  logic [GROUP_W-1:0] srd_group;
  logic [META_W-1:0] srd_meta;
  logic pix_valid;
  logic pix_first;
  logic pix_last;
  logic [GROUP_W-1:0] pix_group;
  logic [META_W-1:0] pix_meta;
  logic [LANES*SAMPLE_W-1:0] pix_data;

  ifs_vfilter_array u_vfilter (
    .clk(clk),
    .scan_en(scan_en),
    .reset(engine_reset_q),
    .start(v_start),
    .start_slot(v_slot),
    .start_hkernel(v_hkernel),
    .start_vkernel(v_vkernel),
    .start_phase(v_phase),
    .start_meta(v_meta),
    .ready(v_ready),
    .near_end(v_near_end),
    .rd_enable(inter_rd_enable),
    .rd_addr(inter_rd_addr),
    .rd_data(inter_rd_data),
    .src_read(srd_valid),
    .src_row(srd_row),
    .src_group(srd_group),
    .src_meta(srd_meta),
    .out_valid(pix_valid),
    .out_first(pix_first),
    .out_last(pix_last),
    .out_group(pix_group),
    .out_meta(pix_meta),
    .out_pixels(pix_data)
  );

  // distortion and cost
  logic [1:0] src_busy;
  logic [1:0] src_complete;
  logic [1:0] src_wellformed;
  logic [2*TAG_W-1:0] src_tag;
  logic [1:0] src_release;
  logic hstar_valid;
  logic [1:0] hstar;
  logic final_valid;
  logic [3:0] final_pair;
  logic [COST_W-1:0] final_cost;
  logic final_slot;

  ifs_cost u_cost (
    .clk(clk),
    .scan_en(scan_en),
    .port_reset(north_reset_q),
    .ready_clear(core_reset),
    .reset(engine_reset_q),
    .src_valid(src_valid),
    .src_data(src_data),
    .src_last(src_last),
    .src_ready(src_ready),
    .cfg_valid(cfg_valid),
    .src_busy(src_busy),
    .src_complete(src_complete),
    .src_wellformed(src_wellformed),
    .src_tag(src_tag),
    .src_release(src_release),
    .src_frame_event(src_frame_event),
    .port_holding(src_holding),
    .rd_valid(srd_valid),
    .rd_row(srd_row),
    .rd_group(srd_group),
    .rd_meta(srd_meta),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_group(pix_group),
    .pix_meta(pix_meta),
    .pixels(pix_data),
    .pass_start(v_start),
    .pass_pair(v_pair),
    .cfg_lambda(cfg_lambda),
    .cfg_rate(cfg_rate),
    .hstar_valid(hstar_valid),
    .hstar(hstar),
    .final_valid(final_valid),
    .final_pair(final_pair),
    .final_cost(final_cost),
    .final_slot(final_slot)
  );

  // search control and east port
  ifs_search_ctrl u_ctrl (
    .clk(clk),
    .scan_en(scan_en),
    .reset(engine_reset_q),
    .port_reset(east_reset_q),
    .valid_clear(core_reset),
    .win_busy(win_busy),
    .win_complete(win_complete),
    .win_wellformed(win_wellformed),
    .win_tag(win_tag),
    .win_phase_y(win_phase_y),
    .win_release(win_release),
    .src_busy(src_busy),
    .src_complete(src_complete),
    .src_wellformed(src_wellformed),
    .src_tag(src_tag),
    .src_release(src_release),
    .hdone_valid(hdone_valid),
    .hdone_slot(hdone_slot),
    .hdone_kernel(hdone_kernel),
    .v_ready(v_ready),
    .v_near_end(v_near_end),
    .v_start(v_start),
    .v_slot(v_slot),
    .v_hkernel(v_hkernel),
    .v_vkernel(v_vkernel),
    .v_phase(v_phase),
    .v_meta(v_meta),
    .v_pair(v_pair),
    .hstar_valid(hstar_valid),
    .hstar(hstar),
    .final_valid(final_valid),
    .final_pair(final_pair),
    .final_cost(final_cost),
    .final_slot(final_slot),
    .cfg_allow(cfg_allow),
    .tag_mismatch_event(tag_mismatch_event),
    .ref_holding(ref_holding),
    .src_holding(src_holding),
    .core_busy(core_busy),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
