# Synthesis of Galaxite-ICE
source flow/libraries.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
read_liberty -dont_use $dont_use [concat [asap7_libs RVT SS] [asap7_libs SLVT SS]]
read_liberty $macro_libs
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]

# Registers keep their names and polarity, so the scan swap, equivalence and sign-off's register checks can pair them.
# The CRC and GHASH steps are written bit by bit; rebuilding chains and parities makes them XOR trees.
set_design_rules -same_polarity -rebuild {chains parities}
set_register_policy keep
set_keep_registers

# Register enables become ICGx1 clock gates: one for each SA table entry, the AES ring's stall and the other wide
# enables. The scan swap ties every gate's test enable to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Synchronizers stay modules of their own, so the scan stitch can find and skip their flops.
set_keep_hierarchy sync_2ff reset_sync

# Design
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SLVT costs leakage, so it goes only to paths that miss with RVT.
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]

# The hints tell eqcheck which registers went behind which gate.
synthesize -stages $out/stages
write_hints $out/hints
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
