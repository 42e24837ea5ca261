{
  "top": "orizaba_vmf",
  "files": [
    "rtl/orizaba_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/read_port.sv",
    "rtl/qos_arbiter.sv",
    "rtl/axi_read_manager.sv",
    "rtl/burst_buffer.sv",
    "rtl/unpacker.sv",
    "rtl/main_zoom.sv",
    "rtl/pip_scaler.sv",
    "rtl/overlay_plane.sv",
    "rtl/blender.sv",
    "rtl/frame_control.sv",
    "rtl/pixel_fifo.sv",
    "rtl/timing_generator.sv",
    "rtl/ring_node.sv",
    "rtl/orizaba_vmf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.851,
      "target_ns": 0.851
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
      "tb/bench_pkg.sv",
      "tb/axi_memory.sv",
      "tb/ring_master.sv",
      "tb/pixel_monitor.sv",
      "tb/scoreboard.sv",
      "tb/bench_tests.sv",
      "tb/orizaba_vmf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_pix",
      "+test=reset_ring",
      "+test=reset_min +seed=3",
      "+test=commit_sweep",
      "+test=underflow +seed=5",
      "+test=axi_interleave +seed=7",
      "+test=murphi",
      "+test=windows",
      "+test=scaling",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/orizaba_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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