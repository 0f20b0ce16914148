{
  "top": "mdet",
  "files": [
    "rtl/mdet_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mdet_combiner.sv",
    "rtl/mdet_combiner_lane.sv",
    "rtl/mdet_combiner_partial_a.sv",
    "rtl/mdet_combiner_partial_b.sv",
    "rtl/mdet_combiner_term.sv",
    "rtl/mdet_event_counter.sv",
    "rtl/mdet_input_buffer.sv",
    "rtl/mdet_llr_minimum.sv",
    "rtl/mdet_llr_scale.sv",
    "rtl/mdet_llr_unit.sv",
    "rtl/mdet_output_fifo.sv",
    "rtl/mdet_reg_port.sv",
    "rtl/mdet_regs.sv",
    "rtl/mdet_search_engine.sv",
    "rtl/mdet_search_level1.sv",
    "rtl/mdet_search_level2.sv",
    "rtl/mdet_search_lane.sv",
    "rtl/mdet_search_magnitude.sv",
    "rtl/mdet_search_residual.sv",
    "rtl/mdet_search_terms.sv",
    "rtl/mdet_search_unit.sv",
    "rtl/mdet_sequencer.sv",
    "rtl/mdet_sorter.sv",
    "rtl/mdet_sorter_merge.sv",
    "rtl/mdet_sorter_rank.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=rate",
      "+test=order_pair",
      "+test=edge",
      "+test=badorder",
      "+test=saturate_shift",
      "+test=reset_access",
      "+test=reset_regs",
      "+test=reset_traffic",
      "+test=framing",
      "+test=regmap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subcarrier",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
