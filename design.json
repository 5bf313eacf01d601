{
  "top": "jewelry_cfm",
  "files": [
    "rtl/cfm_clock_gate.sv",
    "rtl/cfm_sram_256x64.sv",
    "rtl/cfm_sram_256x128.sv",
    "rtl/cfm_input.sv",
    "rtl/cfm_compound_lane.sv",
    "rtl/cfm_compound_bank.sv",
    "rtl/cfm_correlator_lane.sv",
    "rtl/cfm_lag_file.sv",
    "rtl/cfm_lag_bank.sv",
    "rtl/cfm_output_packer.sv",
    "rtl/jewelry_cfm.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cfm_tb",
    "files": ["tb/cfm_model.sv", "tb/cfm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
                 "+test=forwarding", "+test=limits", "+test=config", "+test=reset", "+test=backpressure",
                 "+test=bypass"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/cfm_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/jewelry_cfm_func.sdc"]},
  "goal": {"figure": "bench_pairs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
