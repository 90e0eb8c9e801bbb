# Holds a placed or routed DEF and the flow settings to the floorplan and scan targets. Prints one line per check
# and a summary that ends in PASS or FAIL, and exits 1 if any fails.
source flow/libraries.tcl
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
source flow/query.tcl
source flow/outline.tcl

set results {}
proc check {name ok detail} {
    lappend ::results [list $name $ok]
    puts [format "check %-22s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
}

set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set cells [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock] || [is_filler [$inst getMaster]]} continue; set inst }]
# Spare cells are reported but never counted toward a target.
set spares [lmap inst $cells { if {![string match spare_* [$inst getName]]} continue; set inst }]
set cells [lmap inst $cells { if {[string match spare_* [$inst getName]]} continue; set inst }]
proc area {inst} { expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]} }

# Outline: the L's bounding box at 1.5:1, the notch where the settings put it
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set points [[$block getDieAreaPolygon] getPoints]
set polygon {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend polygon [list [microns [$point getX]] [microns [$point getY]]]
}
if {[lindex $polygon 0] eq [lindex $polygon end]} { set polygon [lrange $polygon 0 end-1] }
set has_notch 0
foreach point $polygon {
    if {abs([lindex $point 0] - $notch_x) < 0.0005 && abs([lindex $point 1] - $notch_y) < 0.0005} { set has_notch 1 }
}
check outline [expr {abs($die_width / $die_height - 1.5) < 0.01 && [llength $polygon] == 6 && $has_notch}] \
    [format "%.2f x %.2f um, %d corners, inside corner at %.2f %.2f" $die_width $die_height [llength $polygon] $notch_x $notch_y]

# Utilization: standard cells (taps in, fill and decap out) over the L-shaped core less the macros
# The core is the database's outline drawn in by the core margin, not the settings' outline, so that a database
# built to other settings is measured as it is. For a rectilinear outline of area A and perimeter P that is
# A - P m + 4 m^2.
set twice_area 0.0
set perimeter 0.0
for {set i 0} {$i < [llength $polygon]} {incr i} {
    lassign [lindex $polygon $i] x0 y0
    lassign [lindex $polygon [expr {($i + 1) % [llength $polygon]}]] x1 y1
    set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
    set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set core_area [expr {abs($twice_area) / 2 - $perimeter * $core_margin + 4 * $core_margin ** 2}]
set macro_area 0.0
foreach inst $macros { set macro_area [expr {$macro_area + [area $inst]}] }
set cell_area 0.0
foreach inst $cells { set cell_area [expr {$cell_area + [area $inst]}] }
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set spare_area 0.0
foreach inst $spares { set spare_area [expr {$spare_area + [area $inst]}] }
# CHECK_UTILIZATION holds the rule and the target in percent: at_most 50 (the default), rounds_to 50 or
# rounds_at_most 54, the last two on the figure rounded to a whole percent.
set rule [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : "at_most 50"}]
if {[llength $rule] != 2 || [lindex $rule 0] ni {at_most rounds_to rounds_at_most} || ![string is double -strict [lindex $rule 1]]} {
    error "check_floorplan: unparsed CHECK_UTILIZATION '$rule'"
}
lassign $rule kind target
set percent [expr {100 * $utilization}]
set rounded [expr {round($percent)}]
set ok [dict get [list at_most [expr {$percent <= $target}] rounds_to [expr {$rounded == $target}] \
    rounds_at_most [expr {$rounded <= $target}]] $kind]
set wanted [dict get {at_most "at most %g%%" rounds_to "must round to %g%%" rounds_at_most "must round to %g%% or less"} $kind]
check utilization $ok [format "%.1f%% (%.0f um2 of cells in %.0f um2), $wanted; %.1f%% with %.1f um2 of spare cells" \
    $percent $cell_area [expr {$core_area - $macro_area}] $target \
    [expr {100 * ($cell_area + $spare_area) / ($core_area - $macro_area)}] $spare_area]

# Zone densities
set worst 0
set worst_with_spares 0
set detail {}
foreach zone [zone_densities 0] with_spares [zone_densities 1] {
    lassign $zone name free used density
    set worst [expr {max($worst, $density)}]
    set worst_with_spares [expr {max($worst_with_spares, [lindex $with_spares 3])}]
    lappend detail [format "%s %.1f%%" $name [expr {100 * $density}]]
}
check zone_density [expr {$worst <= $zone_density_limit}] [format "%s, at most %.0f%%; worst %.1f%% with spare cells" \
    [join $detail {, }] [expr {100 * $zone_density_limit}] [expr {100 * $worst_with_spares}]]

# Keep-outs: no cell in the notch or in a macro's halo
set notch_box [list [dbu $notch_x] 0 [dbu $width] [dbu $notch_y]]
set halo [dbu $macro_row_halo]
set intruders 0
foreach inst [concat $cells $spares] {
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $notch_box 0] && [$box yMin] < [lindex $notch_box 3]} { incr intruders; continue }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo && \
            [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} { incr intruders; break }
    }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells in the notch or a macro halo of $macro_row_halo um"

# Pin sides
set sides {ingress_* west egress_* notch apb_* north pclk north presetn north clk south rst_n south scan_* south test_mode south}
set misplaced {}
proc same {a b} { expr {abs($a - $b) < 0.0005} }
# Pins on the notch's edges stand one M4 pitch in, clear of the router's blockage of the notch.
proc near {a b} { expr {abs($a - $b) < 0.05} }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x0 [microns [$box xMin]]; set x1 [microns [$box xMax]]; set y0 [microns [$box yMin]]; set y1 [microns [$box yMax]]
    set side ""
    if {[same $x0 0]} { set side west } elseif {[same $y1 $height]} { set side north } elseif {[same $y0 0]} { set side south } \
    elseif {([near $x1 $notch_x] && $y1 <= $notch_y) || ([near $y0 $notch_y] && $x0 >= $notch_x)} { set side notch } \
    elseif {[same $x1 $width]} { set side east }
    set wanted ""
    foreach {pattern edge} $sides { if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge } }
    if {$wanted eq "" || $side ne $wanted} { lappend misplaced "$name on '$side'" }
}
check pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Macro orientation: payload and key macros face east, each two-port macro faces a two-port macro across a channel
set wrong {}
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {[[$inst getMaster] getName] eq $single_port_master} {
        if {$orientation ne "MY"} { lappend wrong "$name $orientation" }
        continue
    }
    set box [$inst getBBox]
    set facing ""
    foreach other $macros {
        if {$other eq $inst || [[$other getMaster] getName] ne $two_port_master} continue
        set them [$other getBBox]
        if {[$them yMin] != [$box yMin]} continue
        set gap [expr {$orientation eq "MY" ? [$them xMin] - [$box xMax] : [$box xMin] - [$them xMax]}]
        if {$gap > 0 && ($facing eq "" || $gap < [lindex $facing 1])} { set facing [list $other $gap] }
    }
    set channel [dbu [expr {2 * [channel_width [$inst getMaster]]}]]
    if {$orientation ni {R0 MY} || $facing eq "" || [[lindex $facing 0] getOrient] eq $orientation || [lindex $facing 1] < $channel - 2} {
        lappend wrong "$name $orientation"
    }
}
check macro_orientation [expr {![llength $wrong]}] "[llength $macros] macros, [llength $wrong] wrong [lrange $wrong 0 3]"

# Scan: chains from each scan_in to its scan_out through SI pins, one clock each, every scan flop on one chain
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}
proc scan_load {net} {
    foreach iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] } }
    # Repair may have buffered a chain link, with buffers or a pair of inverters.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set next [scan_load [[$inst findITerm Y] getNet]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}
proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
        }
    }
    return 0
}
set chains 0
set chained 0
set problems {}
set synchronizer_flops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set roots {}
    set length 0
    set flop [scan_load $net]
    set last_net $net
    while {$flop ne "" && $length < 100000} {
        incr length
        if {[string match spare_* [$flop getName]]} { lappend problems "spare [$flop getName] on chain $chain" }
        dict set roots [clock_root [$flop findITerm CLK]] 1
        set last_net [[$flop findITerm QN] getNet]
        if {$last_net eq "NULL"} break
        set flop [scan_load $last_net]
    }
    if {$length == 0 || $last_net eq "NULL" || ![reaches_port $last_net "scan_out\[$chain\]"]} {
        lappend problems "chain $chain broken after $length flops"
    } elseif {[dict size $roots] != 1} {
        lappend problems "chain $chain mixes clocks [dict keys $roots]"
    } else {
        incr chains
        incr chained $length
    }
}
set scan_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} { incr scan_flops }
    if {[string match DFF* $master]} { incr synchronizer_flops }
}
if {$chained != $scan_flops} { lappend problems "$chained of $scan_flops scan flops on chains" }
check scan_chains [expr {$chains == $scan_chains && ![llength $problems]}] \
    "$chains of $scan_chains chains whole, one clock each, $chained flops, $synchronizer_flops plain synchronizer flops [lrange $problems 0 3]"

# Spare cells: the plan's clusters at the rule's points, each of the mix, every input tied low by its own tie cell
# and no output used, so that none is on a chain, on the clock tree or in the logic. CHECK_SPARES_USED=1 (an ECO's
# layout) lets a spare be used, and then lists the used ones by cluster.
source flow/spares.tcl
set spares_used_allowed [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED)}]
set points [spare_points]
set pitch [expr {min($width / $spare_columns, $height / $spare_rows)}]
lassign [spare_block] block_rows block_widths
set block_width [tcl::mathfunc::max {*}$block_widths]
set expected_mix [dict create $spare_tie 1]
dict for {master count} $spare_mix { dict incr expected_mix $master $count }
set spare_problems {}
set used {}
set unused 0
for {set cluster 1} {$cluster <= [llength $points]} {incr cluster} {
    set prefix [format "spare_c%02d_" $cluster]
    set members [lmap inst $spares { if {![string match $prefix* [$inst getName]]} continue; set inst }]
    set mix {}
    foreach inst $members { dict incr mix [[$inst getMaster] getName] }
    if {[lsort -stride 2 $mix] ne [lsort -stride 2 $expected_mix]} { lappend spare_problems "cluster $cluster mix [lsort -stride 2 $mix]"; continue }
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    foreach inst $members {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend spare_problems "[$inst getName] not fixed" }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]; set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]; set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    lassign [lindex $points [expr {$cluster - 1}]] px py
    set offset [expr {abs(($x0 + $x1) / 2 - $px) + abs(($y0 + $y1) / 2 - $py)}]
    if {$offset > $pitch / 3 || $y1 - $y0 > $spare_block_rows * $row_height + 1e-3 || $x1 - $x0 > $block_width + 1e-3} {
        lappend spare_problems [format "cluster %d at %.1f %.1f, %.1f um from its point" $cluster $x0 $y0 $offset]
    }
    set tie [$block findInst "${prefix}tie"]
    set low [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm L] getNet]}]
    if {$low eq "NULL"} { lappend spare_problems "cluster $cluster has no tie net"; continue }
    foreach inst $members {
        if {$inst eq $tie} continue
        set loose 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne $low} { set loose 1 }
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set loose 1 }
        }
        if {$loose} { dict lappend used $cluster [$inst getName] } else { incr unused }
    }
}
if {[llength $spares] != [llength $points] * [tcl::mathfunc::round [tcl::mathop::+ {*}[dict values $expected_mix]]]} {
    lappend spare_problems "[llength $spares] spare cells"
}
set used_count [llength [concat {*}[dict values $used]]]
if {$used_count && !$spares_used_allowed} { lappend spare_problems "$used_count spare cells used or untied [lrange [concat {*}[dict values $used]] 0 3]" }
set used_detail [join [lmap {cluster names} $used { format "c%02d %d" $cluster [llength $names] }] ", "]
check spare_cells [expr {![llength $spare_problems]}] [format "%d cells in %d clusters, %.1f um2, %d tied and unused%s %s" \
    [llength $spares] [llength $points] $spare_area $unused [expr {$used_count ? ", used: $used_detail" : ""}] [join [lrange $spare_problems 0 3] {; }]]

# Clock gates: every test enable on scan_en, the SRAM wrappers' gates as well as those that synthesis inferred
set gates 0
set sram_gates 0
set loose {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {[string match *_gate.u_icg [$inst getName]]} { incr sram_gates }
    if {[clock_root [$inst findITerm SE]] ne "scan_en"} { lappend loose [$inst getName] }
}
check gate_test_enables [expr {$gates > 0 && $sram_gates > 0 && ![llength $loose]}] \
    "$gates clock gates, $sram_gates of them at SRAM clock pins, [llength $loose] with a test enable off scan_en [lrange $loose 0 2]"

# Routing layers: signals to M7, only supplies above
# A routed net counts once if any of its wires or vias reaches above M7.
set high_pins 0
set high_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_pins } }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > 7} { incr high_nets; break }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] { if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 } }
    }
}
set mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
check routing_layers [expr {$high_pins + $high_nets == 0 && [lindex [split $signal_layers -] end] eq "M7" && $mesh}] \
    "signal layers $signal_layers, $high_nets signal nets and $high_pins pin shapes above M7, supply layers [lsort [dict keys $supply_layers]]"

# SLVT share of the cells
set slvt 0
foreach inst $cells { if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt } }
set share [expr {double($slvt) / [llength $cells]}]
check slvt_share [expr {$share <= 0.25}] [format "%.1f%% of %d cells, at most 25%%" [expr {100 * $share}] [llength $cells]]

set failed [llength [lmap result $results { if {[lindex $result 1]} continue; set result }]]
puts "check summary: [expr {[llength $results] - $failed}] passed, $failed failed [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }
