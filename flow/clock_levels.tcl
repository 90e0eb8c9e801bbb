# Clock tree of one clock, level by level from its port, with insertion, skew, slew and power
source flow/libraries.tcl
source flow/settings.tcl

# Inputs from the environment (see the Makefile's clock-levels)
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set def_file [setting CLOCK_LEVELS_DEF]
set db_file [setting CLOCK_LEVELS_DB]
if {($def_file eq "") == ($db_file eq "")} { error "clock_levels: set one of CLOCK_LEVELS_DEF and CLOCK_LEVELS_DB" }
set layout_file [expr {$def_file eq "" ? $db_file : $def_file}]
set clock_port [setting CLOCK_LEVELS_CLOCK clk]
set power_file [setting CLOCK_LEVELS_POWER]
set out_file [setting CLOCK_LEVELS_OUT]
set out [expr {$out_file eq "" ? "stdout" : [open $out_file w]}]
set corners {ss tt ff}

# Libraries of every corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach lib [concat [asap7_libs RVT $tag] [asap7_libs SLVT $tag] $macro_libs] { read_liberty -corner $corner $lib }
}
if {$def_file ne ""} { read_def $def_file } else { read_db $db_file }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics: one SPEF for every corner (CLOCK_LEVELS_SPEF) or one each (CLOCK_LEVELS_SPEF_SS, _TT and _FF). A placed
# layout without one gets placement estimates, and a routed one stops the report.
set routed 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { set routed 1; break } }
set spef_files {}
if {[setting CLOCK_LEVELS_SPEF] ne ""} {
    foreach corner $corners { dict set spef_files $corner [setting CLOCK_LEVELS_SPEF] }
} else {
    foreach corner $corners {
        set file [setting CLOCK_LEVELS_SPEF_[string toupper $corner]]
        if {$file ne ""} { dict set spef_files $corner $file }
    }
}
if {[dict size $spef_files] && [dict size $spef_files] != [llength $corners]} {
    error "clock_levels: SPEF given for [dict keys $spef_files] only"
}

# Names in a SPEF may hold a '/', so its own divider is used while it is read.
if {[dict size $spef_files]} {
    foreach corner $corners {
        set file [dict get $spef_files $corner]
        if {![file readable $file]} { error "clock_levels: no SPEF $file" }
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
        read_spef -corner $corner $file
        sta::set_path_divider /
    }
    set parasitics "SPEF [lsort -unique [dict values $spef_files]]"
} elseif {$routed} {
    error "clock_levels: $layout_file is routed, and no SPEF was given"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {M2 M3 M4 M5}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# The register mean arrival that the port budgets use comes from the tree as built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Pin queries at one corner
proc pin_name {pin} { string map {\\ {}} [get_full_name $pin] }

# A report's text. OpenROAD's with_output_to_variable runs its body in a frame of its own, where the caller's
# variables are unknown, so the redirect is made here.
proc report_text {args} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $args } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# Rising edge at the pin, midway between early and late, in ps. A pin that no clock edge reaches (behind a gate
# whose enable is held at 0 in this mode) gives an empty string, and any other report is an error.
proc rise_arrival {pin corner} {
    set text [report_text report_arrival -scene $corner -digits 3 $pin]
    if {[string trim $text] eq ""} { return "" }
    if {![regexp "\\($::clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_levels: no rising $::clock_port arrival at [pin_name $pin] ($corner): $text"
    }
    expr {($early + $late) / 2.0}
}
proc arrivals {pins corner} {
    set found {}
    foreach pin $pins {
        if {$pin eq ""} continue
        set time [rise_arrival $pin $corner]
        if {$time ne ""} { lappend found $time }
    }
    return $found
}

# Worst transition at the pin, rise or fall
proc pin_slew {pin corner} {
    set text [report_text report_slews -scenes $corner -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "clock_levels: no slew at [pin_name $pin] ($corner)"
    }
    expr {max($rise, $fall)}
}

# Pin and wire capacitance of a net at SS, in fF
proc net_caps {net} {
    set scene [sta::find_scene ss]
    list [expr {1e15 * [$net pin_capacitance $scene max]}] [expr {1e15 * [$net wire_capacitance $scene max]}]
}

# Routed length from the router's own report where the layout is routed, or the half perimeter of the pins
proc net_length {net} {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getWire] ne "NULL"} {
        if {![dict exists $::routed_lengths [$db_net getName]]} { error "clock_levels: no routed length for [$db_net getName]" }
        return [dict get $::routed_lengths [$db_net getName]]
    }
    set box [$db_net getTermBBox]
    expr {double([$box dx] + [$box dy]) / $::dbu}
}

proc cell_kind {master} {
    if {[regexp {^ICG} $master]} { return gate }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { return buffer }
    if {[regexp {^(SDF|DFF)} $master]} { return register }
    if {$master in $::macro_masters} { return sram }
    return other
}

proc out_pin {inst} {
    set found ""
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} { set found $pin }
    }
    $pins finish
    return $found
}

# Walk from the port: a cell driven by a net of level n is on level n + 1.
# cells: name -> {level kind master inst out_pin out_net input_pin}
set cells {}
set sinks {}
set nets [list [list [get_nets $clock_port] 0 ""]]
set level_nets [dict create 0 [list [lindex $nets 0 0]]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net level driver
    set nets [lrange $nets 1 end]
    foreach load [sta::net_load_pins $net] {
        set inst [$load instance]
        set master [get_property $inst ref_name]
        set kind [cell_kind $master]
        set name [pin_name $inst]
        if {$kind in {register sram}} {
            lappend sinks [list $kind $load $level $driver]
            continue
        }
        if {$kind eq "other"} { error "clock_levels: $master $name on the clock tree" }
        set output [out_pin $inst]
        if {$output eq ""} {
            dict set cells $name [list [expr {$level + 1}] $kind $master $inst "" "" $load]
            continue
        }
        set next [$output net]
        dict set cells $name [list [expr {$level + 1}] $kind $master $inst $output $next $load]
        dict lappend level_nets [expr {$level + 1}] $next
        lappend nets [list $next [expr {$level + 1}] $name]
    }
}
set registers [lmap sink $sinks { if {[lindex $sink 0] ne "register"} continue; set sink }]
set srams [lmap sink $sinks { if {[lindex $sink 0] ne "sram"} continue; set sink }]
if {![llength $registers]} { error "clock_levels: $clock_port reaches no register" }

# Register arrival at each corner
set insertion {}
foreach corner $corners {
    set times [arrivals [lmap sink $registers { lindex $sink 1 }] $corner]
    set sorted [lsort -real $times]
    dict set insertion $corner [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[llength $registers] - [llength $times]}]]
}

# Power of each tree cell: sign-off's table where given, and the timer's at TT with its own clock activity
set signoff_power {}
if {$power_file ne ""} {
    set table [open $power_file]
    set header [split [gets $table] \t]
    set total_column [lsearch $header total_w]
    if {[lindex $header 0] ne "instance" || $total_column < 0} { error "clock_levels: $power_file has no instance and total_w columns" }
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        set name [lindex $fields 0]
        if {[dict exists $cells $name]} { dict set signoff_power $name [lindex $fields $total_column] }
    }
    close $table
    set missing [expr {[dict size $cells] - [dict size $signoff_power]}]
    if {$missing} { error "clock_levels: $missing tree cells are not in $power_file" }
}
set tt_scene [sta::find_scene tt]
set timer_power {}
dict for {name cell} $cells {
    dict set timer_power $name [lindex [sta::instance_power [lindex $cell 3] $tt_scene] 3]
}

# Routed lengths of every tree net, in one report written to a file
set routed_lengths {}
if {$routed} {
    set names {}
    foreach level [dict keys $level_nets] {
        foreach net [dict get $level_nets $level] {
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getWire] ne "NULL"} { lappend names [$db_net getName] }
        }
    }
    set length_file [file join [expr {$out_file eq "" ? [pwd] : [file dirname $out_file]}] clock_levels_lengths.[pid].txt]
    report_wire_length -net $names -detailed_route -file $length_file
    set lengths [open $length_file]
    while {[gets $lengths line] >= 0} {
        if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} { dict set routed_lengths $name $length }
    }
    close $lengths
    file delete $length_file
}

# Figures of each net driven on the tree
set net_figures {}
foreach level [lsort -integer [dict keys $level_nets]] {
    foreach net [dict get $level_nets $level] {
        set loads [sta::net_load_pins $net]
        set worst 0.0
        foreach load $loads { set worst [expr {max($worst, [pin_slew $load tt])}] }
        lassign [net_caps $net] pin_cap wire_cap
        dict set net_figures [get_full_name $net] [list [llength $loads] [net_length $net] $wire_cap $pin_cap $worst]
    }
}

proc summary {values {format %.1f}} {
    if {![llength $values]} { return - }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "$format/$format/$format" [lindex $sorted 0] $mean [lindex $sorted end]
}
proc masters {names} {
    set counts {}
    foreach name $names { dict incr counts [regsub {_ASAP7_75t_.*} [lindex [dict get $::cells $name] 2] {}] }
    join [lmap {master count} [lsort -stride 2 -index 0 $counts] { string cat $master : $count }] " "
}
proc mw {watts} { expr {1000.0 * $watts} }

# Header
puts $out "clock_levels: $clock_port of $layout_file, $parasitics"
puts $out [format "cells %d (buffers %d, gates %d), registers %d, SRAM clock pins %d" [dict size $cells] \
    [llength [lmap {n c} $cells { if {[lindex $c 1] ne "buffer"} continue; set n }]] \
    [llength [lmap {n c} $cells { if {[lindex $c 1] ne "gate"} continue; set n }]] [llength $registers] [llength $srams]]

# Levels
puts $out ""
puts $out "Levels (fanout: loads on the level's nets; wire: length and wire capacitance of those nets; arrival: rising\
edge at the cells' outputs at SS; slew: worst at the nets' loads at TT; power in mW)"
puts $out [format "%-5s %5s %5s %-40s %-14s %4s %4s %8s %8s %-13s %6s %6s %8s %8s" level buf gate masters fanout fo1 fo2 \
    "wire um" "wire fF" "arrival SS" "slew" sinks "signoff" "timer"]
set total_signoff 0.0
set total_timer 0.0
foreach level [lsort -integer [dict keys $level_nets]] {
    set names [lmap {name cell} $cells { if {[lindex $cell 0] != $level} continue; set name }]
    set buffers [llength [lmap name $names { if {[lindex [dict get $cells $name] 1] ne "buffer"} continue; set name }]]
    set gates [expr {[llength $names] - $buffers}]
    set fanouts {}
    set length 0.0
    set wire_cap 0.0
    set worst 0.0
    foreach net [dict get $level_nets $level] {
        lassign [dict get $net_figures [get_full_name $net]] fanout net_length net_wire net_pins net_slew
        lappend fanouts $fanout
        set length [expr {$length + $net_length}]
        set wire_cap [expr {$wire_cap + $net_wire}]
        set worst [expr {max($worst, $net_slew)}]
    }
    set fo1 [llength [lmap f $fanouts { if {$f != 1} continue; set f }]]
    set fo2 [llength [lmap f $fanouts { if {$f != 2} continue; set f }]]
    set arrivals [arrivals [lmap name $names { lindex [dict get $cells $name] 4 }] ss]
    set arrival [expr {[llength $arrivals] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] : "-"}]
    set sink_count [llength [lmap sink $sinks { if {[lindex $sink 2] != $level} continue; set sink }]]
    set level_signoff [tcl::mathop::+ 0.0 {*}[lmap name $names { if {![dict exists $signoff_power $name]} continue; dict get $signoff_power $name }]]
    set level_timer [tcl::mathop::+ 0.0 {*}[lmap name $names { dict get $timer_power $name }]]
    set total_signoff [expr {$total_signoff + $level_signoff}]
    set total_timer [expr {$total_timer + $level_timer}]
    puts $out [format "%-5d %5d %5d %-40s %-14s %4d %4d %8.0f %8.1f %-13s %6.1f %6d %8s %8.3f" $level $buffers $gates \
        [masters $names] [summary $fanouts %.0f] $fo1 $fo2 $length $wire_cap $arrival $worst $sink_count \
        [expr {$power_file eq "" ? "-" : [format %.3f [mw $level_signoff]]}] [mw $level_timer]]
}
puts $out [format "total tree power: %s mW from sign-off's table, %.3f mW from the timer at TT" \
    [expr {$power_file eq "" ? "-" : [format %.3f [mw $total_signoff]]}] [mw $total_timer]]

# Masters: how much each size drives
puts $out ""
puts $out "Masters (fanout and load capacitance at SS of the nets they drive)"
puts $out [format "%-22s %6s %-14s %-17s %8s %8s" master count fanout "load fF" signoff timer]
set by_master {}
dict for {name cell} $cells { dict lappend by_master [lindex $cell 2] $name }
foreach master [lsort [dict keys $by_master]] {
    set names [dict get $by_master $master]
    set fanouts {}
    set loads {}
    foreach name $names {
        set net [lindex [dict get $cells $name] 5]
        if {$net eq ""} continue
        lassign [dict get $net_figures [get_full_name $net]] fanout length wire pins
        lappend fanouts $fanout
        lappend loads [expr {$wire + $pins}]
    }
    set power_signoff [tcl::mathop::+ 0.0 {*}[lmap name $names { if {![dict exists $signoff_power $name]} continue; dict get $signoff_power $name }]]
    set power_timer [tcl::mathop::+ 0.0 {*}[lmap name $names { dict get $timer_power $name }]]
    puts $out [format "%-22s %6d %-14s %-17s %8s %8.3f" [regsub {_ASAP7_75t} $master {}] [llength $names] [summary $fanouts %.0f] \
        [summary $loads] [expr {$power_file eq "" ? "-" : [format %.3f [mw $power_signoff]]}] [mw $power_timer]]
}

# Chains: buffers whose net carries a single tree cell and nothing else
set chain_links 0
set chain_power 0.0
dict for {name cell} $cells {
    lassign $cell level kind master inst output net
    if {$kind ne "buffer" || $net eq ""} continue
    set loads [sta::net_load_pins $net]
    if {[llength $loads] != 1} continue
    if {[cell_kind [get_property [[lindex $loads 0] instance] ref_name]] ni {buffer gate}} continue
    incr chain_links
    set chain_power [expr {$chain_power + [dict get $timer_power $name]}]
}
puts $out ""
puts $out [format "buffers that drive one tree cell alone: %d, %.3f mW from the timer at TT" $chain_links [mw $chain_power]]

# Registers: depth and arrival
puts $out ""
puts $out "Register depth (tree cells between the port and the clock pin): count and arrival at SS"
set by_depth {}
foreach sink $registers { dict lappend by_depth [lindex $sink 2] [lindex $sink 1] }
foreach depth [lsort -integer [dict keys $by_depth]] {
    set pins [dict get $by_depth $depth]
    puts $out [format "  depth %2d: %6d registers, %s ps" $depth [llength $pins] [summary [arrivals $pins ss]]]
}
set behind_gate 0
foreach sink $registers {
    set driver [lindex $sink 3]
    if {$driver ne "" && [lindex [dict get $cells $driver] 1] eq "gate"} { incr behind_gate }
}
puts $out "  registers on a gate's own net: $behind_gate"

# Clock gates
set gate_names [lmap {name cell} $cells { if {[lindex $cell 1] ne "gate"} continue; set name }]
if {[llength $gate_names]} {
    puts $out ""
    puts $out "Clock gates: [llength $gate_names] ([masters $gate_names])"
    set histogram {}
    set levels {}
    set gate_inputs {}
    set behind {}
    foreach name $gate_names {
        lassign [dict get $cells $name] level kind master inst output net input
        dict incr levels $level
        lappend gate_inputs $input
        if {$net eq ""} { dict incr histogram 0; continue }
        set fanout [lindex [dict get $net_figures [get_full_name $net]] 0]
        set bin [expr {$fanout <= 2 ? $fanout : $fanout <= 4 ? "3-4" : $fanout <= 8 ? "5-8" : $fanout <= 16 ? "9-16" : $fanout <= 32 ? "17-32" : "33+"}]
        dict incr histogram $bin
    }
    puts $out "  level: [join [lmap {k v} [lsort -stride 2 -integer -index 0 $levels] { string cat $k : $v }] { }]"
    puts $out "  fanout: [join [lmap bin {0 1 2 3-4 5-8 9-16 17-32 33+} { if {![dict exists $histogram $bin]} continue; string cat $bin : [dict get $histogram $bin] }] { }]"
    puts $out [format "  clock pin arrival at SS: %s ps, registers' mean %.1f ps" [summary [arrivals $gate_inputs ss]] [lindex [dict get $insertion ss] 0]]
    set gated_buffers 0
    dict for {name cell} $cells {
        if {[lindex $cell 1] ne "buffer"} continue
        set driver_pin [lindex [sta::net_driver_pins [[lindex $cell 6] net]] 0]
        if {$driver_pin ne "" && [$driver_pin instance] ne "NULL" && [cell_kind [get_property [$driver_pin instance] ref_name]] eq "gate"} { incr gated_buffers }
    }
    puts $out "  buffers driven by a gate: $gated_buffers"
}

# Summary
puts $out ""
foreach corner $corners {
    lassign [dict get $insertion $corner] mean early late unreached
    puts $out [format "insertion %s: mean %.1f ps, registers %.1f to %.1f ps, skew %.1f ps, %d registers without a rising edge" \
        [string toupper $corner] $mean $early $late [expr {$late - $early}] $unreached]
}
set worst_tree {0.0 -}
dict for {name cell} $cells {
    foreach pin [list [lindex $cell 6] [lindex $cell 4]] {
        if {$pin eq ""} continue
        set value [pin_slew $pin tt]
        if {$value > [lindex $worst_tree 0]} { set worst_tree [list $value [pin_name $pin]] }
    }
}
puts $out [format "worst tree pin slew at TT: %.1f ps (%s)" {*}$worst_tree]
foreach kind {register sram} {
    set worst {0.0 -}
    foreach sink $sinks {
        if {[lindex $sink 0] ne $kind} continue
        set value [pin_slew [lindex $sink 1] tt]
        if {$value > [lindex $worst 0]} { set worst [list $value [pin_name [lindex $sink 1]]] }
    }
    puts $out [format "worst %s clock pin slew at TT: %.1f ps (%s)" $kind {*}$worst]
}
if {[llength $srams]} {
    set mean_ff [lindex [dict get $insertion ff] 0]
    set leads [lmap time [arrivals [lmap sink $srams { lindex $sink 1 }] ff] { expr {$mean_ff - $time} }]
    puts $out [format "SRAM clock lead at FF (registers' mean less the pin): %s ps over %d pins" [summary $leads] [llength $leads]]
}
set total_length 0.0
dict for {net figures} $net_figures { set total_length [expr {$total_length + [lindex $figures 1]}] }
puts $out [format "tree wire: %.0f um on %d nets" $total_length [dict size $net_figures]]

# One line for each tree cell
set cells_file [setting CLOCK_LEVELS_CELLS]
if {$cells_file ne ""} {
    set table [open $cells_file w]
    puts $table [join {cell level kind master x_um y_um driver fanout wire_um load_ff slew_tt_ps arrival_ss_ps power_mw} \t]
    dict for {name cell} $cells {
        lassign $cell level kind master inst output net input
        set box [[sta::sta_to_db_inst $inst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set driver_pin [lindex [sta::net_driver_pins [$input net]] 0]
        set driver [expr {$driver_pin eq "" || [$driver_pin is_top_level_port] ? "port" : [pin_name [$driver_pin instance]]}]
        set figures {- - - -}
        set arrival -
        if {$net ne ""} {
            lassign [dict get $net_figures [get_full_name $net]] fanout length wire pins slew
            set figures [list $fanout [format %.1f $length] [format %.2f [expr {$wire + $pins}]] [format %.1f $slew]]
            set arrival [rise_arrival $output ss]
            if {$arrival ne ""} { set arrival [format %.1f $arrival] }
        }
        puts $table [join [list $name $level $kind [regsub {_ASAP7_75t.*} $master {}] [format %.2f $x] [format %.2f $y] $driver \
            {*}$figures $arrival [format %.4f [mw [dict get $timer_power $name]]]] \t]
    }
    close $table
}
puts $out "done"
if {$out ne "stdout"} { close $out }
