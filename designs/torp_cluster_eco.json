{
  "top": "torp_cluster",
  "files": [
    "build/eco/tree/rtl/torp_pkg.sv",
    "build/eco/tree/rtl/torp_tile.sv",
    "build/eco/tree/rtl/torp_tile_forward.sv",
    "build/eco/tree/rtl/torp_tile_lane.sv",
    "build/eco/tree/rtl/torp_tile_multiplier.sv",
    "build/eco/tree/rtl/torp_tile_queues.sv",
    "build/eco/tree/rtl/torp_tile_serial_multiplier.sv",
    "build/eco/tree/rtl/torp_tile_setup.sv",
    "build/eco/tree/rtl/torp_tile_tables.sv",
    "build/eco/tree/rtl/torp_tile_walker.sv",
    "build/eco/tree/rtl/torp_bank.sv",
    "build/eco/tree/rtl/torp_bist.sv",
    "build/eco/tree/rtl/torp_cfg_regs.sv",
    "build/eco/tree/rtl/torp_clock_gate.sv",
    "build/eco/tree/rtl/torp_cluster.sv",
    "build/eco/tree/rtl/torp_coalescer.sv",
    "build/eco/tree/rtl/torp_core_regs.sv",
    "build/eco/tree/rtl/torp_counters.sv",
    "build/eco/tree/rtl/torp_dispatcher.sv",
    "build/eco/tree/rtl/torp_drain.sv",
    "build/eco/tree/rtl/torp_fwd_arbiter.sv",
    "build/eco/tree/rtl/torp_ijtag_network.sv",
    "build/eco/tree/rtl/torp_image_port.sv",
    "build/eco/tree/rtl/torp_request_rotator.sv",
    "build/eco/tree/rtl/torp_reset_sync.sv",
    "build/eco/tree/rtl/torp_return_rotator.sv",
    "build/eco/tree/rtl/torp_sib.sv",
    "build/eco/tree/rtl/torp_slot_counter.sv",
    "build/eco/tree/rtl/torp_spine.sv",
    "build/eco/tree/rtl/torp_spine_clock_gate.sv",
    "build/eco/tree/rtl/torp_spine_sum_adder.sv",
    "build/eco/tree/rtl/torp_spine_tile_port.sv",
    "build/eco/tree/rtl/torp_sram_256x128.sv",
    "build/eco/tree/rtl/torp_sram_256x64.sv",
    "build/eco/tree/rtl/torp_sync.sv",
    "build/eco/tree/rtl/torp_table_port.sv"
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
      "build/eco/tree/sim/fakeram_256x64.v",
      "build/eco/tree/sim/fakeram_256x128.v",
      "build/eco/tree/model/torp_model.sv",
      "build/eco/tree/tb/torp_cluster_tb.sv"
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
  "model": "build/eco/tree/model/torp_model.sv",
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
