{
  "top": "kalyke_ifs",
  "files": [
    "rtl/ifs_pkg.sv",
    "rtl/ifs_clock_gate.sv",
    "rtl/ifs_sync.sv",
    "rtl/ifs_reset_sync.sv",
    "rtl/ifs_sram_ref.sv",
    "rtl/ifs_sram_inter.sv",
    "rtl/ifs_sram_src.sv",
    "sim/checks/ifs_sram_gate_check.sv",
    "rtl/ifs_apb_regs.sv",
    "rtl/ifs_hfilter_lane.sv",
    "rtl/ifs_hfilter_array.sv",
    "rtl/ifs_vfilter_lane.sv",
    "rtl/ifs_vfilter_array.sv",
    "rtl/ifs_ssd_lane.sv",
    "rtl/ifs_cost.sv",
    "rtl/ifs_ref_fetch.sv",
    "rtl/ifs_search_ctrl.sv",
    "rtl/kalyke_ifs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kalyke_ifs_tb",
    "files": ["tb/ifs_tb_model.sv", "tb/ifs_tb_stimulus.sv", "tb/kalyke_ifs_tb.sv"],
    "inc": [],
    "data": ["tests/cases/ifs_vectors.hex", "tests/cases/ifs_workload.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=phases +seed=3",
      "+test=extremes +seed=4",
      "+test=stalls +seed=5",
      "+test=config +seed=6",
      "+test=core_reset +seed=7",
      "+test=short_reset +seed=8",
      "+test=framing +seed=9",
      "+test=skid +seed=13",
      "+test=apb_reset +seed=11",
      "+test=vectors +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ifs_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/kalyke_ifs_impl.sdc", "constraints/kalyke_ifs_flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
