# Scan stitch by location, after the first global placement
# The last chain takes the pclk flops and the others share the clk flops, so no chain mixes clocks. SDFH has only
# QN, so each chain inverts at every flop; the shift test allows for that.

# Root port of a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order of a group of flops: up the west half and down the east half, so both ends of a chain lie low
proc chain_order {flops} {
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [centre $flop] 0] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]
    set east [lmap item [lrange $by_x $half end] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]
    concat [lmap item [lsort -integer -index 1 $west] { lindex $item 0 }] \
        [lmap item [lsort -integer -decreasing -index 1 $east] { lindex $item 0 }]
}

# Scan flops by clock
set by_clock {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $by_clock $root]} { error "scan stitch: [$inst getName] is clocked from '$root', neither clk nor pclk" }
    dict lappend by_clock $root $inst
}

# Chains: the clk flops in columns of equal count, west to east, and the pclk flops in the last chain
set clk_chains [expr {$scan_chains - 1}]
set clk_flops [lsort -integer -index 1 [lmap flop [dict get $by_clock clk] { list $flop [lindex [centre $flop] 0] }]]
set per_chain [expr {double([llength $clk_flops]) / $clk_chains}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    lappend chains [chain_order [lmap item [lrange $clk_flops $first $last] { lindex $item 0 }]]
}
lappend chains [chain_order [dict get $by_clock pclk]]
if {$scan_pclk_chain != [llength $chains] - 1} { error "scan stitch: the pclk chain must be the last" }

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set stitched 0
set freed {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} { error "scan stitch: chain $chain is empty" }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net [$flop findITerm QN] "[$flop getName]_scan"]
        incr stitched
    }

    # The scan output leaves its tie cell for the chain's last flop.
    set output [$block findBTerm "scan_out\[$chain\]"]
    lappend freed [$output getNet]
    $output disconnect
    $output connect $net
    puts "scan chain $chain: [llength $flops] flops"
}

# Tie cells and buffers that drove only the scan outputs go, the hold buffers that synthesis put there too.
while {[llength $freed]} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend freed [$iterm getNet] }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan stitch: $stitched flops in [llength $chains] chains"
