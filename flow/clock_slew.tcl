# Splits of clock-tree nets for the clock ECO

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Two clusters of the loads: seeded with the load farthest from the driver and the driver itself, then moved to
# their centroids until no load changes side. Returns the far cluster.
proc far_cluster {driver loads} {
    lassign [iterm_xy $driver] dx dy
    set far ""
    set far_distance -1
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_distance} { set far_distance $distance; set far $iterm }
    }
    lassign [iterm_xy $far] fx fy
    set near_centre [list $dx $dy]
    set far_centre [list $fx $fy]
    set cluster {}
    for {set round 0} {$round < 20} {incr round} {
        set new_cluster {}
        set rest {}
        foreach iterm $loads {
            lassign [iterm_xy $iterm] x y
            set to_far [expr {abs($x - [lindex $far_centre 0]) + abs($y - [lindex $far_centre 1])}]
            set to_near [expr {abs($x - [lindex $near_centre 0]) + abs($y - [lindex $near_centre 1])}]
            if {$to_far < $to_near} { lappend new_cluster $iterm } else { lappend rest $iterm }
        }
        if {$new_cluster eq $cluster} break
        set cluster $new_cluster
        set far_centre [centroid $cluster]
        # The driver keeps its own place among the near loads.
        set near_centre [centroid $rest $driver]
    }
    return $cluster
}

proc centroid {iterms {extra ""}} {
    if {$extra ne ""} { lappend iterms $extra }
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $iterms]
    return [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
}

# A buffer of the tree's own kind on input_net, driving a new clock net, at x y in database units
proc new_tree_buffer {master name x y input_net} {
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# The tree builder balances arrival, not the slew at its own buffers' inputs, and left nets with eleven buffers
# up to 74 um away, or one buffer 116 um away. A single load, or loads in one place, get a relay halfway, which
# delays the whole clock alike. Loads spread out keep the balance better with a copy of the driver, on the same input
# net, for the far ones.
# True for a net that an SRAM clock gate drives to its macro pin
proc sram_gate_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc split_tree_net {net index} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} { error "clock_slew: [$net getName] has no driver or no loads" }
    set inst [$driver getInst]
    set master [$inst getMaster]

    if {![string match BUF* [$master getName]]} { error "clock_slew: [$net getName] is driven by [$master getName]" }
    lassign [iterm_xy $driver] dx dy
    set cluster [expr {[llength $loads] == 1 ? $loads : [far_cluster $driver $loads]}]
    if {![llength $cluster]} { error "clock_slew: no split of [$net getName] found" }

    # Loads that stand together, such as an SRAM's two clock gates, get one relay halfway to them on this net. A
    # single far load among others gets one a third of the way, near the driver, since halfway its input read 61.8 ps
    # on B0. A copy for one load would hang on the net above with a long wire to it, which left its input at 61.5 ps.
    if {[llength $cluster] == [llength $loads] || [llength $cluster] == 1} {
        lassign [centroid $cluster] lx ly
        set share [expr {[llength $cluster] == [llength $loads] ? 0.5 : 1.0 / 3}]
        set name "clock_slew_relay_$index"
        set new_net [new_tree_buffer $master $name [expr {round($dx + ($lx - $dx) * $share)}] \
            [expr {round($dy + ($ly - $dy) * $share)}] $net]
        foreach load $cluster {
            $load disconnect
            $load connect $new_net
        }
        lappend ::moved_loads [lmap load $cluster { iterm_name $load }]
        return "relay $name halfway to [llength $cluster] of [llength $loads] loads, [[[lindex $cluster 0] getInst] getName]"
    }
    lassign [centroid $cluster] cx cy
    set name "clock_slew_copy_$index"
    set new_net [new_tree_buffer $master $name $cx $cy [[$inst findITerm A] getNet]]
    foreach load $cluster {
        $load disconnect
        $load connect $new_net
    }
    lappend ::moved_loads [lmap load $cluster { iterm_name $load }]
    return "$name copies [$inst getName] for [llength $cluster] of its [llength $loads] loads"
}

# Tree nets with a pin over limit (ps) in a pin list of the clock check's session (checks/clocks/clocks.tcl:
# 'tree CLOCK PIN SLEW KIND' lines), in the order first met. A line that can't be read, or a pin that the
# database lacks, stops the stage.
# An SRAM gate's own net (gate to macro pin) is judged at the check's limit itself, since no edit changes its load.
proc tree_nets_over {pins_file limit gate_limit} {
    set source [open $pins_file]
    set nets {}
    set lines 0
    while {[gets $source line] >= 0} {
        if {[lindex $line 0] ne "tree"} continue
        incr lines
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
            error "clock_slew: unread line in $pins_file: $line"
        }
        lassign $line - clock pin slew kind
        if {$slew <= $limit} continue
        set slash [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "clock_slew: $pin of $pins_file is not in the database" }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL"} { error "clock_slew: $pin of $pins_file is on no net" }
        if {[string match sram_clock_* [$net getName]] && [sram_gate_net $net] && $slew <= $gate_limit} continue

        # An edit on a feed, relay or trim net would move that macro's lead, which the tree stage set, so the stage
        # stops there instead.
        if {[regexp {^sram_clock_(feed|relay|trim)_net_} [$net getName]]} {
            error [format "clock_slew: SRAM branch net %s at %.1f ps at %s, over %.1f ps" [$net getName] $slew $pin $limit]
        }
        if {$net ni $nets} {
            lappend nets $net
            puts [format "clock_slew: %s over %.1f ps at %s (%.1f ps)" [$net getName] $limit $pin $slew]
        }
    }
    close $source
    if {!$lines} { error "clock_slew: no tree pins in $pins_file" }
    return $nets
}
