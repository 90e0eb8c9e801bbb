# Cell count and area of each unit, from a synthesis that keeps the units apart
source flow/libraries.tcl
set out $::env(UNIT_OUT)
set_thread_count $::env(SYNTH_THREADS)

read_liberty -dont_use $dont_use [concat [asap7_libs RVT SS] [asap7_libs SLVT SS]]
read_liberty $macro_libs
set_design_rules -same_polarity -rebuild {chains parities}
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# The units of the plan's table stay modules of their own
set_keep_hierarchy ingress_port lz_compressor payload_buffer esp_framer aes_ring ghash sa_context apb_regs sync_2ff reset_sync

read_rtl -top galaxite_ice {*}$::env(SYNTH_FILES)
link_design galaxite_ice
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize
report_cell_usage
write_netlist $out/units.v
