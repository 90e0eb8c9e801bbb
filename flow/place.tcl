# Placement: global placement, scan stitch, repair and the placed timing report
source flow/setup.tcl
read_db $build/floorplan.odb
set flow_scan_free 1
source flow/read_constraints.tcl
read_constraints constraints/func.sdc
source flow/query.tcl
source flow/outline.tcl
source flow/slvt.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# A buffer at every port that switches, so that no port meets logic directly
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Repair after the tree once moved a port buffer's loads back onto the port's own net, so those nets are fixed.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk pclk}} continue
    $net setDoNotTouch 1
}
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement
bound_slvt $slvt_limit
check_placement

estimate_parasitics -placement
source flow/report_timing.tcl
report_zones

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
source flow/checks.tcl
