# Galaxite-ICE layout settings, by stage

# Outline: bounding box of the L in um, 1.5:1. The MAC and PCS take the southeast corner.
set die_width 274.0
set die_height 182.52
set notch_width_share 0.35
set notch_height_share 0.45
set core_margin 2.16

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Macros
# Each macro's pin edge gets a channel in which every pin can turn onto a free vertical M3 or M5 track at half
# occupancy. Edges without pins keep only a halo for the rows' end and the macro grid.
set macro_track_share 0.5
set macro_halo 2.16
set macro_row_halo 0.54

# Macro groups, by master and hierarchical name
set two_port_master fakeregfile_128x64
set single_port_master fakeram_256x128
set table_bank_pattern {*table*}
set key_macro_pattern {*key*}
set raw_buffer_pattern {*raw*}

# Strip along the west edge, under the ingress pins, for the ingress registers
set ingress_strip 9.72

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 16
set scan_pclk_chain 15
set synchronizer_modules {sync_2ff* reset_sync*}

# Spare cells (doc/plan.rst, "Spare cells"): a cluster at each point of a grid of 7 by 5 over the outline, none in
# the notch, each of the same mix in a block of four rows, tied low by a tie cell of its own
set spare_columns 7
set spare_rows 5
set spare_block_rows 4
set spare_tie TIELOx1_ASAP7_75t_R
set spare_mix {
    SDFHx1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 6 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 3 NAND3x1_ASAP7_75t_R 2
    NOR3x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 4 OR2x2_ASAP7_75t_R 3 AND4x1_ASAP7_75t_R 3 AO22x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 HB1xp67_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
}

# Placement
set zone_density_limit 0.55
set place_density 0.50

# Loops named in the timing reports: lz_advance's carry and the GHASH accumulator
set decision_loop_pattern {*advance*carry*}
set ghash_loop_pattern {*ghash*acc_q*}

# Clock tree
# BUFx12-class buffers on clocks costed on M5. The SRAM clock pins are driven by their ports' clock gates, which
# hang on the tree after it is built, tapped where it runs the planned offset ahead of the registers' mean arrival
# at FF. A tap far from the gates feeds them through a buffer of their own.
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew 30
set clock_sink_slew 60
# The tree builder's aim for the slew of its own nets at SS on estimated wires, the longest wire between two of its
# cells, and the levels whose nets take the double-width rule (doc/plan.rst, "Clock and power")
set clock_tree_slew_ss 45
set clock_buffer_distance 80
set clock_tree_ndr full
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_clock_offset_ff 50
# The plan's band for the lead at SS, which the clock check judges with the FF band of clock_max_skew round the
# offset, and the tree step's aim inside the SS band
set sram_clock_lead_ss_min 45
set sram_clock_lead_ss_max 105
set sram_clock_aim_ss {55 100}
# The SRAM branch rule (doc/plan.rst, "The SRAM clock branch")
set sram_clock_tolerance 4
set sram_clock_relay_spacing 80
set sram_clock_tap_loads 4
set sram_clock_trim_delay {16.0 30.0}
set sram_clock_wire_delay {0.30 0.48}
set sram_clock_branch_delay {21.5 46.3}
# Clock ECO after routing: a tree net with a pin over this slew at TT is split. The project holds every clock-tree
# pin to 60 ps at TT; 3 ps are kept for the edits' own effect on the nets around them.
set clock_eco_slew_tt 57
# An SRAM clock gate's own net is judged at the limit itself, since no edit changes its load. Over it, the stage
# stops, as for any net that a gate drives.
set clock_eco_gate_slew_tt 60

# Repair
# Hold is repaired past zero by what the flow's own wires miss against sign-off's at FF: on estimated wires (the
# tree and global route) by more, since these move again once routed (doc/plan.rst, hold-03). SLVT is held under
# 24% of the cells after each repair, a point under the limit of 25%.
set hold_margin_estimated 11
set hold_margin_extracted 7
set slvt_limit 0.24

# Routing
# Fill cells go into every gap of the rows after detailed routing.
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules

# Cut resistances in ohms, set on the technology before every extraction. The technology LEF gives none, and the
# rules alone gave a via well under an ohm. Sign-off sets these same values before it extracts.
set cut_resistances {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc set_cut_resistances {} {
    foreach {layer ohms} $::cut_resistances { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}
