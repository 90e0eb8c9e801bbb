# Power of a routed build at TT from simulated switching activity
# Inputs from the environment: POWER_DEF, POWER_SPEF, POWER_ACTIVITY (SAIF), POWER_ACTIVITY_PINS (the pins that
# the SAIF leaves out), POWER_SCOPE (the block's instance in the SAIF), POWER_REPORT (report file to write).
source flow/libraries.tcl

foreach variable {POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_ACTIVITY_PINS POWER_SCOPE POWER_REPORT} {
    if {![info exists ::env($variable)]} {
        puts "own_power: $variable is not set"
        exit 1
    }
}

# Views at TT
foreach lib [concat [asap7_libs RVT TT] [asap7_libs SLVT TT] $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(POWER_DEF)

# Parasitics
# The extraction names hierarchy with '|', and the netlist has flat names that hold '/', so the reader is told
# the file's divider for the time of the read.
set spef_header [open $::env(POWER_SPEF)]
set divider /
while {[gets $spef_header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $spef_header
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# Functional mode
# The clock tree is routed, so its arrivals and slews are propagated rather than ideal.
source constraints/func.sdc
set_propagated_clock [all_clocks]

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# The SAIF reader stops at names that hold '/', so those cells' pins come from their own table. The DEF keeps
# such a name whole, so the pin is found by it as written. A pin that the clock or a constant drives keeps that
# activity, as the SAIF's pins do.
set clock [get_clocks clk]
set table [open $::env(POWER_ACTIVITY_PINS)]
set moved 0
set kept 0
set inside 0
set given {}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line instance port activity duty density
    if {[llength [get_cells -quiet $instance]] != 1} {
        puts "own_power: cell $instance not found"
        exit 1
    }
    # The cell models' own wires come with their ports, and no pin answers to them.
    set pin [get_pins -quiet $instance/$port]
    if {[llength $pin] != 1} {
        incr inside
        continue
    }
    set_power_activity -pins $pin -activity $activity -duty $duty -clock $clock
    lappend given $pin $density
}
close $table

# Read back once all are set, since each reading after a change propagates the activity anew
foreach {pin density} $given {
    lassign [get_property $pin activity] density_set duty_set origin
    if {$origin ne "user"} {
        incr kept
        continue
    }
    if {abs($density_set - $density) > 1e-3 * $density + 1.0} {
        puts "own_power: [get_full_name $pin] was given $density transitions/s and holds $density_set"
        exit 1
    }
    incr moved
}
puts "own_power: $moved pins set from the table, $kept kept by the clock or a constant, $inside model wires left out"

set report [open $::env(POWER_REPORT) w]
puts $report "def $::env(POWER_DEF)"
puts $report "spef $::env(POWER_SPEF)"
puts $report "activity $::env(POWER_ACTIVITY)"
puts $report "pins from the table $moved, kept by the clock or a constant $kept, model wires left out $inside"
close $report
report_activity_annotation >> $::env(POWER_REPORT)
report_power -digits 6 >> $::env(POWER_REPORT)

# Each SRAM
foreach master $macro_masters {
    set report [open $::env(POWER_REPORT) a]
    puts $report "macro $master"
    close $report
    report_power -instances [get_cells * -filter "ref_name == $master"] -digits 6 >> $::env(POWER_REPORT)
}
puts "own_power: report in $::env(POWER_REPORT)"
