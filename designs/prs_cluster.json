{
  "top": "prs_cluster",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/prs_partition.sv",
    "rtl/prs_window_buffer.sv",
    "rtl/prs_lookup_select.sv",
    "rtl/prs_engine.sv",
    "rtl/prs_table_port.sv",
    "rtl/prs_sram_transition.sv",
    "rtl/prs_sram_action.sv",
    "rtl/prs_extractor.sv",
    "rtl/prs_header_vector.sv",
    "rtl/prs_vector_output.sv",
    "rtl/prs_mbist.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_cluster.sv",
    "rtl/prs_config_unit.sv",
    "rtl/prs_vector_merge.sv",
    "rtl/prs_pass_pipe.sv",
    "rtl/prs_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "bus_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prs_tb",
    "files": [
      "model/prs_model_pkg.sv",
      "tb/prs_tb_pkg.sv",
      "tb/prs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=stacks",
      "+test=ipv4_options",
      "+test=order",
      "+test=throughput",
      "+test=virus",
      "+test=config_traffic",
      "+test=bist_traffic",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=backpressure",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prs_model_pkg.sv",
  "macros": [
    "prs_partition",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
