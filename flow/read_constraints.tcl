# Reads an SDC and keeps every object query in it that found nothing, for the stage's checks
set unmatched_queries {}
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {file} {
    foreach command $::object_queries {
        rename ::$command ::plain_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [list ::plain_COMMAND {*}$args]]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched_queries "COMMAND $args" }
            return $found
        }]
    }
    try {
        read_sdc $file
    } finally {
        foreach command $::object_queries {
            rename ::$command {}
            rename ::plain_$command ::$command
        }
    }
}
