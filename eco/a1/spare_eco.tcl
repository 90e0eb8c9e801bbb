# Drop interrupt as a metal-only ECO on a routed base (A0 gives A1, B0 gives B1)
# The mapped ECO logic goes onto the nearest free spare cells. Only connections and the wires of the signal layers
# change: no cell is added, removed, moved or resized.
source flow/setup.tcl
read_db $::env(ECO_BASE_DB)
set flow_scan_free 1
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/query.tcl
source flow/outline.tcl
source flow/steps.tcl
source flow/spares.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set out $::env(ECO_OUT)
set report [open $out/eco_report.txt w]
proc note {text} { puts $::report $text; puts "eco: $text" }

# Nets that the change joins, found in the base's netlist (eco/a1/joins.py)
set eco_joins {}
source $::env(ECO_JOINS)
proc base_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name is not in the base" }
    return $net
}
proc joined_flop {port} {
    set inst [$::block findInst [lindex [dict get $::eco_joins $port] 0]]
    if {$inst eq "NULL"} { error "eco: [dict get $::eco_joins $port] is not in the base" }
    return $inst
}
set line_flop [joined_flop line_flop]
set rdata_flop [joined_flop rdata1_flop]

# The mapped logic: cells, their pins' nets, and the ports
set cells {}
set netlist [open $::env(ECO_NETLIST)]
set text [read $netlist]
close $netlist
# Each changed register's term joins either at its flip-flop or in the gate before it (joins.py). The outputs of the
# other way only repeat their inputs, by assign or through a buffer, and take no spare.
set rdata_in_gate [dict exists $eco_joins rdata1_gate]
set line_in_gate [dict exists $eco_joins line_gate]
set unused [expr {$rdata_in_gate ? {rdata1_d rdata1_base} : {rdata1_input_d rdata1_input}}]
lappend unused {*}[expr {$line_in_gate ? {line_d line_base} : {line_in_0_d line_in_0 line_in_1_d line_in_1}}]
if {$line_in_gate && [llength [dict get $eco_joins line_gate_pins]] == 1} { lappend unused line_in_1_d line_in_1 }
foreach {all left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*([^;]+);} $text] {
    if {![dict exists $unused $left] || [string trim $right] ne [dict get $unused $left]} {
        error "eco: the mapped netlist joins $left to $right by assign, which the spares can't"
    }
}
foreach {all master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $body] { dict set pins $pin [string trimleft $net \\] }
    lappend cells [list $name $master $pins]
}
if {![llength $cells]} { error "eco: no cell in $::env(ECO_NETLIST)" }

# Cells that only repeat an unused input to its output take no spare.
set kept {}
foreach cell $cells {
    lassign $cell name master pins
    set repeat 1
    set output ""
    dict for {pin net_name} $pins {
        if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} { set output $net_name; continue }
        if {[lsearch -exact [dict values $unused] $net_name] < 0} { set repeat 0 }
    }
    if {$repeat && [dict exists $unused $output]} { note "$name only repeats [dict get $unused $output] to $output and takes no spare" } else { lappend kept $cell }
}
set cells $kept

# Anchor: the middle of the registers that the change joins
set xs {}
set ys {}
foreach port {core_state_n core_write_n core_word_n core_wdata1_n} {
    foreach copies [dict get $eco_joins $port] {
        foreach iterm [[base_net [lindex $copies 0]] getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
}
foreach flop [list $line_flop $rdata_flop] { lassign [$flop getLocation] x y; lappend xs $x; lappend ys $y }
set anchor_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set anchor_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
note [format "anchor at %.2f %.2f um, the middle of %d joined registers" [microns $anchor_x] [microns $anchor_y] [llength $xs]]
proc distance {inst {x ""} {y ""}} {
    if {$x eq ""} { set x $::anchor_x; set y $::anchor_y }
    lassign [$inst getLocation] ix iy
    microns [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Clusters ranked by the distance of their tie cell from the anchor
set ranked {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_tie$} [$inst getName] -> cluster]} continue
    lappend ranked [list $cluster [distance $inst]]
}
set cluster_rank {}
set rank 0
foreach item [lsort -real -index 1 $ranked] { dict set cluster_rank [lindex $item 0] [incr rank] }

# Free spares: every input still on the cluster's tie net and no output used
proc is_free {inst} {
    regexp {^spare_c(\d+)_} [$inst getName] -> cluster
    set low [$::block findNet "spare_c${cluster}_low"]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $low} { return 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    }
    return 1
}
set taken {}
set spare_roles {}
# Without a point, the spare comes from the cluster nearest the anchor that still has one of its master, so that
# the change fills one cluster before it spills into the next.
proc nearest_spare {master {x ""} {y ""}} {
    set best ""
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_c* $name] || [[$inst getMaster] getName] ne $master || [dict exists $::taken $name]} continue
        if {![is_free $inst]} continue
        if {$x eq ""} {
            regexp {^spare_c(\d+)_} $name -> cluster
            set cost [list [dict get $::cluster_rank $cluster] [distance $inst]]
        } else {
            set cost [list 0 [distance $inst $x $y]]
        }
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] || \
            ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "eco: no free spare $master left" }
    return $best
}
proc take_spare {master {x ""} {y ""}} {
    set best [nearest_spare $master $x $y]
    dict set ::taken [$best getName] 1
    regexp {^spare_c(\d+)_} [$best getName] -> cluster
    [$::block findNet "spare_c${cluster}_low"] setDoNotTouch 0
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] { if {[$iterm isInputSignal]} { $iterm disconnect } }
    return $best
}

# Core reset: the net of the reset tree, high out of reset, that reaches the anchor first, by its late arrival at SS
# and 2 ps for each um from its driver to the anchor (the wire and gate cost of flow/spare_reach.py). A net that also
# feeds the tree pays its wire twice, for what the tap's load costs the tree's later nets. Hold buffers are passed
# over, since they are slow on purpose.
time_extracted
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene ss $pin }
    set late 0.0
    foreach {all value} [regexp -all -inline {[rf] [-0-9.]+:([-0-9.]+)} $text] { set late [expr {max($late, $value)}] }
    return $late
}
set reset ""
foreach name [dict get $eco_joins core_run] {
    set net [base_net $name]
    set feeds_tree 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match u_core_reset/* [[$iterm getInst] getName]]} { set feeds_tree 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [string match HB* [[[$iterm getInst] getMaster] getName]]} continue
        set arrival [late_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set cost [expr {$arrival + ($feeds_tree ? 4.0 : 2.0) * [distance [$iterm getInst]]}]
        if {$reset eq "" || $cost < [lindex $reset 1]} { set reset [list $net $cost $arrival [distance [$iterm getInst]]] }
    }
}
note [format "core reset from %s, at %.1f ps at SS, driven %.1f um from the anchor" [[lindex $reset 0] getName] \
    [lindex $reset 2] [lindex $reset 3]]

begin_net_edits

# The two new registers on spare flip-flops, clocked from irq_line's leaf net, their scan pins left tied low
set clock [[$line_flop findITerm CLK] getNet]

# The leaf must be ungated: back from it to the clock port only tree buffers and inverters may drive it.
set net $clock
for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set source ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
    if {$source eq "" || ![regexp {^(BUF|INV|CKINV)} [[$source getMaster] getName]]} {
        error "eco: the clock of [$line_flop getName] passes [expr {$source eq "" ? "no driver" : [[$source getMaster] getName]}]"
    }
    set net [[$source findITerm A] getNet]
}
note "clock from [$clock getName], a leaf of the ungated tree"
set flops {}
set ports [dict create core_run [lindex $reset 0]]
set touched [dict create [$clock getName] $clock]
foreach register {drop_status drop_enable} {
    set flop [take_spare SDFHx1_ASAP7_75t_R]
    foreach pin {SE SI} { [$flop findITerm $pin] connect [$block findNet "[lindex [regexp -inline {^spare_c\d+} [$flop getName]] 0]_low"] }
    set state [odb::dbNet_create $block "eco_${register}_n"]
    set next [odb::dbNet_create $block "eco_${register}_d"]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $next
    [$flop findITerm QN] connect $state
    dict set ports ${register}_n $state
    dict set ports ${register}_d $next
    dict set spare_roles [$flop getName] "u_regs.irq_$register"
    dict set flops $register $flop
    note [format "%s is u_regs.irq_%s, %.1f um from the anchor" [$flop getName] $register [distance $flop]]
}

# Changed registers joined at the flop: the old next state stays as the logic's input, and the flop takes the new one
set changed {}
if {!$line_in_gate} { lappend changed line $line_flop }
if {!$rdata_in_gate} { lappend changed rdata1 $rdata_flop }
foreach {port flop} $changed {
    set old [[$flop findITerm D] getNet]
    set next [odb::dbNet_create $block "eco_${port}_d"]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $next
    dict set ports ${port}_base $old
    dict set ports ${port}_d $next
    dict set touched [$old getName] $old
    dict set sink_points ${port}_d [$flop getLocation]
}

# Or joined in the gate before the flop: each joined input takes its old net ANDed with the term's complement. The
# read term takes the one input of its NAND gate that arrives first; the irq_line term every input of its NOR gate
# but the reset.
proc join_pin {gate pin port} {
    global block ports touched sink_points
    set old [$pin getNet]
    set next [odb::dbNet_create $block "eco_${port}_d"]
    $pin disconnect
    $pin connect $next
    dict set ports $port $old
    dict set ports ${port}_d $next
    dict set touched [$old getName] $old
    dict set sink_points ${port}_d [$gate getLocation]
}
if {$rdata_in_gate} {
    set gate [$block findInst [lindex [dict get $eco_joins rdata1_gate] 0]]
    if {$gate eq "NULL"} { error "eco: [dict get $eco_joins rdata1_gate] is not in the base" }
    set pin ""
    foreach name [dict get $eco_joins rdata1_gate_pins] {
        set arrival [late_arrival [get_pins "[$gate getName]/$name"]]
        if {$pin eq "" || $arrival < $pin_arrival} { set pin [$gate findITerm $name]; set pin_arrival $arrival }
    }
    join_pin $gate $pin rdata1_input
    note [format "read term joins %s (%s) at %s, its first input at %.1f ps at SS" [$gate getName] \
        [[$gate getMaster] getName] [[$pin getMTerm] getName] $pin_arrival]
}
if {$line_in_gate} {
    set gate [$block findInst [lindex [dict get $eco_joins line_gate] 0]]
    if {$gate eq "NULL"} { error "eco: [dict get $eco_joins line_gate] is not in the base" }
    set index 0
    foreach name [dict get $eco_joins line_gate_pins] {
        join_pin $gate [$gate findITerm $name] line_in_$index
        incr index
    }
    note "irq_line term joins [$gate getName] ([[$gate getMaster] getName]) at [dict get $eco_joins line_gate_pins]"
}
# Registers: of the copies of each register's output, the tap takes the one whose driver has the most setup slack
# at SS, less 1 ps for each um from the anchor, since its load slows the paths already on that net. A copy driven
# by a cell under the x1 size is passed over, as joins.py passes over such decode terms: A1's first change tapped
# an INVxp33 copy of core_state[2], whose wire to two clusters ran 370 ps of slew against the 320 ps limit.
# A copy that a buffer drives wins over the flip-flop's own output: A1 of release 1.4 tapped core_word[5]'s QN, an
# SDFHx1 output, and the base's read path through it missed by 6.4 ps at SS.
proc best_copy {names} {
    set best ""
    foreach name $names {
        set net [base_net $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {xp\d} $master]} continue
            set buffered [expr {![regexp {^(SDF|DFF)} $master]}]
            set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$slack eq "" || $slack eq "INF"} { set slack 1e6 }
            set score [expr {$slack - [distance [$iterm getInst]]}]
            if {$best eq "" || $buffered > [lindex $best 3] || ($buffered == [lindex $best 3] && $score > [lindex $best 1])} {
                set best [list $net $score $slack $buffered]
            }
        }
    }
    if {$best eq ""} { error "eco: no driven copy among $names" }
    return $best
}
set register_ports {core_state_n core_write_n core_word_n core_wdata1_n drop_format_n drop_sa_n}
foreach {port names} $eco_joins {
    if {$port in {core_run line_base rdata1_base line_flop rdata1_flop rdata1_gate rdata1_gate_pins line_gate line_gate_pins}} continue
    for {set bit 0} {$bit < [llength $names]} {incr bit} {
        set key [expr {[llength $names] > 1 ? "$port\[$bit\]" : $port}]
        if {$port in $register_ports} {
            lassign [best_copy [lindex $names $bit]] net score slack
            note [format "%s from %s, of %d copies, %.1f ps of setup slack at SS" $key [$net getName] \
                [llength [lindex $names $bit]] $slack]
            dict set ports $key $net
        } else {
            dict set ports $key [base_net [lindex $names $bit]]
        }
    }
}

# The mapped cells onto spares, from the inputs on. A cell that drives a register of the base or a gate that the
# change joins takes the nearest free spare of its master to that load, and every other cell the nearest to the
# middle of its inputs' drivers and the loads already placed. Taking every such cell from the cluster nearest the
# anchor left A1 of release 1.4 with an 80 um wire from a weak gate and a read path 105 ps short at SS.
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    error "eco: net [$net getName] has no driver"
}
set points {}
dict for {name net} $ports { if {![string match *_d $name]} { dict set points $name [driver_point $net] } }
foreach {port flop} [list drop_status_d [dict get $flops drop_status] drop_enable_d [dict get $flops drop_enable]] {
    dict set sink_points $port [$flop getLocation]
}
set inner {}
set waiting [lsort -index 0 $cells]

# A cell that drives a flip-flop or gate of the base goes first, beside that load, and so does a cell that takes an
# old next state, beside that net's driver, so that the base's own late paths keep short wires.
set first {}
foreach cell $waiting {
    lassign $cell name master pins
    dict for {pin net_name} $pins {
        set output [expr {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"}]
        if {$output && [dict exists $sink_points $net_name]} {
            lassign [dict get $sink_points $net_name] x y
        } elseif {!$output && $net_name in {line_base rdata1_base rdata1_input line_in_0 line_in_1} && [dict exists $ports $net_name]} {
            lassign [driver_point [dict get $ports $net_name]] x y
        } else {
            continue
        }
        if {![dict exists $first $name]} { dict set first $name [list [take_spare $master $x $y] $x $y] }
    }
}
while {[llength $waiting]} {
    set progress 0
    set left {}
    foreach cell $waiting {
        lassign $cell name master pins
        set inputs {}
        set output ""
        dict for {pin net_name} $pins {
            if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} { set output $net_name } else { lappend inputs $net_name }
        }
        if {[llength [lmap net_name $inputs { if {[dict exists $points $net_name]} continue; set net_name }]]} {
            lappend left $cell
            continue
        }
        if {[dict exists $first $name]} {
            lassign [dict get $first $name] spare x y
        } else {
            set xs {}
            set ys {}
            foreach net_name $inputs { lassign [dict get $points $net_name] px py; lappend xs $px; lappend ys $py }
            foreach other $cells {
                lassign $other other_name other_master other_pins
                if {![dict exists $first $other_name] || $output ni [dict values $other_pins]} continue
                lassign [[lindex [dict get $first $other_name] 0] getLocation] px py
                lappend xs $px
                lappend ys $py
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set spare [take_spare $master $x $y]
        }
        dict for {pin net_name} $pins {
            if {[dict exists $ports $net_name]} {
                set net [dict get $ports $net_name]
            } elseif {[dict exists $inner $net_name]} {
                set net [dict get $inner $net_name]
            } else {
                set net [odb::dbNet_create $block "eco_irq_drop_[string map {\[ _ \] _ . _} [string trim $net_name _]]"]
                dict set inner $net_name $net
            }
            [$spare findITerm $pin] connect $net
            dict set touched [$net getName] $net
        }
        dict set points $output [$spare getLocation]
        dict set spare_roles [$spare getName] $name
        note [format "%s is %s (%s), %.1f um from %s" [$spare getName] $name $master [distance $spare $x $y] \
            [expr {[dict exists $first $name] ? "its load" : "the middle of its nets"}]]
        set progress 1
    }
    if {!$progress} { error "eco: the mapped cells form a loop: [lmap cell $left { lindex $cell 0 }]" }
    set waiting $left
}
# Long wires: where a spare drives a load more than 25 um away, a free BUFx2 beside it drives the net instead, as
# the spare-cell rule provides (flow/spare_reach.py: an x1 gate reaches 46 um in all).
proc load_distance {net driver} {
    set far 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set far [expr {max($far, [distance [$iterm getInst] {*}[$driver getLocation]])}]
    }
    return $far
}
foreach name [dict keys $spare_roles] {
    set spare [$block findInst $name]
    if {[string match *sdfh* $name]} continue
    set output ""
    foreach iterm [$spare getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
    set net [$output getNet]
    set far [load_distance $net $spare]
    if {$far <= 25.0} continue
    set buffer [nearest_spare BUFx2_ASAP7_75t_R {*}[$spare getLocation]]
    if {[distance $buffer {*}[$spare getLocation]] > 10.0} {
        note [format "%s drives a load %.1f um away, and no free BUFx2 lies within 10 um" $name $far]
        continue
    }
    set buffer [take_spare BUFx2_ASAP7_75t_R {*}[$spare getLocation]]
    set near [odb::dbNet_create $block "[$net getName]_near"]
    $output disconnect
    $output connect $near
    [$buffer findITerm A] connect $near
    [$buffer findITerm Y] connect $net
    dict set touched [$near getName] $near
    dict set spare_roles [$buffer getName] "buffer of [$net getName]"
    note [format "%s buffers %s, whose far load lies %.1f um from %s" [$buffer getName] [$net getName] $far $name]
}

dict for {name spare} $taken {
    regexp {^spare_c(\d+)_} $name -> cluster
    set low [$block findNet "spare_c${cluster}_low"]
    dict set touched [$low getName] $low
}
dict for {name net} $ports { dict set touched [$net getName] $net }

# Every net that gained or lost a pin is routed again.
set nets [dict values $touched]
route_net_edits $nets
set markers [mend_routes]
note "route: $markers markers left after the ECO's routing"
foreach net $nets { $net setDoNotTouch [string match spare_c*_low [$net getName]] }
note "[llength $nets] nets rerouted: [lsort [lmap net $nets { $net getName }]]"

# Spares left in each cluster
set left {}
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]] || [string match spare_c*_tie [$inst getName]]} continue
    regexp {^spare_c(\d+)_} [$inst getName] -> cluster
    dict incr left $cluster [is_free $inst]
}
note "spares left: [join [lmap {cluster count} [lsort -stride 2 $left] { format c%s=%d $cluster $count }] {, }]"

# Timing of the new and changed registers' paths on extracted wires
time_extracted
foreach flop [concat [lmap name [dict keys $spare_roles] { if {![string match spare_c*_sdfhx1_* $name]} continue; $block findInst $name }] \
        [list $line_flop $rdata_flop]] {
    set pin [get_pins [$flop getName]/D]
    foreach {corner kind} {ss max ff min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $kind -scene $corner] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        note "[$flop getName]/D: [expr {$kind eq "max" ? "setup" : "hold"}] at [string toupper $corner] $slack ps"
    }
}
note [format "whole block: setup WNS %.1f ps, hold WNS %.1f ps on the flow's extraction" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
