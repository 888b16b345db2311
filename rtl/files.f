rtl/ifs_pkg.sv
rtl/ifs_clock_gate.sv
rtl/ifs_sync.sv
rtl/ifs_reset_sync.sv
rtl/ifs_sram_ref.sv
rtl/ifs_sram_inter.sv
rtl/ifs_sram_src.sv
rtl/ifs_apb_regs.sv
rtl/ifs_hfilter_lane.sv
rtl/ifs_hfilter_array.sv
rtl/ifs_vfilter_lane.sv
rtl/ifs_vfilter_array.sv
rtl/ifs_ssd_lane.sv
rtl/ifs_cost.sv
rtl/ifs_ref_fetch.sv
rtl/ifs_search_ctrl.sv
rtl/kalyke_ifs.sv
