{
  "top": "cclm_sync",
  "files": [
    "build/respin/copy/rtl/cclm_pkg.sv",
    "build/respin/copy/rtl/cdc_sync.sv",
    "build/respin/copy/rtl/reset_sync.sv",
    "build/respin/copy/rtl/clock_gate.sv",
    "build/respin/copy/rtl/ram_1r1w_128x64.sv",
    "build/respin/copy/rtl/ram_1rw_256x64.sv",
    "build/respin/copy/rtl/cclm_luma_intake.sv",
    "build/respin/copy/rtl/cclm_luma_downsample.sv",
    "build/respin/copy/rtl/cclm_scoreboard.sv",
    "build/respin/copy/rtl/cclm_context.sv",
    "build/respin/copy/rtl/cclm_model.sv",
    "build/respin/copy/rtl/cclm_lane.sv",
    "build/respin/copy/rtl/cclm_chroma_path.sv",
    "build/respin/copy/rtl/cclm_regs.sv",
    "build/respin/copy/rtl/cclm_cdc.sv",
    "build/respin/copy/rtl/cclm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cclm_sync_tb",
    "files": ["tb/models/fakeregfile_128x64.sv", "tb/models/fakeram_256x64.sv", "build/respin/copy/tb/cclm_sync_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=dep4x4", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=ctu64", "+test=edges", "+test=review", "+test=resets", "+test=ahb", "+test=protocol", "+test=respin"]
  },
  "spec": "doc/specification.rst",
  "model": "model/cclm_ref.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "chroma_cycles_per_region_at_8_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
