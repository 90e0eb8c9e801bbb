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

# SRAM clock gates off the tree
# Each macro clock pin is driven by its port's clock gate, which hangs on the SRAM branch instead of the tree. The
# tree builder would put them on a branch of their own, balanced to no aim, so they wait for it.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk wclk rclk}} continue
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
        }
        if {$gate eq ""} { error "cts: [$inst getName]/[[$pin getMTerm] getName] has no clock gate of its own" }
        dict lappend sram_clocks [$inst getName] [[$pin getMTerm] getName]
        dict lappend sram_gates [$inst getName] $gate
        [$gate findITerm CLK] disconnect
    }
}
puts "cts: [llength [concat {*}[dict values $sram_gates]]] clock gates of [dict size $sram_gates] SRAMs taken off the clock net"

estimate_parasitics -placement
set_max_transition $clock_tree_slew_ss -clock_path [get_clocks clk]
build_clock_trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Each SRAM's clock gates stand beside the clock pins that they drive and hang on a tap of the tree. The tap is the
# one whose arrival at FF lies the offset and the branch (feed, wire, trim, gates and the macros' clock pins) ahead of
# the registers' mean, with the lead at SS inside the tree step's band. The first choice takes the branch delays of
# sram_clock_branch_delay; each round then measures every branch as built.
proc time_taps {} {
    set ::timed_taps {}
    foreach tap $::taps {
        lassign $tap inst net
        set pin [get_pins "[$inst getName]/Y"]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend ::timed_taps [list [arrival $pin ff] $x $y $net [arrival $pin ss]]
    }
}
time_taps

# How far a lead at SS lies outside the tree step's band
proc band_miss {lead_ss} {
    lassign $::sram_clock_aim_ss low high
    expr {max(0.0, $lead_ss - $high) + max(0.0, $low - $lead_ss)}
}

# Best tap for a macro. The search reaches as far as a feed, and a feed with one or two relays, can go, and stops at
# the first reach that offers a tap within twice the tolerance of the aim at FF. A tap that keeps the lead at SS
# inside its band wins over one that does not. A second trim is a buffer more, so it is taken only for a gain of the
# tolerance. A tap net takes at most sram_clock_tap_loads branches. A branch's delay is its own part (feed buffer,
# gates and pins, as last measured) plus sram_clock_wire_delay for each um from the tap and the trims' delay.
proc nearest_tap {aim mean_ss px py delays {current ""}} {
    lassign $delays own_ff own_ss
    lassign $::sram_clock_trim_delay trim_ff trim_ss
    lassign $::sram_clock_wire_delay per_um_ff per_um_ss
    set spacing $::sram_clock_relay_spacing
    set best ""
    set best_key {}
    foreach reach [list $spacing [expr {2 * $spacing}] [expr {3 * $spacing}] [expr {4 * $spacing}]] {
        # A third relay only for a branch that no nearer tap keeps inside the SS band: B0's corner window macro lay
        # 244 and 275 um from the two first-level taps, and the later tap in reach left it at 43.7 ps.
        if {$reach > 3 * $spacing && $best ne "" && [lindex $best_key 0] == 0} break
        foreach tap $::timed_taps {
            lassign $tap at x y net at_ss
            set distance [microns [expr {abs($x - $px) + abs($y - $py)}]]
            if {$distance > $reach} continue
            if {$net ne $current && [dict exists $::tap_loads $net] && [dict get $::tap_loads $net] >= $::sram_clock_tap_loads} continue
            foreach trim {1 2} {
                set late_ff [expr {$at + $own_ff + $per_um_ff * $distance + $trim * $trim_ff}]
                set late_ss [expr {$at_ss + $own_ss + $per_um_ss * $distance + $trim * $trim_ss}]
                set band [band_miss [expr {$mean_ss - $late_ss}]]
                set error [expr {abs($late_ff - $aim) + $band}]
                set key [list [expr {$band > 0}] [expr {$error + ($trim - 1) * $::sram_clock_tolerance}]]
                if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] || \
                    ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                    set best_key $key
                    set best [list {*}$tap $trim $error]
                }
            }
        }
        if {$best ne "" && [lindex $best 6] < 2 * $::sram_clock_tolerance} break
    }
    return $best
}

set aim [expr {$mean_ff - $sram_clock_offset_ff}]
set buffer_master [$db findMaster $sram_clock_buffer]

# Every branch starts with a feed buffer beside its tap, so that the tree net carries one buffer's input and no wire
# to the gates: three branches hung directly on one level-4 net made its registers the latest of B0's tree.
proc cut_branch {name} {
    global block branches
    lassign [dict get $branches $name] gates old_tap feed px py index
    foreach gate $gates { [$gate findITerm CLK] disconnect }
    if {$old_tap ne ""} { dict incr ::tap_loads [lindex $old_tap 3] -1 }
    foreach part [list $feed [$block findInst "sram_clock_relay_$index"] [$block findInst "sram_clock_relay_${index}_2"] \
        [$block findInst "sram_clock_relay_${index}_3"] [$block findInst "sram_clock_trim_$index"] \
        [$block findInst "sram_clock_trim_${index}_2"]] {
        if {$part eq "" || $part eq "NULL"} continue
        set part_net [[$part findITerm Y] getNet]
        odb::dbInst_destroy $part
        odb::dbNet_destroy $part_net
    }
}

proc hang {name tap} {
    global block buffer_master branches
    cut_branch $name
    lassign [dict get $branches $name] gates old_tap feed px py index
    set feed ""
    lassign $tap at x y net
    set distance [microns [expr {abs($x - $px) + abs($y - $py)}]]
    dict incr ::tap_loads $net
    set feed [odb::dbInst_create $block $buffer_master "sram_clock_feed_$index"]
    set feed_net [odb::dbNet_create $block "sram_clock_feed_net_$index"]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $feed_net
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED

    # A feed longer than the relay spacing gets relays at even steps.
    set steps [expr {int(ceil($distance / $::sram_clock_relay_spacing))}]
    for {set step 1} {$step < $steps} {incr step} {
        set suffix [expr {$step == 1 ? "" : "_$step"}]
        set relay [odb::dbInst_create $block $buffer_master "sram_clock_relay_$index$suffix"]
        set relay_net [odb::dbNet_create $block "sram_clock_relay_net_$index$suffix"]
        $relay_net setSigType CLOCK
        [$relay findITerm A] connect $feed_net
        [$relay findITerm Y] connect $relay_net
        $relay setLocation [expr {$x + ($px - $x) * $step / $steps}] [expr {$y + ($py - $y) * $step / $steps}]
        $relay setPlacementStatus PLACED
        set feed_net $relay_net
    }
    set net $feed_net
    for {set step 1} {$step <= [lindex $tap 5]} {incr step} {
        set suffix [expr {$step == 1 ? "" : "_$step"}]
        set trim [odb::dbInst_create $block $buffer_master "sram_clock_trim_$index$suffix"]
        set trim_net [odb::dbNet_create $block "sram_clock_trim_net_$index$suffix"]
        $trim_net setSigType CLOCK
        [$trim findITerm A] connect $net
        [$trim findITerm Y] connect $trim_net
        $trim setLocation $px $py
        $trim setPlacementStatus PLACED
        set net $trim_net
    }
    foreach gate $gates { [$gate findITerm CLK] connect $net }
    dict set branches $name [list $gates $tap $feed $px $py $index]
}

# Each round measures the branch as built, keeps that figure for its kind, and moves it to a better tap. The best
# tap seen is kept at the end. The gates' clock nets are named after the macro's index.
set count 0
set branches {}
set tap_loads {}
set branch_delay {}
set best_taps {}
dict for {name pins} $sram_clocks {
    set macro [$block findInst $name]
    set gates [dict get $sram_gates $name]
    set xs {}
    set ys {}
    foreach pin $pins gate $gates {
        lassign [[$macro findITerm $pin] getAvgXY] found gx gy
        $gate setLocation $gx $gy
        $gate setPlacementStatus PLACED
        [[$gate findITerm GCLK] getNet] rename [expr {[llength $xs] ? "sram_clock_${count}_1" : "sram_clock_$count"}]
        lappend xs $gx
        lappend ys $gy
    }
    set px [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set py [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    dict set branches $name [list $gates {} {} $px $py $count]
    dict set branch_delay $name $sram_clock_branch_delay
    hang $name [nearest_tap $aim $mean_ss $px $py [dict get $branch_delay $name]]
    incr count
}
detailed_placement

proc sram_late {name corner} {
    tcl::mathfunc::max {*}[lmap pin [dict get $::sram_clocks $name] { arrival [get_pins "$name/$pin"] $corner }]
}
proc tap_arrival {net corner} {
    foreach tap $::timed_taps { if {[lindex $tap 3] eq $net} { return [lindex $tap [expr {$corner eq "ff" ? 0 : 4}]] } }
    error "cts: tap [$net getName] not timed"
}

# The feeds load the tree a little, so the means, the aim and the taps are timed again each round.
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set mean_ff [mean_clock_arrival clk ff]
    set mean_ss [mean_clock_arrival clk ss]
    set aim [expr {$mean_ff - $sram_clock_offset_ff}]
    time_taps
    set moved 0
    dict for {name branch} $branches {
        lassign $branch gates tap feed px py
        set late [sram_late $name ff]
        set late_ss [sram_late $name ss]
        set miss [expr {abs($late - $aim) + [band_miss [expr {$mean_ss - $late_ss}]]}]
        if {![dict exists $best_taps $name] || $miss < [lindex [dict get $best_taps $name] 0]} {
            dict set best_taps $name [list $miss $tap]
        }
        lassign $sram_clock_trim_delay trim_ff trim_ss
        lassign $sram_clock_wire_delay per_um_ff per_um_ss
        set distance [microns [expr {abs([lindex $tap 1] - $px) + abs([lindex $tap 2] - $py)}]]
        set own_ff [expr {$late - [tap_arrival [lindex $tap 3] ff] - [lindex $tap 5] * $trim_ff - $per_um_ff * $distance}]
        set own_ss [expr {$late_ss - [tap_arrival [lindex $tap 3] ss] - [lindex $tap 5] * $trim_ss - $per_um_ss * $distance}]
        dict set branch_delay $name [list $own_ff $own_ss]
        if {$miss < $sram_clock_tolerance} continue
        set better [nearest_tap $aim $mean_ss $px $py [dict get $branch_delay $name] [lindex $tap 3]]
        if {[lindex $better 3] eq [lindex $tap 3] && [lindex $better 5] == [lindex $tap 5]} continue

        # Once each branch has been measured twice, it moves only for a gain of twice the tolerance, since moves change
        # the tree's load and the others' timing, and B0's branches kept moving to the last round.
        if {$round >= 2 && [lindex $better 3] ne [lindex $tap 3] && $miss - [lindex $better 6] < 2 * $sram_clock_tolerance} continue
        hang $name $better
        incr moved
    }
    detailed_placement
    puts "cts: SRAM branch round $round, $moved branches moved to another tap"
    if {!$moved} break
}

estimate_parasitics -placement
set mean_ff [mean_clock_arrival clk ff]
set mean_ss [mean_clock_arrival clk ss]
set aim [expr {$mean_ff - $sram_clock_offset_ff}]
set restored 0
dict for {name branch} $branches {
    lassign $branch gates tap
    lassign [dict get $best_taps $name] best_miss best_tap
    set best_net [lindex $best_tap 3]
    set miss [expr {abs([sram_late $name ff] - $aim) + [band_miss [expr {$mean_ss - [sram_late $name ss]}]]}]
    set same [expr {$best_net eq [lindex $tap 3] && [lindex $best_tap 5] == [lindex $tap 5]}]
    if {$miss > $best_miss + $sram_clock_tolerance && !$same && ($best_net eq [lindex $tap 3] || \
        ![dict exists $tap_loads $best_net] || [dict get $tap_loads $best_net] < $sram_clock_tap_loads)} {
        hang $name $best_tap
        incr restored
    }
}
if {$restored} { detailed_placement }
puts "cts: SRAM branches, $restored put back on the best tap seen"

# A branch still off its aim by twice the tolerance may share the branch of a macro inside both bands: its gates
# hang on the net that drives that macro's gates, within the relay spacing through a feed buffer beside that
# macro's gates and a trim beside its own, so that one early tap serves both where
# the taps near the two-port cluster run out. Nothing hangs ahead of a trim, where it would load the far end of a
# feed. A fed share is priced at a trim's delay for each of its two buffers and sram_clock_wire_delay for each um.
# A branch serves at most one sharer, a branch that another shares stays where it is, and a shared one serves no
# other: a routed run with shares up to 60 um direct left five loads on one relay's net and 91 ps of slew at TT.
set providers {}
set sharing {}
set predicted {}
set corrections {}
for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set mean_ff [mean_clock_arrival clk ff]
    set mean_ss [mean_clock_arrival clk ss]
    set aim [expr {$mean_ff - $sram_clock_offset_ff}]

    # The second pass corrects each sharer's estimate through the same macro's branch by what the first one missed.
    dict for {name guess} $predicted {
        dict set corrections $name [list [dict get $sharing $name] [expr {[sram_late $name ff] - [lindex $guess 0]}] \
            [expr {[sram_late $name ss] - [lindex $guess 1]}]]
    }
    set moved 0
    dict for {name branch} $branches {
        if {$name in $providers} continue
        lassign $branch gates tap feed px py index
        set late_ff [sram_late $name ff]
        set late_ss [sram_late $name ss]
        set miss [expr {abs($late_ff - $aim) + [band_miss [expr {$mean_ss - $late_ss}]]}]
        if {$miss < 2 * $sram_clock_tolerance} continue
        set gate_pin [get_pins "[[lindex $gates 0] getName]/CLK"]
        set gate_ff [expr {$late_ff - [arrival $gate_pin ff]}]
        set gate_ss [expr {$late_ss - [arrival $gate_pin ss]}]
        lassign [expr {[dict exists $corrections $name] ? [dict get $corrections $name] : {"" 0.0 0.0}}] corrected error_ff error_ss
        set best ""
        set best_miss [expr {$miss - $sram_clock_tolerance}]
        set mine [expr {[dict exists $sharing $name] ? [dict get $sharing $name] : ""}]
        dict for {other other_branch} $branches {
            if {$other eq $name || [dict exists $sharing $other] || ($other in $providers && $other ne $mine)} continue
            lassign $other_branch other_gates other_tap - ox oy other_index
            set distance [microns [expr {abs($ox - $px) + abs($oy - $py)}]]
            if {$distance > $sram_clock_relay_spacing} continue
            set fed 1
            set known [expr {$other eq $corrected}]
            lassign $sram_clock_wire_delay per_um_ff per_um_ss
            set wire_ff [expr {$fed * (2 * [lindex $sram_clock_trim_delay 0] + $per_um_ff * $distance) + $known * $error_ff}]
            set wire_ss [expr {$fed * (2 * [lindex $sram_clock_trim_delay 1] + $per_um_ss * $distance) + $known * $error_ss}]
            set other_ff [sram_late $other ff]
            if {abs($other_ff - $aim) > $clock_max_skew - $sram_clock_tolerance || \
                [band_miss [expr {$mean_ss - [sram_late $other ss]}]] > 0} continue
            set points [list [[lindex $other_gates 0] findITerm CLK]]
            foreach point $points {
                set point_pin [get_pins "[[$point getInst] getName]/[[$point getMTerm] getName]"]
                set at_ff [expr {[arrival $point_pin ff] + $gate_ff + $wire_ff}]
                set at_ss [expr {[arrival $point_pin ss] + $gate_ss + $wire_ss}]
                set point_miss [expr {abs($at_ff - $aim) + [band_miss [expr {$mean_ss - $at_ss}]] + $fed * $sram_clock_tolerance}]
                if {$point_miss < $best_miss} {
                    set best_miss $point_miss
                    set best [list $other [$point getNet] $fed $ox $oy [expr {$at_ff - $known * $error_ff}] [expr {$at_ss - $known * $error_ss}]]
                }
            }
        }
        if {$best eq ""} continue
        lassign $best best net fed ox oy guess_ff guess_ss
        cut_branch $name
        set feed ""
        if {$fed} {
            set feed [odb::dbInst_create $block $buffer_master "sram_clock_feed_$index"]
            set feed_net [odb::dbNet_create $block "sram_clock_feed_net_$index"]
            $feed_net setSigType CLOCK
            [$feed findITerm A] connect $net
            [$feed findITerm Y] connect $feed_net
            $feed setLocation $ox $oy
            $feed setPlacementStatus PLACED
            set trim [odb::dbInst_create $block $buffer_master "sram_clock_trim_$index"]
            set trim_net [odb::dbNet_create $block "sram_clock_trim_net_$index"]
            $trim_net setSigType CLOCK
            [$trim findITerm A] connect $feed_net
            [$trim findITerm Y] connect $trim_net
            $trim setLocation $px $py
            $trim setPlacementStatus PLACED
            set net $trim_net
        }
        foreach gate $gates { [$gate findITerm CLK] connect $net }
        dict set branches $name [list $gates [lindex [dict get $branches $best] 1] $feed $px $py $index]
        dict set sharing $name $best
        dict set predicted $name [list $guess_ff $guess_ss]
        lappend providers $best
        incr moved
    }
    if {$moved} { detailed_placement }
}
puts "cts: SRAM branches, [dict size $sharing] sharing another's"

estimate_parasitics -placement
set mean_ff [mean_clock_arrival clk ff]
set mean_ss [mean_clock_arrival clk ss]
dict for {name branch} $branches {
    lassign $branch gates tap feed
    set late [sram_late $name ff]
    set how [expr {[dict exists $sharing $name] ? " by [dict get $sharing $name]'s branch" : \
        ([lindex $tap 5] ? " with [lindex $tap 5] trim" : "")}]
    puts [format "cts: %s from %s (%.1f ps)%s%s, clock pin at %.1f ps at FF, offset %.1f ps at FF and %.1f ps at SS" $name \
        [[lindex $tap 3] getName] [lindex $tap 0] [expr {$feed eq "" ? "" : " through [$feed getName]"}] $how $late \
        [expr {$mean_ff - $late}] [expr {$mean_ss - [sram_late $name ss]}]]
}

# Each tap net with the branches that it carries, and the worst slew at its loads on these estimates
set carried {}
dict for {name branch} $branches {
    set net [lindex [lindex $branch 1] 3]
    if {![dict exists $sharing $name]} { dict lappend carried $net $name }
}
dict for {net names} $carried {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    }
    puts [format "cts: tap %s carries %d branches, worst load slew %.1f ps at SS" [$net getName] [llength $names] $worst]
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
