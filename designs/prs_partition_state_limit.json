{
  "top": "prs_partition",
  "files": [
    "build/eco/state_limit/src/rtl/prs_pkg.sv",
    "build/eco/state_limit/src/rtl/prs_partition.sv",
    "build/eco/state_limit/src/rtl/prs_window_buffer.sv",
    "build/eco/state_limit/src/rtl/prs_lookup_select.sv",
    "build/eco/state_limit/src/rtl/prs_engine.sv",
    "build/eco/state_limit/src/rtl/prs_table_port.sv",
    "build/eco/state_limit/src/rtl/prs_sram_transition.sv",
    "build/eco/state_limit/src/rtl/prs_sram_action.sv",
    "build/eco/state_limit/src/rtl/prs_extractor.sv",
    "build/eco/state_limit/src/rtl/prs_header_vector.sv",
    "build/eco/state_limit/src/rtl/prs_vector_output.sv",
    "build/eco/state_limit/src/rtl/prs_mbist.sv",
    "build/eco/state_limit/src/rtl/prs_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prs_tb",
    "files": [
      "build/eco/state_limit/src/rtl/prs_cluster.sv",
      "build/eco/state_limit/src/rtl/prs_config_unit.sv",
      "build/eco/state_limit/src/rtl/prs_vector_merge.sv",
      "build/eco/state_limit/src/rtl/prs_pass_pipe.sv",
      "build/eco/state_limit/src/rtl/prs_reset_sync.sv",
      "build/eco/state_limit/src/model/prs_model_pkg.sv",
      "build/eco/state_limit/src/tb/prs_tb_pkg.sv",
      "build/eco/state_limit/src/tb/prs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0",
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
      "+test=bus_reset,state_limit",
      "+test=backpressure",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/state_limit/src/model/prs_model_pkg.sv",
  "macros": [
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
