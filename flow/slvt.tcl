# SLVT share of the cells, and its bound after each repair
proc counted_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $master] || [string match spare_* [$inst getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc slvt_share {} {
    set cells [counted_cells]
    set slvt 0
    foreach inst $cells { if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt } }
    list $slvt [llength $cells]
}

# SLVT cells with the most setup slack go back to their RVT twins until the share is at the limit. Only cells
# whose every output has slack to spare are taken, so the swap can't open a setup miss.
proc bound_slvt {limit {spare 60}} {
    lassign [slvt_share] slvt total
    set excess [expr {$slvt - int(floor($limit * $total))}]
    puts [format "slvt: %d of %d cells (%.1f%%), limit %.0f%%" $slvt $total [expr {100.0 * $slvt / $total}] [expr {100 * $limit}]]
    if {$excess <= 0} return
    set ranked {}
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} continue
        set twin [$::db findMaster [string range $name 0 end-2]R]
        if {$twin eq "NULL"} continue
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value ne "INF"} { set slack [expr {min($slack, $value)}] }
        }
        if {$slack < $spare} continue
        lappend ranked [list $slack $inst $twin]
    }
    set swapped 0
    foreach item [lsort -real -decreasing -index 0 $ranked] {
        if {$swapped >= $excess} break
        [lindex $item 1] swapMaster [lindex $item 2]
        incr swapped
    }
    lassign [slvt_share] slvt total
    puts [format "slvt: %d cells back to RVT, now %d of %d (%.1f%%)" $swapped $slvt $total [expr {100.0 * $slvt / $total}]]
    if {$slvt > $limit * $total} { error "slvt: share still over [expr {100 * $limit}]% after the swap" }
}
