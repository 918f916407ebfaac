# outline
# The first routed partition held 9,845 um2 of cells and taps (59.0% of 16,770 um2), and port
# buffers and slew repair add about 100 um2, so 58% needs a core of 17,155 um2. At the plan's 1.2:1
# that is 143.5 x 119.9 um, rounded to whole sites and row pairs.
set core_width 143.532
set core_height 119.88
set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set tap_distance 25
set macro_row_halo 1.08
