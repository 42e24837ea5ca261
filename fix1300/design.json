{
  "top": "orizaba_vmf",
  "files": [
    "build/f1300/src/rtl/orizaba_pkg.sv",
    "build/f1300/src/rtl/sync_cell.sv",
    "build/f1300/src/rtl/reset_sync.sv",
    "build/f1300/src/rtl/clock_gate.sv",
    "build/f1300/src/rtl/sram_64x256.sv",
    "build/f1300/src/rtl/sram_256x128.sv",
    "build/f1300/src/rtl/read_port.sv",
    "build/f1300/src/rtl/qos_arbiter.sv",
    "build/f1300/src/rtl/axi_read_manager.sv",
    "build/f1300/src/rtl/burst_buffer.sv",
    "build/f1300/src/rtl/unpacker.sv",
    "build/f1300/src/rtl/main_zoom.sv",
    "build/f1300/src/rtl/pip_scaler.sv",
    "build/f1300/src/rtl/overlay_plane.sv",
    "build/f1300/src/rtl/blender.sv",
    "build/f1300/src/rtl/frame_control.sv",
    "build/f1300/src/rtl/pixel_fifo.sv",
    "build/f1300/src/rtl/timing_generator.sv",
    "build/f1300/src/rtl/ring_node.sv",
    "build/f1300/src/rtl/orizaba_vmf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "clk_pix",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orizaba_vmf_tb",
    "files": [
      "build/f1300/src/tb/bench_pkg.sv",
      "build/f1300/src/tb/axi_memory.sv",
      "build/f1300/src/tb/ring_master.sv",
      "build/f1300/src/tb/pixel_monitor.sv",
      "build/f1300/src/tb/scoreboard.sv",
      "build/f1300/src/tb/bench_tests.sv",
      "build/f1300/src/tb/orizaba_vmf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=reset_core,core_reset_counters +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=reset_pix +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=reset_ring,mute +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=reset_min +seed=3 +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=commit_sweep +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=underflow +seed=5 +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=axi_interleave +seed=7 +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=murphi +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=windows +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=scaling +pix_period_ns=1.6835 +ring_period_ns=5.0",
      "+test=registers,qos_plane +pix_period_ns=1.6835 +ring_period_ns=5.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/f1300/src/model/orizaba_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "base1300/config.mk",
    "sdc": [
      "build/g1300/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
