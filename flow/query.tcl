# Queries shared by the layout stages
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::dbu)} }
proc microns {value} { expr {double($value) / $::dbu} }

proc instances_of {master {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] { if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr count } }
    return $count
}

# Width in which every pin of a macro edge can turn onto a vertical M3 or M5 track at the settings' occupancy
proc channel_width {master} {
    set tracks_per_um [expr {1 / 0.036 + 1 / 0.048}]
    snap [expr {[signal_pins $master] / ($::macro_track_share * $tracks_per_um)}] 0.108
}

proc is_filler {master} { regexp {^(FILLER|DECAP)} [$master getName] }

# Zones of the floorplan drawing, found from the placed macros: {name x0 y0 x1 y1} in um
proc zones {} {
    global width height notch_x notch_y two_port_master single_port_master key_macro_pattern macro_row_halo
    set cluster_east 0
    foreach inst [instances_of $two_port_master] { set cluster_east [expr {max($cluster_east, [microns [[$inst getBBox] xMax]])}] }
    set buffers_east 0
    foreach inst [instances_of $single_port_master] {
        if {[string match $key_macro_pattern [$inst getName]]} continue
        set buffers_east [expr {max($buffers_east, [microns [[$inst getBBox] xMax]])}]
    }
    set split_north [expr {$cluster_east + $macro_row_halo}]
    set split_south [expr {$buffers_east + [channel_width [$::db findMaster $single_port_master]]}]
    list [list two_port_cluster 0 $notch_y $split_north $height] [list key_tier $split_north $notch_y $width $height] \
        [list payload_buffers 0 0 $split_south $notch_y] [list framer $split_south 0 $notch_x $notch_y]
}

# Standard-cell density of each zone: cells (taps in, fill and decap out) over the rows that lie in it
proc zone_densities {{with_spares 1}} {
    set result {}
    foreach zone [zones] {
        lassign $zone name x0 y0 x1 y1
        set free 0.0
        foreach row [$::block getRows] {
            set box [$row getBBox]
            set overlap_x [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
            set overlap_y [expr {min($y1, [microns [$box yMax]]) - max($y0, [microns [$box yMin]])}]
            if {$overlap_x > 0 && $overlap_y > 0} { set free [expr {$free + $overlap_x * $overlap_y}] }
        }
        set used 0.0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [is_filler $master] || ![$inst isPlaced]} continue
            if {!$with_spares && [string match spare_* [$inst getName]]} continue
            set box [$inst getBBox]
            set cx [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set cy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            }
        }
        lappend result [list $name $free $used [expr {$free > 0 ? $used / $free : 0}]]
    }
    return $result
}

proc report_zones {} {
    puts [format "%-18s %10s %10s %8s" zone "rows um2" "cells um2" density]
    foreach zone [zone_densities] {
        lassign $zone name free used density
        puts [format "%-18s %10.1f %10.1f %7.1f%%" $name $free $used [expr {100 * $density}]]
    }
}

# Clock arrival of a pin at a corner: the rising edge of clk, midway between early and late
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}
