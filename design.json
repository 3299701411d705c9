{
  "top": "dpc",
  "files": [
    "rtl/dpc_pkg.sv",
    "rtl/lib/dpc_clock_gate.sv",
    "rtl/lib/dpc_mem_b.sv",
    "rtl/lib/dpc_mem_psum.sv",
    "rtl/lib/dpc_mem_scale.sv",
    "rtl/lib/dpc_reset_sync.sv",
    "rtl/lib/dpc_sync_2ff.sv",
    "rtl/tile/dpc_tile.sv",
    "rtl/tile/dpc_tile_accumulator.sv",
    "rtl/tile/dpc_tile_adder.sv",
    "rtl/tile/dpc_tile_column.sv",
    "rtl/tile/dpc_tile_compressor.sv",
    "rtl/tile/dpc_tile_control.sv",
    "rtl/tile/dpc_tile_drain.sv",
    "rtl/tile/dpc_tile_exponent.sv",
    "rtl/tile/dpc_tile_incrementer.sv",
    "rtl/tile/dpc_tile_leading_zeros.sv",
    "rtl/tile/dpc_tile_multiplier.sv",
    "rtl/tile/dpc_tile_negator.sv",
    "rtl/tile/dpc_tile_product.sv",
    "rtl/spine/dpc_a_broadcast.sv",
    "rtl/spine/dpc_b_load.sv",
    "rtl/spine/dpc_collector.sv",
    "rtl/spine/dpc_registers.sv",
    "rtl/spine/dpc_reset_distribution.sv",
    "rtl/spine/dpc_ring_stop.sv",
    "rtl/spine/dpc_sequencer.sv",
    "rtl/dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpc_tb",
    "files": [
      "model/dpc_model_pkg.sv",
      "tb/dpc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=random",
      "+test=stalls",
      "+test=loads",
      "+test=ring",
      "+test=resets",
      "+test=collide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model_pkg.sv",
  "macros": [
    "dpc_tile",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle_mxint8",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Evaluation of a Precision-Scalable Block Floating-Point Multiplier, sections 2.2 and 3.1.4"
    ]
  }
}
