# Outline of the L from the settings
# The die snaps to two sites across and two rows up, so every row pair and every edge lands on the grid.
proc snap {value step} { expr {round($value / $step) * $step} }
set site_width 0.054
set row_height 0.27
set width [snap $die_width [expr {2 * $site_width}]]
set height [snap $die_height [expr {2 * $row_height}]]
set notch_x [snap [expr {$width * (1 - $notch_width_share)}] [expr {2 * $site_width}]]
set notch_y [snap [expr {$height * $notch_height_share}] [expr {2 * $row_height}]]
