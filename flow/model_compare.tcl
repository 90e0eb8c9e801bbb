# Port timing of one mode at one corner, for flow/model_compare.py: the routed block flat as sign-off times it
# (COMPARE_STEP block), or the timing model inside a wrapper with the same budgets (model)
source flow/libraries.tcl
set step $::env(COMPARE_STEP)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set out [open $::env(COMPARE_OUT) w]

# Libraries of the corner alone. The block takes sign-off's own copy of a library where its run holds one: sign-off
# drops the condition on the clock gates' clock arc, which would otherwise pass no edge with the test enable held at 1.
set kit_corner [string toupper $corner]
set libs [concat [asap7_libs RVT $kit_corner] [asap7_libs SLVT $kit_corner]]
puts $out "compare corner $corner mode $mode step $step"
if {$step eq "block"} {
    set libs [lmap lib [concat $libs $macro_libs] {
        set copy $::env(COMPARE_LIBERTY)[file normalize $lib]
        if {[file exists $copy]} {
            puts $out "compare liberty [file tail $lib] from sign-off"
            set lib $copy
        }
        set lib
    }]
}
foreach lib $libs { read_liberty $lib }

proc report_text {args} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $args } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

if {$step eq "block"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $::env(COMPARE_DEF)
    set block [ord::get_db_block]

    # The SPEF's own divider, '|' since the synchronizers' flat names hold a '/', is taken while it is read.
    proc read_parasitics {} {
        set spef [open $::env(COMPARE_SPEF)]
        while {[gets $spef line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
        close $spef
        if {![info exists divider]} { error "compare: no divider in $::env(COMPARE_SPEF)" }
        sta::set_path_divider $divider
        read_spef $::env(COMPARE_SPEF)
        sta::set_path_divider /
    }
    read_parasitics

    # Every driver with a load must have its parasitics; unread inputs and unused outputs have none.
    set annotation [report_text report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
        error "compare: annotation report not read"
    }
    set loaded 0
    foreach driver [split [string trim $listed] \n] {
        set driver [string trim $driver]
        set bterm [$block findBTerm $driver]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set slash [string last / $driver]
            set net [[[$block findInst [string range $driver 0 $slash-1]] findITerm [string range $driver $slash+1 end]] getNet]
        }
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loaded; break } }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loaded; break } }
    }
    if {$loaded || $partial} { error "compare: $loaded drivers with loads and $partial partly without parasitics" }
    puts $out "compare parasitics [file tail $::env(COMPARE_SPEF)], $count drivers without loads left out"

    # The mode's constraints as sign-off's timer held them at this corner, reference registers included, in its
    # units. The parasitics are read again after them, as sign-off does.
    set_cmd_units -time ns -capacitance fF
    read_sdc $::env(COMPARE_CONSTRAINTS)
    set_cmd_units -time ps -capacitance fF

    # Timer settings of sign-off's sessions
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_parasitics
    write_sdc -digits 4 $::env(COMPARE_SDC)
} else {
    read_liberty $::env(COMPARE_LIB)
    read_verilog $::env(COMPARE_WRAPPER)
    link_design $::env(COMPARE_TOP)
    read_sdc $::env(COMPARE_SDC)
}

# Minimum period of each clock from its own register paths
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set period [sta::find_clk_min_period [lindex [get_clocks $clock] 0] 0]
    puts $out [format "compare min_period %s %.3f" $clock [expr {$period * 1e12}]]
}

# Worst path of each port and check; the reports go out whole, for the reader to parse
set clocks [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
foreach port [lsort [lmap port [get_ports *] { get_name $port }]] {
    if {$port in $clocks} continue
    set direction [get_property [get_ports $port] direction]
    if {$direction in {power ground}} continue
    set side [dict get {input -from output -to} $direction]
    foreach {check delay} {setup max hold min} {
        puts $out "compare port $port $direction $check"
        set report [report_text report_checks $side [get_ports $port] -path_delay $delay -format full -digits 3]
        # The timer's own messages go on lines of their own, for the reader to note against the port.
        foreach line [split [string trim $report] \n] {
            if {[regexp {^(\[(WARNING|INFO)|(Warning|Info) \d+:)} $line]} {
                puts $out "compare message $line"
            } else {
                puts $out $line
            }
        }
        puts $out "compare end"
    }
}
close $out
