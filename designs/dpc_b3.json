{
  "top": "dpc",
  "files": [
    "build/b3/src/rtl/dpc_pkg.sv",
    "build/b3/src/rtl/lib/*.sv",
    "build/b3/src/rtl/tile/*.sv",
    "build/b3/src/rtl/spine/*.sv",
    "build/b3/src/rtl/dpc.sv",
    "sim/macros/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dpc_tb",
    "files": ["build/b3/src/model/dpc_model_pkg.sv", "build/b3/src/tb/dpc_tb.sv"],
    "inc": ["build/b3/src/tb"],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls",
      "+test=loads",
      "+test=ring",
      "+test=resets",
      "+test=collide",
      "+test=limits",
      "+test=pulses",
      "+test=flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b3/src/model/dpc_model_pkg.sv",
  "macros": ["dpc_tile", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["build/b0/constraints/dpc.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
