# Steps that a place-and-route tool may do its own way; tools/ can give its own versions of these procs.
proc build_clock_trees {} {
    clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers
}

# Markers that detailed routing left, after another pass of the router; the plain flow leaves their count to
# the router's report.
proc mend_routes {} {
    return "uncounted"
}

# Timing on extracted wires
proc time_extracted {} {
    set_cut_resistances
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build/route.spef
    read_spef $::build/route.spef
}

# Repair on extracted wires, with the changes routed
proc repair_extracted {} {
    set_cut_resistances
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $::hold_margin_extracted
    detailed_placement
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
    time_extracted
}

# Cells added or moved after detailed routing: placed, routed and extracted
proc follow_clock_edits {} {
    detailed_placement
    global_route
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
    time_extracted
}

if {[info exists ::env(PNR_STEPS)]} { source $::env(PNR_STEPS) }

# Metal-only edits on a routed database: global routing opens an incremental session before the edits, and the
# edited nets lose their wires and are routed again after them.
proc begin_net_edits {} {
    global_route -start_incremental
}
proc route_net_edits {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}
