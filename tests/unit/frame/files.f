model/ice_model_pkg.sv
tb/models/fakeram_256x128.v
rtl/clock_gate.sv
rtl/sram_sp_256x128.sv
rtl/crc32_step.sv
rtl/header_queue.sv
rtl/ingress_port.sv
rtl/payload_ring.sv
rtl/payload_buffer.sv
rtl/egress_packer.sv
rtl/esp_framer.sv
rtl/sa_context.sv
tests/unit/frame/frame_lz_standin.sv
tests/unit/frame/frame_ring_standin.sv
tests/unit/frame/frame_ghash_standin.sv
tests/unit/frame/frame_tb.sv
