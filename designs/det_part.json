{
  "top": "det_part",
  "files": [
    "rtl/det_clock_gate.sv",
    "rtl/det_sram_128x64.sv",
    "rtl/det_sram_64x256.sv",
    "rtl/det_input.sv",
    "rtl/det_window.sv",
    "rtl/det_network.sv",
    "rtl/det_weights.sv",
    "rtl/det_bm_buffer.sv",
    "rtl/det_acs.sv",
    "rtl/det_alpha_buffer.sv",
    "rtl/det_llr.sv",
    "rtl/det_reorder.sv",
    "rtl/det_output.sv",
    "rtl/det_control.sv",
    "rtl/det_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_det", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "carpinus_det_tb",
    "files": [
      "rtl/det_sync.sv",
      "rtl/det_dispatch.sv",
      "rtl/det_fanout.sv",
      "rtl/det_collect.sv",
      "rtl/det_clamp.sv",
      "rtl/det_regs.sv",
      "rtl/det_weight_bridge.sv",
      "rtl/det_power_seq.sv",
      "rtl/carpinus_det.sv",
      "tb/carpinus_det_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 29,
    "instance": "dut.u_part_0",
    "plusargs": ["+test=workload", "+test=stalls", "+test=drain", "+test=weights", "+test=power_lost",
                 "+test=resets", "+test=xfer_resets", "+test=powerdown", "+test=dispatch", "+test=ahb"]
  },
  "spec": "doc/specification.rst",
  "model": "model/carpinus.py",
  "macros": ["fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/det_part/config.mk", "sdc": ["flow/constraints/det_part.sdc"]},
  "goal": {"figure": "bench_llr_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
