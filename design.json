{
  "top": "portia_lsc",
  "files": [
    "rtl/portia_pkg.sv",
    "rtl/portia_tables_pkg.sv",
    "rtl/portia_sync.sv",
    "rtl/portia_clock_gate.sv",
    "rtl/portia_mesh_ram.sv",
    "rtl/portia_stat_ram.sv",
    "rtl/portia_config.sv",
    "rtl/portia_input.sv",
    "rtl/portia_mesh_store.sv",
    "rtl/portia_correct_lane.sv",
    "rtl/portia_search_gain.sv",
    "rtl/portia_search_lane.sv",
    "rtl/portia_search.sv",
    "rtl/portia_stats.sv",
    "rtl/portia_stat_out.sv",
    "rtl/portia_lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "noc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "portia_tb",
    "files": [
      "model/portia_model_pkg.sv",
      "tb/portia_tb_pkg.sv",
      "tb/portia_axis_checker.sv",
      "tb/portia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=node_boundary",
      "+test=search_contention",
      "+test=blanking_drain",
      "+test=reset_alone",
      "+test=reset_minimum",
      "+test=config_mid_frame",
      "+test=extreme_values +then=short_last_block",
      "+test=backpressure",
      "+test=mixed_random +seed=1 +seeds=2",
      "+test=bypass +then=stats_off",
      "+test=short_frames +then=best_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/portia_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/portia_lsc.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
