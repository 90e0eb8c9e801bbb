# B0 floorplan: A0's floorplan DEF under B0's netlist, then the scan swap
source flow/setup.tcl
read_verilog $build/synth.v
link_design galaxite_ice
set flow_scan_free 1
source flow/read_constraints.tcl
read_constraints constraints/func.sdc
source flow/query.tcl
source flow/outline.tcl

# A0's floorplan without its netlist
# The copy keeps every section but the nets, and of the components only the placed ones: macros and taps. B0's
# netlist reuses A0's generated names for other cells and nets, so A0's cells and nets must stay out.
set a0_def $::env(A0_FLOORPLAN_DEF)
set floorplan_def $build/a0_floorplan.def
set source [open $a0_def]
set copy [open $floorplan_def w]
set section ""
set statement ""
set components {}
while {[gets $source line] >= 0} {
    if {$section eq ""} {
        if {[regexp {^\s*(COMPONENTS|NETS)\s+\d+\s*;} $line -> section]} continue
        puts $copy $line
        continue
    }
    if {[regexp "^\\s*END $section" $line]} {
        if {$section eq "COMPONENTS"} {
            puts $copy "COMPONENTS [llength $components] ;"
            foreach component $components { puts $copy $component }
            puts $copy "END COMPONENTS"
        }
        set section ""
        continue
    }
    if {$section eq "NETS"} continue
    append statement $line "\n"
    if {![string match "*;*" $line]} continue
    if {[regexp {\+\s*(FIXED|PLACED|COVER)\s} $statement]} { lappend components [string trimright $statement "\n"] }
    set statement ""
}
close $source
close $copy

# Taps, spare cells and the supply nets and pins exist only in A0, so they are made here for the DEF to place and route.
set taps 0
set spares 0
foreach component $components {
    regexp {^\s*-\s+(\S+)\s+(\S+)} $component -> name master
    if {[$block findInst $name] ne "NULL"} continue
    if {[string match spare_* $name]} { incr spares; incr taps -1 }
    set cell [$db findMaster $master]
    if {$cell eq "NULL" || [$cell isBlock]} { error "b0 floorplan: A0 placed $name ($master), which B0's netlist lacks" }
    odb::dbInst_create $block $cell $name
    incr taps
}
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set pin [odb::dbBTerm_create $net $name]
    $pin setIoType INOUT
    $pin setSigType $type
}
read_def -floorplan_initialize $floorplan_def

# Everything A0 placed must be placed here.
set problems {}
set macros 0
foreach component $components {
    regexp {^\s*-\s+(\S+)\s+(\S+)} $component -> name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "FIRM"} { lappend problems "$name not fixed"; continue }
    if {[[$inst getMaster] isBlock]} { incr macros }
}
foreach pin [$block getBTerms] {
    if {[$pin getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend problems "pin [$pin getName] not placed" }
}
foreach name {VDD VSS} {
    set wires 0
    foreach wire [[$block findNet $name] getSWires] { incr wires [llength [$wire getWires]] }
    if {!$wires} { lappend problems "$name has no grid" }
}
if {[llength $problems]} { error "b0 floorplan: [llength $problems] problems: [lrange $problems 0 4]" }
puts "b0 floorplan: $macros macros, $taps taps and $spares spare cells at A0's places, [llength [$block getBTerms]] pins, [llength [$block getRows]] rows"

# Scan swap and A0's spare cells, tied as A0 ties them, before the supply connections
source flow/scan_swap.tcl
source flow/spares.tcl
tie_spares
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_zones

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
