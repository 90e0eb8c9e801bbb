# Placed timing at SS: summary, the two loops and the worst path of each unit
proc slack_ps {value} { format %.1f [sta::time_sta_ui $value] }

set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
puts "timing: hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, $clocks"
puts "timing: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Loops that can't be pipelined
foreach {name pattern} [list "decision loop (lz_advance carry)" $decision_loop_pattern "GHASH accumulator loop" $ghash_loop_pattern] {
    set registers [get_cells -quiet $pattern]
    if {![llength $registers]} { error "report: no register matches $pattern for the $name" }
    set paths [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1]
    if {![llength $paths]} { error "report: no timed path closes the $name" }
    puts [format "loop: %s, %d registers, slack %.1f ps" $name [llength $registers] [sta::time_sta_ui [[lindex $paths 0] slack]]]
    report_checks -path_delay max -from $registers -to $registers -format full -digits 1
}

# Worst endpoint of each unit, by the instance path's first name, and of each port group
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [$path_end pin]]
    set unit [lindex [split $endpoint ./] 0]
    if {[get_ports -quiet $endpoint] ne ""} { set unit "ports [lindex [split $endpoint _] 0]" }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack [get_full_name [[$path_end path] pin]] $endpoint]
    }
}
foreach {group pattern} {ingress ingress_* egress egress_* apb apb_*} {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    foreach {kind paths} [list in [find_timing_paths -from $inputs -path_delay max -group_path_count 1] \
                              out [find_timing_paths -to $outputs -path_delay max -group_path_count 1]] {
        if {[llength $paths]} {
            set path_end [lindex $paths 0]
            dict set worst "ports $group $kind" [list [sta::time_sta_ui [$path_end slack]] "" [get_full_name [$path_end pin]]]
        }
    }
}
puts [format "%-16s %9s  %s" unit "slack ps" "worst endpoint"]
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack start endpoint
    puts [format "%-16s %9.1f  %s" $unit $slack $endpoint]
}
