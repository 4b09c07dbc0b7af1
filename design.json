{
  "top": "heligoland",
  "files": [
    "rtl/heligoland_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_read.sv",
    "rtl/aligner.sv",
    "rtl/channelizer.sv",
    "rtl/resampler.sv",
    "rtl/history.sv",
    "rtl/cmul_array.sv",
    "rtl/burst_detector.sv",
    "rtl/joint_demod.sv",
    "rtl/frame_decoder.sv",
    "rtl/canceller.sv",
    "rtl/pass_sequencer.sv",
    "rtl/msg_fifo.sv",
    "rtl/spi_port.sv",
    "rtl/registers.sv",
    "rtl/heligoland_core.sv",
    "rtl/heligoland.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 104.167,
      "target_ns": 104.167
    },
    {
      "port": "lane1_clk",
      "period_ns": 104.167,
      "target_ns": 104.167
    },
    {
      "port": "lane2_clk",
      "period_ns": 104.167,
      "target_ns": 104.167
    },
    {
      "port": "lane3_clk",
      "period_ns": 104.167,
      "target_ns": 104.167
    },
    {
      "port": "spi_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "heligoland_tb",
    "files": [
      "tb/heligoland_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 220,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=align +case=align_a",
      "+test=align +case=align_b",
      "+test=resets",
      "+test=spi",
      "+test=workload +case=recent +power_ns=53200000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
