# Spare cells: one cluster of the plan's mix at each point of a grid over the outline, before global placement
#
# A cluster is a small block of rows that lies as near its grid point as the rows, macros and taps allow. Its cells
# are FIRM, do-not-touch and named spare_cNN_FUNCTION_K, and every input is tied low by the cluster's own tie cell,
# the clock pins of the spare flip-flops too, so that no spare is a clock sink, a scan flop or a timing endpoint.

proc spare_name {cluster master index} {
    set function [string tolower [lindex [split $master _] 0]]
    format "spare_c%02d_%s_%d" $cluster $function $index
}

# Grid points of the rule, numbered west to east and south to north, none in the notch
proc spare_points {} {
    global width height notch_x notch_y spare_columns spare_rows
    set points {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            set x [expr {($column + 0.5) * $width / $spare_columns}]
            set y [expr {($row + 0.5) * $height / $spare_rows}]
            if {$x > $notch_x && $y < $notch_y} continue
            lappend points [list $x $y]
        }
    }
    return $points
}

# The mix split over the block's rows, widest cells first, each to the row with the least width so far
proc spare_block {} {
    global db spare_mix spare_tie spare_block_rows
    set cells {}
    dict for {master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} { lappend cells [list $master $index] }
    }
    lappend cells [list $spare_tie tie]
    set ranked [lsort -real -decreasing -index 2 [lmap cell $cells {
        list {*}$cell [microns [[$db findMaster [lindex $cell 0]] getWidth]]
    }]]
    set rows [lrepeat $spare_block_rows {}]
    set widths [lrepeat $spare_block_rows 0.0]
    foreach cell $ranked {
        set least 0
        for {set row 1} {$row < $spare_block_rows} {incr row} {
            if {[lindex $widths $row] < [lindex $widths $least]} { set least $row }
        }
        lset rows $least [concat [lindex $rows $least] [list $cell]]
        lset widths $least [expr {[lindex $widths $least] + [lindex $cell 2]}]
    }
    list $rows $widths
}

# Free stretches of each row, with every placed instance taken out: {y {{x0 x1} ...}} in um. The ingress strip
# under the west pins is kept for the ingress registers, as the floorplan keeps it, so no cluster goes there.
proc free_rows {} {
    global block core_margin ingress_strip notch_y
    set stretches {}
    set occupied [list [list 0 0 [expr {$core_margin + $ingress_strip}] $notch_y]]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend occupied [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [microns [$box yMin]]
        set y1 [microns [$box yMax]]
        set pieces [list [list [microns [$box xMin]] [microns [$box xMax]]]]
        foreach item $occupied {
            lassign $item ox0 oy0 ox1 oy1
            if {$oy1 <= $y0 + 1e-6 || $oy0 >= $y1 - 1e-6} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece a b
                if {$ox1 <= $a || $ox0 >= $b} { lappend cut $piece; continue }
                if {$ox0 > $a} { lappend cut [list $a $ox0] }
                if {$ox1 < $b} { lappend cut [list $ox1 $b] }
            }
            set pieces $cut
        }
        dict lappend stretches [format %.3f $y0] {*}$pieces
    }
    return $stretches
}

# Left edges at which a block row of the given width fits in one row: {{a b} ...}, on the site grid
proc fits {stretches y width} {
    global site_width core_margin
    set key [format %.3f $y]
    if {![dict exists $stretches $key]} { return {} }
    set ranges {}
    foreach piece [dict get $stretches $key] {
        lassign $piece a b
        set a [expr {$core_margin + ceil(($a - $core_margin) / $site_width - 1e-6) * $site_width}]
        set b [expr {$b - $width}]
        if {$b >= $a - 1e-6} { lappend ranges [list $a $b] }
    }
    return $ranges
}

proc intersect {ranges others} {
    set result {}
    foreach r $ranges {
        foreach o $others {
            set a [expr {max([lindex $r 0], [lindex $o 0])}]
            set b [expr {min([lindex $r 1], [lindex $o 1])}]
            if {$b >= $a - 1e-6} { lappend result [list $a $b] }
        }
    }
    return $result
}

proc place_spares {} {
    global block db row_height site_width
    lassign [spare_block] block_rows block_widths
    set widest [tcl::mathfunc::max {*}$block_widths]
    set count [llength $block_rows]
    set stretches [free_rows]
    set row_ys [lsort -real [lmap key [dict keys $stretches] { expr {double($key)} }]]
    set cluster 0
    set placed 0
    foreach point [spare_points] {
        lassign $point px py
        incr cluster

        # The nearest left edge and bottom row at which every block row fits
        set best {}
        foreach y $row_ys {
            set ranges {{-1e9 1e9}}
            for {set row 0} {$row < $count && [llength $ranges]} {incr row} {
                set ranges [intersect $ranges [fits $stretches [expr {$y + $row * $row_height}] [lindex $block_widths $row]]]
            }
            foreach range $ranges {
                lassign $range a b
                set x [expr {min(max($px - $widest / 2, $a), $b)}]
                set x [expr {$a + round(($x - $a) / $site_width) * $site_width}]
                if {$x > $b + 1e-6} { set x [expr {$x - $site_width}] }
                set distance [expr {abs($x + $widest / 2 - $px) + abs($y + $count * $row_height / 2 - $py)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
            }
        }
        if {$best eq ""} { error "spares: no room for cluster $cluster near $px $py" }
        lassign $best distance x0 y0

        # Cells left to right in each block row, in the row's own orientation
        for {set row 0} {$row < $count} {incr row} {
            set y [expr {$y0 + $row * $row_height}]
            set orientation ""
            foreach dbrow [$block getRows] {
                if {abs([microns [[$dbrow getBBox] yMin]] - $y) < 1e-4} { set orientation [$dbrow getOrient]; break }
            }
            set x $x0
            foreach cell [lindex $block_rows $row] {
                lassign $cell master index width
                set name [expr {$index eq "tie" ? [format "spare_c%02d_tie" $cluster] : [spare_name $cluster $master $index]}]
                set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                $inst setOrient $orientation
                $inst setLocation [dbu $x] [dbu $y]
                $inst setPlacementStatus FIRM
                set x [expr {$x + $width}]
                incr placed
            }
        }
        puts [format "spares: cluster %02d at %.2f %.2f, %.2f um from its point %.1f %.1f" $cluster $x0 $y0 $distance $px $py]

        # Taken sites leave the free stretches
        for {set row 0} {$row < $count} {incr row} {
            set key [format %.3f [expr {$y0 + $row * $row_height}]]
            set x1 [expr {$x0 + [lindex $block_widths $row]}]
            set pieces {}
            foreach piece [dict get $stretches $key] {
                lassign $piece a b
                if {$x1 <= $a || $x0 >= $b} { lappend pieces $piece; continue }
                if {$x0 > $a} { lappend pieces [list $a $x0] }
                if {$x1 < $b} { lappend pieces [list $x1 $b] }
            }
            dict set stretches $key $pieces
        }
    }
    puts "spares: $placed cells in $cluster clusters"

    # Reach: the farthest point of the rows from its nearest cluster, along x and y, on a 1 um grid
    set centres {}
    foreach inst [$block getInsts] {
        if {![string match spare_c*_tie [$inst getName]]} continue
        set box [$inst getBBox]
        lappend centres [list [microns [$box xMin]] [microns [$box yMin]]]
    }
    set worst 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [microns [$box yMin]]
        if {round($y / $row_height) % 4} continue
        for {set x [microns [$box xMin]]} {$x <= [microns [$box xMax]]} {set x [expr {$x + 1.0}]} {
            set nearest 1e9
            foreach centre $centres {
                set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
            }
            set worst [expr {max($worst, $nearest)}]
        }
    }
    puts [format "spares: every point of the rows within %.1f um of a cluster" $worst]
}

# Every input of every spare on its cluster's tie-low net; spares and tie nets do-not-touch
proc tie_spares {} {
    global block spare_tie
    set clusters 0
    set pins 0
    foreach tie [lsort [lmap inst [$block getInsts] { if {![string match spare_c*_tie [$inst getName]]} continue; set inst }]] {
        regexp {^spare_c(\d+)_tie$} [$tie getName] -> cluster
        if {[[$tie getMaster] getName] ne $spare_tie} { error "spares: [$tie getName] is not a $spare_tie" }
        set net [odb::dbNet_create $block "spare_c${cluster}_low"]
        [$tie findITerm L] connect $net
        foreach inst [$block getInsts] {
            if {![string match "spare_c${cluster}_*" [$inst getName]] || $inst eq $tie} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm connect $net
                incr pins
            }
            $inst setDoNotTouch 1
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr clusters
    }
    if {!$clusters} { error "spares: no spare cluster to tie" }
    puts "spares: $pins inputs tied low in $clusters clusters"
}
