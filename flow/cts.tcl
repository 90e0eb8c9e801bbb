# Clock tree: clk from its south pin with the gated branches, pclk on its own, SRAM clocks on their own branch
source flow/setup.tcl
read_db $build/place.odb
set flow_scan_free 1
source flow/read_constraints.tcl
read_constraints constraints/func.sdc
source flow/query.tcl
source flow/outline.tcl
source flow/slvt.tcl
source flow/steps.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off the tree
# The tree builder would put the macros on a branch of their own, balanced to no aim, so they wait for it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk wclk rclk}} continue
        dict lappend sram_clocks [$inst getName] [[$pin getMTerm] getName]
        $pin disconnect
    }
}
puts "cts: [llength [concat {*}[dict values $sram_clocks]]] clock pins of [dict size $sram_clocks] SRAMs taken off the clock net"

estimate_parasitics -placement
build_clock_trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival of a pin at a corner: the rising edge, midway between early and late
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no clk arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}
set mean_ss [mean_clock_arrival clk ss]
set mean_ff [mean_clock_arrival clk ff]
puts [format "cts: register mean arrival %.1f ps at SS, %.1f ps at FF" $mean_ss $mean_ff]

# Taps: every buffer output of the clk tree ahead of the clock gates
set taps {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend queue [$output getNet]
        lappend taps [list $inst [$output getNet]]
    }
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from a tap of the tree within 30 um, or 60, 120 or
# 160 um where no tap so near lies within 8 ps of the aim, so that the tree nets take only a short wire and one
# buffer's input. The north row of the two-port cluster has only late leaf taps within 60 um. The first tap is the one whose arrival at FF lies the offset and 35 ps of branch (wire, buffer
# and the macros' 25 fF clock pins) ahead of the mean; a second round corrects by what each branch missed.
proc time_taps {} {
    set ::timed_taps {}
    foreach tap $::taps {
        lassign $tap inst net
        set at [arrival [get_pins "[$inst getName]/Y"] ff]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend ::timed_taps [list $at $x $y $net]
    }
}
time_taps

# Best tap for a macro: the one whose arrival plus the branch's delay (direct, or through a feed beyond 30 um)
# comes nearest the aim, with 0.1 ps charged for each um of wire.
# A tap net takes at most sram_clock_tap_loads branches, since eleven feed buffers on one level-2 net raised the
# slew at its level-3 buffers to 89 ps at TT.
proc nearest_tap {aim px py direct_delay feed_delay {current ""}} {
    set best ""
    set best_cost 1e18
    set best_error 1e18
    foreach reach {30.0 60.0 120.0 160.0} {
        foreach tap $::timed_taps {
            lassign $tap at x y net
            if {$net ne $current && [dict exists $::tap_loads $net] && [dict get $::tap_loads $net] >= $::sram_clock_tap_loads} continue
            set distance [microns [expr {abs($x - $px) + abs($y - $py)}]]
            if {$distance > $reach} continue
            set error [expr {abs($at + ($distance > 30 ? $feed_delay : $direct_delay) - $aim)}]
            set cost [expr {$error + 0.1 * $distance}]
            if {$cost < $best_cost} { set best_cost $cost; set best_error $error; set best $tap }
        }
        if {$best ne "" && $best_error < 8} break
    }
    return $best
}

set aim [expr {$mean_ff - $sram_clock_offset_ff}]
set buffer_master [$db findMaster $sram_clock_buffer]

# A tap more than 30 um away feeds the SRAM's buffer through a second buffer beside the tap, so that the tree net
# carries no long wire. A long wire there slowed every register under that tap by 20 ps and skewed the tree.
proc hang {name tap} {
    global block buffer_master branches
    lassign [dict get $branches $name] buffer old_tap feed px py
    set input [$buffer findITerm A]
    $input disconnect
    if {$old_tap ne ""} { dict incr ::tap_loads [lindex $old_tap 3] -1 }
    dict incr ::tap_loads [lindex $tap 3]
    set index [string range [$buffer getName] [string length sram_clock_buffer_] end]
    foreach part [list $feed [$block findInst "sram_clock_relay_$index"]] {
        if {$part eq "" || $part eq "NULL"} continue
        set part_net [[$part findITerm Y] getNet]
        odb::dbInst_destroy $part
        odb::dbNet_destroy $part_net
    }
    set feed ""
    lassign $tap at x y net
    set distance [microns [expr {abs($x - $px) + abs($y - $py)}]]
    if {$distance <= 30} {
        $input connect $net
    } else {
        set feed [odb::dbInst_create $block $buffer_master "sram_clock_feed_$index"]
        set feed_net [odb::dbNet_create $block "sram_clock_feed_net_$index"]
        $feed_net setSigType CLOCK
        [$feed findITerm A] connect $net
        [$feed findITerm Y] connect $feed_net
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED

        # A feed over 100 um gets a relay halfway, since the wire alone left 65 to 80 ps of slew at TT at its end.
        if {$distance > 100} {
            set relay [odb::dbInst_create $block $buffer_master "sram_clock_relay_$index"]
            set relay_net [odb::dbNet_create $block "sram_clock_relay_net_$index"]
            $relay_net setSigType CLOCK
            [$relay findITerm A] connect $feed_net
            [$relay findITerm Y] connect $relay_net
            $relay setLocation [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]
            $relay setPlacementStatus PLACED
            set feed_net $relay_net
        }
        $input connect $feed_net
    }
    dict set branches $name [list $buffer $tap $feed $px $py]
}

# A branch takes about 30 ps at FF from the tap, or 55 ps through a feed. Each round measures the branch as
# built, keeps that figure for its kind, and moves it to a better tap. The best tap seen is kept at the end.
set count 0
set branches {}
set tap_loads {}
set branch_delay {}
set best_taps {}
dict for {name pins} $sram_clocks {
    set macro [$block findInst $name]
    lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found px py
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
    set branch [odb::dbNet_create $block "sram_clock_$count"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach pin $pins { [$macro findITerm $pin] connect $branch }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    dict set branches $name [list $buffer {} {} $px $py]
    dict set branch_delay $name [list 30.0 55.0]
    hang $name [nearest_tap $aim $px $py 30.0 55.0]
    incr count
}
detailed_placement

proc sram_late {name} {
    tcl::mathfunc::max {*}[lmap pin [dict get $::sram_clocks $name] { arrival [get_pins "$name/$pin"] ff }]
}
proc tap_arrival {net} {
    foreach tap $::timed_taps { if {[lindex $tap 3] eq $net} { return [lindex $tap 0] } }
    error "cts: tap [$net getName] not timed"
}

# The feeds load the tree a little, so the mean, the aim and the taps are timed again each round.
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set mean_ff [mean_clock_arrival clk ff]
    set aim [expr {$mean_ff - $sram_clock_offset_ff}]
    time_taps
    set moved 0
    dict for {name branch} $branches {
        lassign $branch buffer tap feed px py
        set at [tap_arrival [lindex $tap 3]]
        set late [sram_late $name]
        set miss [expr {$late - $aim}]
        if {![dict exists $best_taps $name] || abs($miss) < [lindex [dict get $best_taps $name] 0]} {
            dict set best_taps $name [list [expr {abs($miss)}] $tap]
        }
        lassign [dict get $branch_delay $name] direct_delay feed_delay
        if {$feed eq ""} { set direct_delay [expr {$late - $at}] } else { set feed_delay [expr {$late - $at}] }
        dict set branch_delay $name [list $direct_delay $feed_delay]
        if {abs($miss) < 4} continue
        set better [nearest_tap $aim $px $py $direct_delay $feed_delay [lindex $tap 3]]
        if {[lindex $better 3] eq [lindex $tap 3]} continue
        hang $name $better
        incr moved
    }
    detailed_placement
    puts "cts: SRAM branch round $round, $moved buffers moved to another tap"
    if {!$moved} break
}

estimate_parasitics -placement
set mean_ff [mean_clock_arrival clk ff]
set aim [expr {$mean_ff - $sram_clock_offset_ff}]
set restored 0
dict for {name branch} $branches {
    lassign $branch buffer tap
    lassign [dict get $best_taps $name] best_miss best_tap
    set best_net [lindex $best_tap 3]
    if {abs([sram_late $name] - $aim) > $best_miss + 2 && $best_net ne [lindex $tap 3] && \
        (![dict exists $tap_loads $best_net] || [dict get $tap_loads $best_net] < $sram_clock_tap_loads)} {
        hang $name $best_tap
        incr restored
    }
}
if {$restored} { detailed_placement }
estimate_parasitics -placement
puts "cts: SRAM branches, $restored put back on the best tap seen"
dict for {name branch} $branches {
    lassign $branch buffer tap feed
    set late [tcl::mathfunc::max {*}[lmap pin [dict get $sram_clocks $name] { arrival [get_pins "$name/$pin"] ff }]]
    puts [format "cts: %s from %s (%.1f ps)%s, clock pin at %.1f ps at FF, offset %.1f ps" $name [[lindex $tap 3] getName] \
        [lindex $tap 0] [expr {$feed eq "" ? "" : " through [$feed getName]"}] $late [expr {$mean_ff - $late}]]
}
estimate_parasitics -placement

# Offsets as built, at both corners
proc sram_offsets {} {
    global block
    set result {}
    foreach corner {ss ff} {
        set mean [mean_clock_arrival clk $corner]
        set offsets {}
        dict for {name pins} $::sram_clocks {
            foreach pin $pins { lappend offsets [expr {$mean - [arrival [get_pins "$name/$pin"] $corner]}] }
        }
        set offsets [lsort -real $offsets]
        lappend result [format "%s mean %.1f ps, SRAM offset %.1f to %.1f ps" $corner $mean [lindex $offsets 0] [lindex $offsets end]]
    }
    return $result
}
foreach line [sram_offsets] { puts "cts: $line" }
report_clock_skew -digits 1
puts "timing: after the tree, before repair: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
set sram_inputs [get_pins -of_objects [get_cells [dict keys $sram_clocks]] -filter "direction == input"]
foreach corner {ss ff} {
    puts "cts: hold into the SRAMs at $corner before repair"
    report_checks -path_delay min -scene $corner -to $sram_inputs -group_path_count 3 -digits 1 -format end
}

# Repair: setup at SS, hold at SS and FF, SLVT bounded
repair_timing -setup -skip_pin_swap
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin_estimated
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
detailed_placement
estimate_parasitics -placement

# Hold buffers can drive far loads past the slew limit.
repair_design
detailed_placement
estimate_parasitics -placement
bound_slvt $slvt_limit
repair_timing -setup -skip_pin_swap -skip_vt_swap
detailed_placement
check_placement
estimate_parasitics -placement

foreach line [sram_offsets] { puts "cts: $line" }
report_clock_skew -digits 1
source flow/report_timing.tcl
puts "timing: hold WNS at SS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (both corners)"
report_checks -path_delay min -group_path_count 1 -digits 1 -format full_clock_expanded
report_zones
lassign [slvt_share] slvt total
puts [format "slvt: %.1f%% of %d cells" [expr {100.0 * $slvt / $total}] $total]

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
