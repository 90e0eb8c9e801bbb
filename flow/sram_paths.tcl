# Worst slack of the paths out of and into each SRAM on a routed DEF, with sign-off's parasitics of one corner
source flow/setup.tcl
read_def $::env(PATHS_DEF)
set corner $::env(PATHS_CORNER)
read_spef -corner $corner $::env(PATHS_SPEF)
set flow_scan_free 1
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc worst {args} {
    with_output_to_variable text { report_checks {*}$args -scene $::corner -format end -digits 1 -group_path_count 1 }
    if {[regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return none
}

# Each macro's outputs launch the read paths, its inputs end the write paths.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    puts [format "paths %s %-58s read %7s write %7s hold %7s" $corner $name [worst -path_delay max -through $outputs] \
        [worst -path_delay max -to $inputs] [worst -path_delay min -to $inputs]]
}
