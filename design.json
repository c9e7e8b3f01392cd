{
  "top": "snowdrop_kfs",
  "files": [
    "rtl/models/fakeram7_64x256.sv",
    "rtl/models/fakeram_256x128.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/config_sync.sv",
    "rtl/dispatch_arbiter.sv",
    "rtl/event_control.sv",
    "rtl/event_marker.sv",
    "rtl/kalman_worker.sv",
    "rtl/multiplier_18x18.sv",
    "rtl/parked_store.sv",
    "rtl/prefix_adder.sv",
    "rtl/recip_table.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/seed_intake.sv",
    "rtl/snowdrop_kfs.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/state_crossbar.sv",
    "rtl/stream_front.sv",
    "rtl/stub_intake.sv",
    "rtl/stub_screen.sv",
    "rtl/sync_cell.sv",
    "rtl/update_datapath.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0396,
      "target_ns": 1.0396
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snowdrop_kfs_tb",
    "files": [
      "tb/ahb_lite_checker.sv",
      "tb/snowdrop_kfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +case=basic,bounds",
      "+test=parting",
      "+test=empty",
      "+test=homes",
      "+test=capacity",
      "+test=random +seed=1",
      "+test=screen +case=screen,screen_blocks,screen_spread",
      "+test=screen +case=screen_fill,screen_worst,screen_layer3",
      "+test=config +seed=1",
      "+test=core_reset +seed=3",
      "+test=fabric_reset +seed=4",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/snowdrop_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/snowdrop_kfs.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}