# Routing: global route with timing repair on its wires, detailed route, antennas and fill
source flow/setup.tcl
read_db $build/cts.odb
set flow_scan_free 1
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/query.tcl
source flow/outline.tcl
source flow/slvt.tcl
source flow/steps.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets count from the mean arrival, which follows the wires: the SDC is read again on each new set.
proc read_again {} {
    read_constraints constraints/func.sdc
    set_propagated_clock [all_clocks]
}
read_again
puts "timing: global route, before repair: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Repair on global-route wires: setup at SS, then hold at SS and FF with RVT buffers only
repair_timing -setup -skip_pin_swap
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin_estimated
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
repair_design
detailed_placement
bound_slvt $slvt_limit
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
estimate_parasitics -global_routing
puts "timing: global route, repaired: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_db $build/groute.odb

# Detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Markers the route left
set markers [mend_routes]
puts "route: $markers markers left"

# ECO on extracted wires: the misses that estimates hid are repaired, routed and extracted again, the hold
# margin kept as before.
time_extracted
read_again
puts "timing: routed, before the ECO: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
repair_extracted
bound_slvt $slvt_limit
set markers [mend_routes]
puts "route: $markers markers left after the ECO"

# Fill
filler_placement $fill_masters
global_connect
check_placement
set markers [mend_routes]
puts "route: $markers markers left after fill"

# Antennas: ASAP7's technology LEF has no rules, so a count of zero is expected.
set antenna_violations [check_antennas -report_file $build/antenna.rpt]
puts "antenna: $antenna_violations violations"

lassign [slvt_share] slvt total
puts [format "slvt: %.1f%% of %d cells" [expr {100.0 * $slvt / $total}] $total]
report_zones

# The database and DEF are written before the last extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v

# Routed timing on extracted wires
time_extracted
read_again
report_clock_skew -digits 1
source flow/report_timing.tcl
puts "timing: routed hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, both corners"
report_checks -path_delay min -group_path_count 3 -digits 1 -format end
