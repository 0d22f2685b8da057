{
  "top": "mud",
  "files": [
    "rtl/mud_pkg.sv",
    "rtl/mud_sync.sv",
    "rtl/mud_clock_gate.sv",
    "rtl/mud_sram_64x256.sv",
    "rtl/mud_sram_256x64.sv",
    "rtl/mud_prefix_adder.sv",
    "rtl/mud_compressor_tree.sv",
    "rtl/mud_sum_tree.sv",
    "rtl/mud_multiplier.sv",
    "rtl/mud_ingest.sv",
    "rtl/mud_input_bank.sv",
    "rtl/mud_cordic_engine.sv",
    "rtl/mud_qr_schedule.sv",
    "rtl/mud_rotation_array.sv",
    "rtl/mud_factor_bank.sv",
    "rtl/mud_backsub.sv",
    "rtl/mud_demapper.sv",
    "rtl/mud_llr_output.sv",
    "rtl/mud_config.sv",
    "rtl/mud_ring_node.sv",
    "rtl/mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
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
    "top": "mud_tb",
    "files": [
      "tb/mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=slot4441",
      "+test=symbols",
      "+test=layers",
      "+test=config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=malformed",
      "+test=extremes",
      "+test=alignment +ring_period_ns=10.1 +ring_phase_ns=3",
      "+test=snapshot_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mud_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mud_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_re",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
