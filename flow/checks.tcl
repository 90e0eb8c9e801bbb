# Checks that stop the flow: queries that match nothing, unconstrained endpoints, illegal macros, open supplies
set failures {}

# Constraints
foreach query $unmatched_queries { lappend failures "constraint matches nothing: $query" }
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
# The spare flip-flops' clock pins are tied low, so they are the only unclocked register pins allowed. Each warning
# lists its pins below it, and a count that the list doesn't match fails.
set warnings {}
foreach line [split $setup_text \n] {
    if {[regexp {There (?:are|is) (\d+) (.*)\.} $line -> count what]} {
        lappend warnings [list $count $what {}]
    } elseif {[llength $warnings] && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
        lset warnings end 2 [concat [lindex $warnings end 2] [list $pin]]
    }
}
foreach warning $warnings {
    lassign $warning count what pins
    set others [lmap pin $pins { if {[string match spare_*/CLK $pin] && [string match *unclocked* $what]} continue; set pin }]
    if {[llength $pins] != $count} {
        lappend failures "timing setup: $count $what, of which [llength $pins] listed"
    } elseif {[llength $others]} {
        lappend failures "timing setup: [llength $others] $what [lrange $others 0 2]"
    }
}

# Macros: inside the L, on the grid, apart from each other
set notch [list [dbu $notch_x] 0 [dbu $width] [dbu $notch_y]]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [dbu $width] || [$box yMax] > [dbu $height]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$box xMax] > [lindex $notch 0] && [$box yMin] < [lindex $notch 3]} { lappend failures "macro $name lies in the notch" }
    set grid [expr {max(1, [[$db getTech] getManufacturingGrid])}]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies: every supply pin on VDD or VSS
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            incr open_supplies
            if {$open_supplies <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its net" }
        }
    }
}
if {$open_supplies > 5} { lappend failures "[expr {$open_supplies - 5}] more supply pins are open" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "power grid $net: $message" }
}

foreach failure $failures { puts "check failed: $failure" }
if {[llength $failures]} { error "[llength $failures] checks failed" }
puts "checks: constraints, endpoints, macros and supplies pass"
