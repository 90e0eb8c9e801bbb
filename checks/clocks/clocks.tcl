# Clock tree figures of one mode at one corner, written as one line per pin for checks/clocks/run.py:
#   register CLOCK PIN ARRIVAL SLEW, sram CLOCK PIN ARRIVAL SLEW, tree CLOCK PIN SLEW KIND,
#   freed PORT GATES PINS (shift: the gates whose test enable went free, and the pins that kept the value)
# Arrivals are of the rising edge, midway between early and late, in ps, or none where no rising edge arrives; slews
# are the worst transition at the pin.
source flow/libraries.tcl
source flow/settings.tcl
set mode $::env(CLOCKS_MODE)
set corner $::env(CLOCKS_CORNER)
set out [open $::env(CLOCKS_OUT) w]

# Libraries of the corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner_tag [dict get {ss SS ff FF tt TT} $corner]
foreach lib [concat [asap7_libs RVT $corner_tag] [asap7_libs SLVT $corner_tag] $macro_libs] { read_liberty $lib }
read_def $::env(CLOCKS_DEF)
set block [ord::get_db_block]

# Wires: extracted where the DEF is routed, estimated from placement otherwise
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5
set routed 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { set routed 1; break } }
# The extraction reaches the timer only through a SPEF, so it is written and read back. The SPEF reader takes a '/'
# in a name for hierarchy, so the synchronizers' cells, whose names hold one, are renamed first in this session.
# Every driver with a load must then carry its parasitics, or the check stops.
if {$routed} {
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[string first / [$object getName]] >= 0} { $object rename [string map {/ .} [$object getName]] }
    }
    # The platform's set_layer_rc gives V1 to V8 these values already, but not V9.
    set_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    set spef "$::env(CLOCKS_OUT).spef"
    write_spef $spef
    read_spef $spef
    file delete $spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
        error "clocks: annotation report not read"
    }
    if {$partial > 0} { error "clocks: $partial drivers have parasitics on only some of their pins" }
    set loaded {}
    foreach driver [split [string trim $listed] \n] {
        set driver [string trim $driver]
        set bterm [$block findBTerm $driver]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set slash [string last / $driver]
            set inst [$block findInst [string range $driver 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "clocks: unannotated driver $driver not found" }
            set net [[$inst findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
        }
        if {$net eq "NULL"} continue
        set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
        if {$loads} { lappend loaded $driver }
    }
    if {[llength $loaded]} { error "clocks: [llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 4]" }
    puts "clocks: $count drivers without parasitics, none with a load"
    puts $out "parasitics extracted"
} else {
    estimate_parasitics -placement
}

# Mode
# func.sdc holds scan_en and test_mode at 0 unless the flow leaves them free, which it is not asked to here.
read_sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set_propagated_clock [all_clocks]
if {!$routed} { puts $out "parasitics placement" }

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc is_gate {master} { string match ICG* [$master getName] }
proc is_buffer {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }

# Clock gates' test enable
# A clock gate whose test enable is held at 1 passes no rising edge in the timer, although the gate's one rising
# arc from CLK to GCLK carries no condition on its enables. In shift, the port that holds the test enables loses its
# case analysis, and every other pin that it reaches through buffers gets its value back, so only the gates' test
# enables go free.
proc driving_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "" || ![is_buffer [[$driver getInst] getMaster]]} { return "" }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set gates [lmap inst [$block getInsts] { if {![is_gate [$inst getMaster]]} continue; set inst }]
if {$mode eq "shift"} {
    set ports {}
    foreach gate $gates {
        set test_enable [$gate findITerm SE]
        if {[sta::pin_sim_logic_value [get_pins [pin_name $test_enable]]] ne "1"} continue
        set port [driving_port $test_enable]
        if {$port eq ""} { error "clocks: no port drives [pin_name $test_enable] through buffers" }
        dict incr ports $port
    }
    dict for {port count} $ports {
        set held {}
        set queue [list [[$block findBTerm $port] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[is_buffer $master]} {
                    lappend queue [[[$iterm getInst] findITerm Y] getNet]
                } elseif {![is_gate $master] || [[$iterm getMTerm] getName] ne "SE"} {
                    set pin [get_pins [pin_name $iterm]]
                    dict lappend held [sta::pin_sim_logic_value $pin] $pin
                }
            }
        }
        unset_case_analysis [get_ports $port]
        set restored 0
        foreach value {0 1} {
            if {![dict exists $held $value]} continue
            set_case_analysis $value [dict get $held $value]
            incr restored [llength [dict get $held $value]]
        }
        puts $out "freed $port $count $restored"
    }
}

# The clock trees, from each clock port through buffers, inverters, gates and muxes to the sinks
proc is_sink {master} {
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}
}

proc slew {name} {
    set value [get_property [get_pins $name] slew_max]
    if {$value eq "" || ![string is double $value]} { error "clocks: no slew at $name" }
    return $value
}

proc arrival {name} {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} { error "clocks: no arrival at $name" }
    # A pin that the timer reaches with no rising edge reads as infinite.
    if {abs($late) > 1e6 || abs($early) > 1e6} { return none }
    format %.3f [expr {($late + $early) / 2}]
}

foreach clock {clk pclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clocks: no clock port $clock" }
    set queue [list [$port getNet]]
    set seen [dict create [[$port getNet] getName] 1]
    set sinks 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [pin_name $iterm]
            if {[is_sink $master]} {
                set kind [expr {[$master isBlock] ? "sram" : "register"}]
                puts $out [format "%s %s %s %s %.3f" $kind $clock $name [arrival $name] [slew $name]]
                incr sinks
                continue
            }
            set kind [expr {[is_gate $master] ? "gate" : "buffer"}]
            puts $out [format "tree %s %s %.3f %s" $clock $name [slew $name] $kind]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                puts $out [format "tree %s %s %.3f %s" $clock [pin_name $output] [slew [pin_name $output]] $kind]
                set next [$output getNet]
                if {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    if {!$sinks} { error "clocks: $clock reaches no register" }
}

puts $out "done $mode $corner"
close $out
