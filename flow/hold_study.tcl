# Hold slack of every endpoint on one database with one kind of wires, and the hold buffers with what they feed
source flow/setup.tcl
read_db $::env(HOLD_DB)
set flow_scan_free 1
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/query.tcl
source flow/outline.tcl
source flow/steps.tcl
set out $::env(HOLD_OUT)

# Hold buffers: place, zone, master, and the pins that each chain of them reaches
proc is_hold {inst} { regexp {(^|/)hold[0-9]+$} [$inst getName] }
proc reach {inst} {
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lappend found {*}[reach $load]
            continue
        }
        set master [$load getMaster]
        lappend found [list "[$load getName]/[[$iterm getMTerm] getName]" [$master getName] [$master isBlock]]
    }
    foreach bterm [$net getBTerms] { lappend found [list [$bterm getName] port 0] }
    return $found
}

set map [open $out.buffers w]
foreach zone [zone_densities] { puts $map [concat density $zone] }
set zone_boxes [zones]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set place none
    foreach zone $zone_boxes {
        lassign $zone name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set place $name }
    }
    puts $map [list hold [$inst getName] [$master getName] $area $place [reach $inst]]
}
close $map
if {$::env(HOLD_WIRES) eq "none"} { exit }

# Wires
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set wires $::env(HOLD_WIRES)
if {$wires eq "placement"} {
    estimate_parasitics -placement
} elseif {$wires eq "global_route"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing
} elseif {$wires eq "extracted"} {
    time_extracted
} elseif {$wires eq "extracted_without_cuts"} {
    set cut_resistances [concat {*}[lmap {layer ohms} $cut_resistances { list $layer 0.0 }]]
    time_extracted
} elseif {[file exists $wires]} {
    read_spef $wires
} else {
    error "hold_study: no wires called $wires"
}

# Port budgets follow the mean arrival on the new wires.
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
puts [format "hold_study: %s: setup WNS %.2f ps, hold WNS %.2f ps" $wires \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -scene ff -group_path_count 1000000 -format end -digits 3 > $out.ff
report_checks -path_delay min -scene ss -group_path_count 1000000 -format end -digits 3 > $out.ss
