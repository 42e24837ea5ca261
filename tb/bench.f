-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/orizaba_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_64x256.sv
rtl/sram_256x128.sv
rtl/read_port.sv
rtl/qos_arbiter.sv
rtl/axi_read_manager.sv
rtl/burst_buffer.sv
rtl/unpacker.sv
rtl/main_zoom.sv
rtl/pip_scaler.sv
rtl/overlay_plane.sv
rtl/blender.sv
rtl/frame_control.sv
rtl/pixel_fifo.sv
rtl/timing_generator.sv
rtl/ring_node.sv
rtl/orizaba_vmf.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeram_256x128.sv
tb/bench_pkg.sv
tb/axi_memory.sv
tb/ring_master.sv
tb/pixel_monitor.sv
tb/scoreboard.sv
tb/bench_tests.sv
tb/orizaba_vmf_tb.sv
