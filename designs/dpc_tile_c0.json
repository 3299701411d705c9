{
  "top": "dpc_tile",
  "files": [
    "rtl/dpc_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/tile/*.sv",
    "sim/macros/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.000, "target_ns": 1.000}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dpc_tb",
    "files": ["rtl/spine/*.sv", "rtl/dpc.sv", "model/dpc_model_pkg.sv", "tb/dpc_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "instance": "dut.u_tile_0",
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
      "+test=pulses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["build/c0/constraints/dpc_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
