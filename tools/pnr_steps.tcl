# laypnr's versions of the steps in flow/steps.tcl
# Its tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_trees {} {
    clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers -max_skew $::clock_max_skew \
        -max_sink_slew $::clock_sink_slew -no_inverters -distance_between_buffers $::clock_buffer_distance \
        -apply_ndr $::clock_tree_ndr
}

proc mend_routes {} {
    return [finish_route]
}

# extract_parasitics hands its result to the timer only with -for_timing.
proc time_extracted {} {
    set_cut_resistances
    extract_parasitics -ext_model_file $::extraction_rules -for_timing
}

proc repair_extracted {} {
    set_cut_resistances
    repair_routed_timing -hold_margin $::hold_margin_extracted -extract_args [list -ext_model_file $::extraction_rules] \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}

# follow_edits places the changed cells, routes the changed nets and extracts them.
proc follow_clock_edits {} {
    follow_edits -detailed -route_args {-bottom_routing_layer M2 -top_routing_layer M7} \
        -extract_args [list -ext_model_file $::extraction_rules]
    time_extracted
}
