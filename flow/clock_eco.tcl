# Clock ECO on the routed database
# The TT slews come from the clock check's own session on route.def (CLOCK_ECO_PINS), so the edits aim at what that
# check judges.
source flow/setup.tcl
read_db $build/route.odb
set flow_scan_free 1
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/query.tcl
source flow/outline.tcl
source flow/slvt.tcl
source flow/steps.tcl
source flow/clock_slew.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

proc read_again {} {
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
}
proc timing_line {label} {
    puts "timing: $label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

set nets [tree_nets_over $::env(CLOCK_ECO_PINS) $clock_eco_slew_tt $clock_eco_gate_slew_tt]
puts "clock_eco: [llength $nets] tree nets over $clock_eco_slew_tt ps at TT"
if {[llength $nets]} {
    time_extracted
    read_again
    timing_line "routed, before the clock ECO"
    # Arrival at every load of the nets to split, so that each edit is reported with what it moves
    set before {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [iterm_name $iterm]
            dict set before $name [list [arrival [get_pins $name] ss] [arrival [get_pins $name] ff]]
        }
    }
    remove_fillers
    set index 0
    set moved_loads {}
    set edits {}
    foreach net $nets {
        set edit [split_tree_net $net $index]
        lappend edits "[$net getName]: $edit"
        puts "clock_eco: [$net getName]: $edit"
        incr index
    }
    follow_clock_edits
    read_again
    timing_line "clock edits routed"
    foreach edit $edits loads $moved_loads {
        set shifts {}
        foreach name $loads {
            lassign [dict get $before $name] old_ss old_ff
            lappend shifts [list [expr {[arrival [get_pins $name] ss] - $old_ss}] [expr {[arrival [get_pins $name] ff] - $old_ff}]]
        }
        set ss [lsort -real [lmap shift $shifts { lindex $shift 0 }]]
        set ff [lsort -real [lmap shift $shifts { lindex $shift 1 }]]
        puts [format "clock_eco: moved by %+.1f to %+.1f ps at SS and %+.1f to %+.1f ps at FF: %s" \
            [lindex $ss 0] [lindex $ss end] [lindex $ff 0] [lindex $ff end] $edit]
    }

    # Repair on extracted wires, as after routing, with the hold margin kept
    repair_extracted
    bound_slvt $slvt_limit
    set markers [mend_routes]
    puts "route: $markers markers left after the clock ECO"

    filler_placement $fill_masters
    global_connect
    check_placement
    set markers [mend_routes]
    puts "route: $markers markers left after fill"
}

set antenna_violations [check_antennas -report_file $build/antenna_final.rpt]
puts "antenna: $antenna_violations violations"
lassign [slvt_share] slvt total
puts [format "slvt: %.1f%% of %d cells" [expr {100.0 * $slvt / $total}] $total]
report_zones

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Final timing on extracted wires
time_extracted
read_again
report_clock_skew -digits 1
source flow/report_timing.tcl
puts "timing: final hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, both corners"
report_checks -path_delay min -group_path_count 3 -digits 1 -format end
