rtl/ghash.sv
rtl/aes_sbox.sv
rtl/aes_round_unit.sv
rtl/aes_counter.sv
rtl/key_store.sv
rtl/aes_ring.sv
tests/unit/aes/sram_sp_256x128.sv
tests/unit/aes/aes_model_pkg.sv
tests/unit/ghash/ghash_tb.sv
