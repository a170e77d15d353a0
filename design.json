{
  "top": "ztc",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ztc_tb",
    "files": ["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_64x64.sv",
              "tb/ztc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=last_credit", "+test=bubbles", "+test=wide16", "+test=flush_nan",
                 "+test=core_reset", "+test=ring_reset", "+test=corners", "+test=registers", "+test=metadata",
                 "+test=short_reset", "+test=ring_burst"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ztc_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tile_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
