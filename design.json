{
  "top": "azurite_ame",
  "files": [
    "rtl/ame_reset_sync.sv",
    "rtl/ame_sync.sv",
    "rtl/ame_clock_gate.sv",
    "rtl/ame_sram_wrapper.sv",
    "rtl/ame_mbist.sv",
    "rtl/ame_ring_node.sv",
    "rtl/ame_register_block.sv",
    "rtl/ame_west_port.sv",
    "rtl/ame_reference_store.sv",
    "rtl/ame_original_store.sv",
    "rtl/ame_prediction_store.sv",
    "rtl/ame_sequencer.sv",
    "rtl/ame_vector_stage.sv",
    "rtl/ame_reference_fetch.sv",
    "rtl/ame_interpolator.sv",
    "rtl/ame_gradient.sv",
    "rtl/ame_accumulator.sv",
    "rtl/ame_reciprocal.sv",
    "rtl/ame_solver.sv",
    "rtl/ame_east_port.sv",
    "rtl/azurite_ame.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0047,
      "target_ns": 1.0047
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "azurite_ame_tb",
    "files": [
      "tb/azurite_ame_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +expect_cu64_cycles=9058",
      "+test=mbist +fakeram_fault_writes=20 +fakeram_fault_from_ns=100",
      "+test=mbist +fakeram_coupling_address=200",
      "+test=sizes",
      "+test=cases +cases=degenerate,zero_first,saturation,saturation_mix,edges,rounding,vector_ties",
      "+test=sequence",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=crossing",
      "+test=ring",
      "+test=bist_busy",
      "+test=bist_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ame_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
