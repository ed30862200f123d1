{
  "top": "torp_cluster",
  "files": [
    "rtl/torp_pkg.sv",
    "rtl/torp_tile.sv",
    "rtl/torp_tile_forward.sv",
    "rtl/torp_tile_lane.sv",
    "rtl/torp_tile_multiplier.sv",
    "rtl/torp_tile_queues.sv",
    "rtl/torp_tile_serial_multiplier.sv",
    "rtl/torp_tile_setup.sv",
    "rtl/torp_tile_tables.sv",
    "rtl/torp_tile_walker.sv",
    "rtl/torp_bank.sv",
    "rtl/torp_bist.sv",
    "rtl/torp_cfg_regs.sv",
    "rtl/torp_clock_gate.sv",
    "rtl/torp_cluster.sv",
    "rtl/torp_coalescer.sv",
    "rtl/torp_core_regs.sv",
    "rtl/torp_counters.sv",
    "rtl/torp_dispatcher.sv",
    "rtl/torp_drain.sv",
    "rtl/torp_fwd_arbiter.sv",
    "rtl/torp_ijtag_network.sv",
    "rtl/torp_image_port.sv",
    "rtl/torp_request_rotator.sv",
    "rtl/torp_reset_sync.sv",
    "rtl/torp_return_rotator.sv",
    "rtl/torp_sib.sv",
    "rtl/torp_slot_counter.sv",
    "rtl/torp_spine.sv",
    "rtl/torp_spine_clock_gate.sv",
    "rtl/torp_spine_sum_adder.sv",
    "rtl/torp_spine_tile_port.sv",
    "rtl/torp_sram_256x128.sv",
    "rtl/torp_sram_256x64.sv",
    "rtl/torp_sync.sv",
    "rtl/torp_table_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ijtag_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "torp_cluster_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram_256x128.v",
      "model/torp_model.sv",
      "tb/torp_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=forward_basic",
      "+test=back_basic",
      "+test=forward_sustained",
      "+test=workload",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_core +seed=30",
      "+test=reset_config_test",
      "+test=drain",
      "+test=ijtag_bist",
      "+test=saturation",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/torp_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "torp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/torp_cluster.mk",
    "sdc": [
      "constraints/torp_cluster_func.sdc",
      "constraints/torp_cluster_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
