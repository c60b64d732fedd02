{
  "top": "echo_emulator",
  "files": [
    "rtl/cap_port.sv",
    "rtl/sync_2ff.sv",
    "rtl/fifo_reset_handshake.sv",
    "rtl/regfile_64x64.sv",
    "rtl/cdc_fifo.sv",
    "rtl/csa_tree.sv",
    "rtl/prefix_adder.sv",
    "rtl/channel_sum.sv",
    "rtl/booth8_rows.sv",
    "rtl/pipelined_row_sum.sv",
    "rtl/amplitude_scale.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_256x64.sv",
    "rtl/delay_line.sv",
    "rtl/product_sum.sv",
    "rtl/rotator.sv",
    "rtl/sincos_table.sv",
    "rtl/echo_synth.sv",
    "rtl/event_sync.sv",
    "rtl/value_sync.sv",
    "rtl/frame_control.sv",
    "rtl/host_if.sv",
    "rtl/monitor_front.sv",
    "rtl/playback_gate.sv",
    "rtl/play_port.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_detector.sv",
    "rtl/ram_256x32.sv",
    "rtl/slot_tracker.sv",
    "rtl/ram_64x256.sv",
    "rtl/target_table.sv",
    "rtl/echo_emulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_cap",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_play",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cap_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_play_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echo_emulator_tb",
    "files": [
      "tb/echo_tb_pkg.sv",
      "tb/port_rule_monitor.sv",
      "tb/echo_emulator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=delays",
      "+test=frames",
      "+test=slots",
      "+test=drift_fast",
      "+test=drift_slow",
      "+test=resets",
      "+test=reset_phases",
      "+test=host",
      "+test=play_sync"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/echo_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
