rtl/length_monitor.sv
rtl/lz_advance.sv
rtl/lz_encoder.sv
rtl/lz_window.sv
rtl/lz_lane.sv
rtl/lz_table.sv
rtl/lz_compressor.sv
tests/unit/lz/sram_2p_128x64.sv
model/ice_model_pkg.sv
tests/unit/lz/tb_lz.sv
