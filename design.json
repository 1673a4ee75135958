{
  "top": "giglio_llc",
  "files": [
    "rtl/bank_queue.v",
    "rtl/bus_register.v",
    "rtl/clock_gate.v",
    "rtl/config_registers.v",
    "rtl/fill_buffer.v",
    "rtl/giglio_llc.v",
    "rtl/hit_counters.v",
    "rtl/init_sequencer.v",
    "rtl/issue_control.v",
    "rtl/request_pipe.v",
    "rtl/request_queue.v",
    "rtl/response_queue.v",
    "rtl/sync_2ff.v",
    "rtl/tag_sram.v",
    "rtl/umon_channel.v",
    "rtl/umon_config.v",
    "rtl/umon_entry_update.v",
    "rtl/umon_epoch.v",
    "rtl/umon_parity.v",
    "rtl/umon_shadow_valid.v",
    "rtl/umon_sram.v",
    "rtl/umon_writeback_buffer.v",
    "rtl/utility_monitor.v",
    "rtl/victim_select.v",
    "rtl/way_allocator.v",
    "rtl/way_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "bus_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "giglio_llc_tb",
    "files": [
      "tb/llc_tb_pkg.sv",
      "tb/llc_ref_model.sv",
      "tb/llc_mesh_stop.sv",
      "tb/llc_bank_model.sv",
      "tb/llc_bus_stream.sv",
      "tb/giglio_llc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sameset",
      "+test=ordering",
      "+test=monitor +saturation",
      "+test=quota",
      "+test=stalls",
      "+test=parity",
      "+test=bankorder",
      "+test=reset",
      "+test=bus",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/llc_ref_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/giglio_llc_func.sdc",
      "constraints/giglio_llc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_clk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
