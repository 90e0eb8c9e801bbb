rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/apb_regs.sv
tests/unit/apb/apb_regs_tb.sv
