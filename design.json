{
  "top": "uplink_dfe",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/ddc_in.sv",
    "rtl/slot_ctrl.sv",
    "rtl/coef_bank.sv",
    "rtl/hb_filter.sv",
    "rtl/agc_isqrt_rom.sv",
    "rtl/agc_gain.sv",
    "rtl/agc.sv",
    "rtl/fft_out.sv",
    "rtl/bfp_compress.sv",
    "rtl/reorder_queue.sv",
    "rtl/framer_out.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/reg_ring.sv",
    "rtl/uplink_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "uplink_dfe_tb",
    "files": ["model/dfe_model_pkg.sv", "tb/uplink_dfe_tb_pkg.sv", "tb/uplink_dfe_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=orders", "+test=resets", "+test=swap", "+test=agc",
                 "+test=enable", "+test=prb_errors", "+test=corners", "+test=ring"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Mobile Fronthaul for Next Generation Radio Access Networks", "O-RAN Fronthaul Specifications"]}
}
