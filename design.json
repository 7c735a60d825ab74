{
  "top": "spc_top",
  "files": [
    "rtl/common/spc_reset_sync.sv",
    "rtl/common/spc_sync.sv",
    "rtl/common/spc_clock_gate.sv",
    "rtl/common/spc_clock_mux.sv",
    "rtl/common/spc_cmd_channel.sv",
    "rtl/common/spc_ring_node.sv",
    "rtl/station/spc_template_match.sv",
    "rtl/station/spc_slot.sv",
    "rtl/station/spc_template_port.sv",
    "rtl/station/spc_candidate_builder.sv",
    "rtl/station/spc_hit_buffer.sv",
    "rtl/station/spc_hit_input.sv",
    "rtl/station/spc_slot_dispatch.sv",
    "rtl/station/spc_winner.sv",
    "rtl/station/spc_segment_fit.sv",
    "rtl/station/spc_segment_output.sv",
    "rtl/station/spc_station_ring.sv",
    "rtl/station/spc_station.sv",
    "rtl/top/spc_sram.sv",
    "rtl/top/spc_bx_counter.sv",
    "rtl/top/spc_template_store.sv",
    "rtl/top/spc_mirror_filter.sv",
    "rtl/top/spc_ranker.sv",
    "rtl/top/spc_top_counters.sv",
    "rtl/top/spc_top_ring.sv",
    "rtl/top/spc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "spc_tb",
    "files": [
      "model/spc_model_pkg.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ring_ns=40",
      "+test=latency +ring_ns=40",
      "+test=wrap +ring_ns=40",
      "+test=bins +ring_ns=40",
      "+test=burst +ring_ns=40",
      "+test=secded +ring_ns=40",
      "+test=setchange +ring_ns=40",
      "+test=ring",
      "+test=reset_clk +ring_ns=40",
      "+test=reset_ring +ring_ns=40",
      "+test=resets",
      "+test=range +ring_ns=40"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spc_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "spc_station"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/spc_top/config.mk",
    "sdc": [
      "constraints/spc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}