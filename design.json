{
  "top": "ravenna_vhe",
  "files": [
    "rtl/vhe_pkg.sv",
    "rtl/ravenna_vhe.sv",
    "rtl/vhe_busmap_ram.sv",
    "rtl/vhe_busmap_seq.sv",
    "rtl/vhe_cfg_trap.sv",
    "rtl/vhe_classifier.sv",
    "rtl/vhe_clock_gate.sv",
    "rtl/vhe_cpl_path.sv",
    "rtl/vhe_pick.sv",
    "rtl/vhe_reg_file.sv",
    "rtl/vhe_reg_port.sv",
    "rtl/vhe_req_class.sv",
    "rtl/vhe_req_path.sv",
    "rtl/vhe_req_rewrite.sv",
    "rtl/vhe_reset_sync.sv",
    "rtl/vhe_secded_decode.sv",
    "rtl/vhe_secded_encode.sv",
    "rtl/vhe_shadow_ram.sv",
    "rtl/vhe_skid.sv",
    "rtl/vhe_sync.sv",
    "rtl/vhe_tag_pool.sv",
    "rtl/vhe_tag_ram.sv",
    "rtl/vhe_vdsp_compare.sv",
    "rtl/vhe_win_ram.sv",
    "rtl/vhe_window_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vhe_tb",
    "files": [
      "model/vhe_ref_model.sv",
      "tb/vhe_stimulus_pkg.sv",
      "tb/vhe_port_checks.sv",
      "tb/vhe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+quiet",
      "+test=reset_core +seed=2 +verilator+quiet",
      "+test=reset_reg +seed=3 +verilator+quiet",
      "+test=backpressure +seed=4 +verilator+quiet",
      "+test=ecc +seed=5 +verilator+quiet",
      "+test=errors +seed=6 +verilator+quiet",
      "+test=ordering +seed=7 +verilator+quiet",
      "+test=windows +seed=8 +verilator+quiet",
      "+test=random +seed=9 +verilator+quiet",
      "+test=races +seed=10 +verilator+quiet",
      "+test=fields +seed=11 +verilator+quiet",
      "+test=registers +seed=12 +verilator+quiet"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vhe_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
