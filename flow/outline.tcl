# Outline of the L from the settings
# The die snaps to two sites across and two rows up, so every row pair and every edge lands on the grid.
proc snap {value step} { expr {round($value / $step) * $step} }
set site_width 0.054
set row_height 0.27
set width [snap $die_width [expr {2 * $site_width}]]
set height [snap $die_height [expr {2 * $row_height}]]
# The notch snaps outward, so the MAC and PCS keep at least their share of each side.
set notch_x [expr {floor($width * (1 - $notch_width_share) / (2 * $site_width) + 1e-9) * 2 * $site_width}]
set notch_y [expr {ceil($height * $notch_height_share / (2 * $row_height) - 1e-9) * 2 * $row_height}]
