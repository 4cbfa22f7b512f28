{
  "top": "quadrant",
  "files": [
    "rtl/common/jv_pkg.sv",
    "rtl/common/buffer_sram.sv",
    "rtl/common/clock_mux_glitchfree.sv",
    "rtl/common/clock_mux_static.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bits.sv",
    "rtl/quadrant/async_fifo.sv",
    "rtl/quadrant/budget_handshake.sv",
    "rtl/quadrant/dispatch.sv",
    "rtl/quadrant/gray_to_binary.sv",
    "rtl/quadrant/ingress.sv",
    "rtl/quadrant/quadrant.sv",
    "rtl/quadrant/vault.sv",
    "rtl/quadrant/vault_port.sv",
    "rtl/quadrant/vault_queue.sv",
    "rtl/quadrant/vault_scheduler.sv",
    "rtl/quadrant/vault_writes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "javelin_tb",
    "files": [
      "rtl/javelin/core_reset.sv",
      "rtl/javelin/crossbar.sv",
      "rtl/javelin/crossbar_lane.sv",
      "rtl/javelin/lane_relay.sv",
      "rtl/javelin/javelin.sv",
      "rtl/javelin/register_port.sv",
      "rtl/javelin/stream_arbiter.sv",
      "rtl/javelin/stream_queue.sv",
      "rtl/javelin/throttle.sv",
      "rtl/javelin/timestamp.sv",
      "rtl/javelin/write_buffer.sv",
      "rtl/javelin/write_free_list.sv",
      "rtl/javelin/write_path.sv",
      "tb/ref_model.sv",
      "tb/javelin_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_quadrant0",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=picks",
      "+test=picks +seed=2",
      "+test=resets",
      "+test=link_reset",
      "+test=core_reset",
      "+test=registers +then=late_data",
      "+test=bursts",
      "+test=f2",
      "+test=switch",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/quadrant/config.mk",
    "sdc": [
      "constraints/quadrant_f1.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}