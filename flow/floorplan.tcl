# Floorplan: outline, macros, taps, pins, scan swap and power grid
source flow/setup.tcl
read_verilog $build/synth.v
link_design galaxite_ice
set flow_scan_free 1
source flow/read_constraints.tcl
read_constraints constraints/func.sdc

source flow/query.tcl
source flow/outline.tcl

# Outline
set m $core_margin
set die_polygon [list 0 0 $notch_x 0 $notch_x $notch_y $width $notch_y $width $height 0 $height]
set core_polygon [list $m $m [expr {$notch_x - $m}] $m [expr {$notch_x - $m}] [expr {$notch_y + $m}] \
    [expr {$width - $m}] [expr {$notch_y + $m}] [expr {$width - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl
puts "outline: bounding box $width x $height um, notch from x $notch_x and below y $notch_y"

# Macro sizes and channels
set two_port [$db findMaster $two_port_master]
set single_port [$db findMaster $single_port_master]
set two_port_width [microns [$two_port getWidth]]
set two_port_height [microns [$two_port getHeight]]
set single_port_width [microns [$single_port getWidth]]
set single_port_height [microns [$single_port getHeight]]
set two_port_channel [channel_width $two_port]
set single_port_channel [channel_width $single_port]
set gap [expr {2 * $macro_row_halo}]
puts "channels: $two_port_master [signal_pins $two_port] pins, $two_port_channel um; $single_port_master [signal_pins $single_port] pins, $single_port_channel um"

# Macro groups by query
set table_banks [instances_of $two_port_master $table_bank_pattern]
set windows [lmap inst [instances_of $two_port_master] { if {[string match $table_bank_pattern [$inst getName]]} continue; set inst }]
set key_macros [instances_of $single_port_master $key_macro_pattern]
set buffers [lmap inst [instances_of $single_port_master] { if {[string match $key_macro_pattern [$inst getName]]} continue; set inst }]
foreach {group count} [list table_banks 4 windows 8 key_macros 4 buffers 4] {
    if {[llength [set $group]] != $count} { error "floorplan: found [llength [set $group]] $group, expected $count" }
}
# Macro pins lie on M4 at 0.012 um past a multiple of 0.048 from the macro's origin, as the M4 tracks do from the
# die's, so the origin goes on the 0.048 um grid or the router finds no way into the pins. The pins are 0.024 um
# wide at the macro's edge. A turned macro on the grid of two sites has no M3 or M5 track through them, and the
# router enters them along M4 from the channel. An unturned one would have an M3 track through each pin, and the
# router then left markers against the macro's M4 obstruction, so its origin goes 0.128 um past a multiple of
# 0.144 um, where its pins sit between the tracks as a turned macro's do.
proc place {inst x y orientation} {
    if {$orientation eq "R0"} {
        set x [expr {0.128 + ceil(($x - 0.128) / 0.144 - 1e-6) * 0.144}]
    } else {
        set x [expr {ceil($x / 0.108 - 1e-6) * 0.108}]
    }
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Payload buffers on the south edge, pins east toward the framer
# The ingress logic keeps a strip along the west edge under its pins. The raw ring comes first, nearest ingress.
set buffers [concat [lmap inst $buffers { if {![string match $raw_buffer_pattern [$inst getName]]} continue; set inst }] \
    [lmap inst $buffers { if {[string match $raw_buffer_pattern [$inst getName]]} continue; set inst }]]
set x [expr {$m + $ingress_strip}]
foreach inst $buffers {
    place $inst $x $m MY
    set buffers_east [microns [[$inst getBBox] xMax]]
    set x [expr {$buffers_east + $single_port_channel}]
}

# Key tier on the north edge, each round unit in the channel at its macro's pins
# The second macro's pin channel opens onto the notch's inside corner, where the egress pins of the north notch
# edge come in. The tier must stay clear of the payload buffers' columns, since two 84 um macros can't share one.
set key_y [expr {$height - $m - $single_port_height}]
set pitch [expr {$single_port_width + $single_port_channel}]
set key_x [expr {$notch_x - $m - $single_port_width - $pitch}]
if {$key_x < $buffers_east + $gap} {
    error "floorplan: key tier at x $key_x overlaps the payload buffers' columns (to x $buffers_east); widen the outline"
}
set key_macro_x {}
foreach inst $key_macros {
    place $inst $key_x $key_y MY
    lappend key_macro_x [microns [[$inst getBBox] xMin]]
    set key_x [expr {[microns [[$inst getBBox] xMax]] + $single_port_channel}]
}
set key_east [expr {$key_x - $single_port_channel}]
if {$key_x > $width - $m} { error "floorplan: key tier ends at x $key_x, past the core" }
set key_west [lindex $key_macro_x 0]

# Two-port cluster in the north-west, two macros high
# Three channels, each between two columns whose pins face it: lanes 0 and 1, then the table banks, then lanes 2
# and 3, so every lane lies within a channel of the banks and of lz_advance between them.
set top_y [expr {$height - $m - $two_port_height}]
set top_y [expr {floor($top_y / $row_height + 1e-6) * $row_height}]
set bottom_y [expr {$top_y - $gap - $two_port_height}]
set x $m
set columns [list [lrange $windows 0 3] $table_banks [lrange $windows 4 7]]
foreach group $columns {
    lassign $group west_bottom west_top east_bottom east_top
    place $west_bottom $x $bottom_y MY
    place $west_top $x $top_y MY
    set x [expr {[microns [[$west_top getBBox] xMax]] + 2 * $two_port_channel}]
    place $east_bottom $x $bottom_y R0
    place $east_top $x $top_y R0
    set x [expr {[microns [[$east_top getBBox] xMax]] + $gap}]
}
set cluster_east [expr {$x - $gap}]
if {$cluster_east + $gap > $key_west} { error "floorplan: two-port cluster ends at x $cluster_east, into the key tier at $key_west" }
if {$bottom_y < $single_port_height + $m + $gap} { error "floorplan: two-port cluster reaches down into the payload buffers" }
puts [format "macros: cluster x %.2f to %.2f, y %.2f up; buffers to x %.2f; key tier x %.2f to %.2f, y %.2f up" \
    $m $cluster_east $bottom_y $buffers_east $key_west $key_east $key_y]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Pins
# Each group is spread evenly over its stretch of an edge, on the pin layer's tracks.
proc track {value offset pitch} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }
proc place_pin_row {names edge from to} {
    global pin_layer_horizontal pin_layer_vertical height notch_x notch_y
    set ports {}
    foreach name $names { foreach port [get_ports $name] { lappend ports [get_full_name $port] } }
    set step [expr {($to - $from) / double([llength $ports])}]
    set at [expr {$from + $step / 2}]

    # A pin is placed by its centre, half its length inside the die's edge. The router takes the notch for an
    # obstruction that reaches 1 nm into the die, and a pin end facing it needs the 0.04 um end-to-end space of
    # M4 and M5, so the pins on the notch's edges stand 0.048 um in.
    set half 0.096
    set notch_half [expr {$half + 0.048}]
    foreach port $ports {
        switch $edge {
            west { set layer $pin_layer_horizontal; set location [list $half [track $at 0.012 0.048]] }
            north { set layer $pin_layer_vertical; set location [list [track $at 0.012 0.048] [expr {$height - $half}]] }
            south { set layer $pin_layer_vertical; set location [list [track $at 0.012 0.048] $half] }
            notch_west { set layer $pin_layer_horizontal; set location [list [expr {$notch_x - $notch_half}] [track $at 0.012 0.048]] }
            notch_north { set layer $pin_layer_vertical; set location [list [track $at 0.012 0.048] [expr {$notch_y + $notch_half}]] }
        }
        set size [expr {$layer eq $pin_layer_horizontal ? {0.192 0.024} : {0.024 0.192}}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
        set at [expr {$at + $step}]
    }
}

# Ingress on the west edge beside the payload buffers
place_pin_row {ingress_valid ingress_ready ingress_first ingress_last ingress_clear ingress_sa[*] ingress_keep[*] ingress_data[*]} \
    west [expr {$m + 2}] [expr {$m + $single_port_height}]

# Egress on both notch edges, nearest the inside corner
set egress_corner_pins {egress_valid egress_ready egress_first egress_last egress_keep[*] egress_error egress_data[63:32]}
place_pin_row $egress_corner_pins notch_west [expr {$notch_y - 40}] [expr {$notch_y - 1}]
place_pin_row {egress_data[31:0]} notch_north [expr {$notch_x + 1}] [expr {$notch_x + $single_port_channel - 1}]

# APB on the north edge over the two-port cluster
place_pin_row {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr apb_irq} \
    north [expr {$m + 4}] [expr {$cluster_east - 4}]

# Clock, reset and scan on the south edge, between the payload buffers and the notch
set south_from [expr {$buffers_east + $single_port_channel}]
set south_to [expr {$notch_x - $m}]
set south_middle [expr {($south_from + $south_to) / 2}]
place_pin_row {scan_in[*]} south $south_from [expr {$south_middle - 2}]
place_pin_row {clk rst_n scan_en test_mode} south [expr {$south_middle - 2}] [expr {$south_middle + 2}]
place_pin_row {scan_out[*]} south [expr {$south_middle + 2}] $south_to

source flow/scan_swap.tcl

# Spare cells, ahead of the supply connections
source flow/spares.tcl
place_spares
tie_spares

source flow/power.tcl

# Zones
report_zones

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
