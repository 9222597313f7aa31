{
  "top": "houndfish",
  "files": [
    "rtl/hf_clock_gate.sv",
    "rtl/hf_counters.sv",
    "rtl/hf_crossbar.sv",
    "rtl/hf_crossbar_lane.sv",
    "rtl/hf_eject_lane.sv",
    "rtl/hf_inject_lane.sv",
    "rtl/hf_lane_buffer.sv",
    "rtl/hf_lane_table.sv",
    "rtl/hf_local_port.sv",
    "rtl/hf_packet_fifo.sv",
    "rtl/hf_port_regs.sv",
    "rtl/hf_regs.sv",
    "rtl/hf_reset_sync.sv",
    "rtl/hf_rr_arbiter.sv",
    "rtl/hf_sample_stage.sv",
    "rtl/hf_setup_router.sv",
    "rtl/hf_sram.sv",
    "rtl/houndfish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rclk",
      "period_ns": 0.925926,
      "target_ns": 0.925926
    },
    {
      "port": "pclk",
      "period_ns": 1.851852,
      "target_ns": 1.851852
    },
    {
      "port": "sclk",
      "period_ns": 1.017253,
      "target_ns": 1.017253
    }
  ],
  "reset": {
    "port": "rrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "srst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "houndfish_tb",
    "files": [
      "models/ICGx1_ASAP7_75t_R.v",
      "tb/hf_vip_axil.sv",
      "tb/hf_vip_mesh.sv",
      "tb/hf_vip_stream.sv",
      "tb/hf_ref_model.sv",
      "tb/hf_scoreboard.sv",
      "tb/houndfish_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=loopback",
      "+test=pinned",
      "+test=rclk_reset",
      "+test=pclk_reset",
      "+test=srst_reset",
      "+test=link_down",
      "+test=registers",
      "+test=tid_reuse",
      "+test=lane_reuse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/hf_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/houndfish.sdc"
    ]
  },
  "goal": {
    "figure": "link_bits_per_cycle",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Wei et al., HyDMA: low-latency inter-core DMA based on a hybrid packet-circuit switching network-on-chip",
      "Ravichandran and Prasanna Venkatesan, CDMA Technique with Inter-process Communication, Research Journal of Applied Sciences, Engineering and Technology 7(8), 2014"
    ]
  }
}