# Views of the routed block for the chip's top level, one session a step (VIEWS_STEP)
source flow/libraries.tcl
source flow/settings.tcl
set build $::env(BUILD_DIR)
set views $build/views
set step $::env(VIEWS_STEP)
file mkdir $views/work

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Layout: abstract and netlist; the parasitics come from flow/views_spef.tcl
if {$step eq "layout"} {
    read_db $build/final.odb
    set design_name [[ord::get_db_block] getName]
    write_abstract_lef -bloat_occupied_layers $views/work/abstract.lef
    write_verilog $views/$design_name.v
    exit
}

# Corners
# A model session loads its own corner alone. With ss and ff loaded together, A0's fast model took the slow
# corner's minimum period (916 ps for 530), and views made so can hide hold misses at the top.
set mode $::env(VIEWS_MODE)
if {$step eq "model"} {
    set corners [list $::env(VIEWS_CORNER)]
} else {
    set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach lib [concat [asap7_libs RVT $kit_corner] [asap7_libs SLVT $kit_corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
puts "views: corners in this session: [lmap loaded [sta::corners] { $loaded name }]"

read_db $build/final.odb
set block [ord::get_db_block]
set design_name [$block getName]
read_spef $views/$design_name.spef

# Every driver with a load must have its parasitics from the SPEF; unread inputs and unused outputs have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    puts "views: annotation report not read"
    exit 1
}
set loaded {}
foreach driver [split [string trim $listed] \n] {
    set driver [string trim $driver]
    set bterm [$block findBTerm $driver]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set slash [string last / $driver]
        set inst [$block findInst [string range $driver 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            puts "views: unannotated driver $driver not found"
            exit 1
        }
        set net [[$inst findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loaded $driver; break } }
}
if {$partial > 0 || [llength $loaded]} {
    puts "views: [llength $loaded] drivers with loads and $partial partly without parasitics: [lrange $loaded 0 9]"
    exit 1
}
puts "views: parasitics on every loaded driver, $count drivers without loads left out"

# Constraints
# The models are written from a copy of the mode's SDC without set_driving_cell, so that no arc counts the driver
# of the clock port. The top brings its own drivers.
set constraints constraints/$mode.sdc
if {$step eq "model"} {
    set source [open $constraints]
    set lines [split [read $source] \n]
    close $source
    set copy $views/work/${mode}_no_driver.sdc
    set target [open $copy w]
    set continued 0
    set dropped 0
    foreach line $lines {
        set driver [string match "set_driving_cell*" [string trimleft $line]]
        if {$driver} { incr dropped }
        if {!$driver && !$continued} { puts $target $line }
        set continued [expr {($driver || $continued) && [string index $line end] eq "\\"}]
    }
    close $target
    puts "views: $dropped set_driving_cell lines left out of $constraints"
    set constraints $copy
}
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_constraints $constraints
set_propagated_clock [all_clocks]
if {[llength $unmatched_queries]} {
    puts "views: queries in $constraints found nothing: [join $unmatched_queries {; }]"
    exit 1
}

# Constraints of the mode as the top reads them, with every reference pin and port resolved
if {$step eq "sdc"} {
    write_sdc -digits 4 $views/${design_name}_$mode.sdc
    exit
}

# Timing model
set corner [lindex $corners 0]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
write_timing_model -corner $corner -library_name ${design_name}_${mode}_$corner -cell_name $design_name \
    $views/${design_name}_${mode}_$corner.lib
