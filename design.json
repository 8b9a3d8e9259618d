{
  "top": "kudus_hrs",
  "files": [
    "rtl/kudus_hrs_pkg.sv",
    "rtl/kudus_hrs.sv",
    "rtl/kudus_hrs_back.sv",
    "rtl/kudus_hrs_block_skip.sv",
    "rtl/kudus_hrs_booth.sv",
    "rtl/kudus_hrs_candidate_queue.sv",
    "rtl/kudus_hrs_clock_gate.sv",
    "rtl/kudus_hrs_cursor.sv",
    "rtl/kudus_hrs_dot.sv",
    "rtl/kudus_hrs_egress.sv",
    "rtl/kudus_hrs_front.sv",
    "rtl/kudus_hrs_fusion.sv",
    "rtl/kudus_hrs_gather.sv",
    "rtl/kudus_hrs_greater.sv",
    "rtl/kudus_hrs_ingress.sv",
    "rtl/kudus_hrs_lexical_scorer.sv",
    "rtl/kudus_hrs_prune_bound.sv",
    "rtl/kudus_hrs_query_slots.sv",
    "rtl/kudus_hrs_regfile_64x64.sv",
    "rtl/kudus_hrs_reset.sv",
    "rtl/kudus_hrs_return.sv",
    "rtl/kudus_hrs_sram_256x32.sv",
    "rtl/kudus_hrs_sram_256x64.sv",
    "rtl/kudus_hrs_sram_64x256.sv",
    "rtl/kudus_hrs_stall.sv",
    "rtl/kudus_hrs_tiles.sv",
    "rtl/kudus_hrs_top_k.sv",
    "rtl/kudus_hrs_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kudus_hrs_tb",
    "files": [
      "tb/kudus_hrs_axi_memory.sv",
      "tb/kudus_hrs_stream_source.sv",
      "tb/kudus_hrs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=inorder",
      "+test=stalls",
      "+test=reset",
      "+test=errors",
      "+test=index",
      "+test=walker +case=walker_rates",
      "+test=fusion",
      "+test=protocol",
      "+test=phases",
      "+test=workload +seed=2",
      "+test=stalls +case=refill"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/kudus_hrs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kudus_hrs_func.sdc"
    ]
  },
  "goal": {
    "figure": "dense_rate_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
