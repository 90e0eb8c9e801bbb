# Scan swap: every rising-edge flop but the synchronizers' becomes its scan twin

# Synchronizers stay modules of their own in the synthesized netlist, so their flops are found by the instance
# path of each sync_2ff and reset_sync.
set synchronizers {}
set netlist [open $build/synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\(} $line -> module instance]} {
        foreach pattern $synchronizer_modules { if {[string match $pattern $module]} { lappend synchronizers $instance/ } }
    }
}
close $netlist
if {![llength $synchronizers]} { error "scan swap: no synchronizer found in the netlist" }

proc in_synchronizer {inst} {
    set name [$inst getName]
    foreach prefix $::synchronizers { if {[string first $prefix $name] == 0} { return 1 } }
    return 0
}

set scan_twins {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_enable [$block findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]]
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    if {[in_synchronizer $inst]} { incr skipped; continue }

    # The twin has more pins, so the flop is made anew under its own name.
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$twin findITerm $pin] connect $net } }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $skipped synchronizer flops left plain"

# Clock gates: synthesis ties each test enable low, and shift must clock every flop, so each SE moves to scan_en.
set tied {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && $net ne $scan_enable} { dict set tied [$net getName] $net }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
if {!$gates} { error "scan swap: no clock gate found" }

# Tie cells left with no load go.
set removed 0
dict for {name net} $tied {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads } }
    if {$loads} continue
    foreach driver $drivers {
        if {[regexp {^TIE} [[$driver getMaster] getName]] && [llength [$driver getITerms]] <= 3} {
            odb::dbInst_destroy $driver
            incr removed
        }
    }
    odb::dbNet_destroy $net
}
puts "scan swap: $gates clock gates take scan_en as test enable, $removed tie cells removed"

# Flops of other kinds would stay off the chains unseen, so they stop the flow.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![in_synchronizer $inst]} {
        error "scan swap: [$inst getName] ($master_name) has no scan twin"
    }
}
