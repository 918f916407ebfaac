# outline
# The first routed partition held 9,845 um2 of cells and taps (59.0% of 16,770 um2), and port
# buffers and slew repair add about 100 um2, so 58% needs a core of 17,155 um2. At the plan's 1.2:1
# that is 143.5 x 119.9 um, rounded to whole sites and row pairs.
# Run K01E held 10,085 um2 of cells and taps, 58.61% of that core, after its gate copies and
# the post-route ECO. The die stays as it was, since the top is built around it, and the core
# reaches to 0.54 um (two rows) of its edge: 144.6 x 121.0 um, 17,492 um2, where K01E's cells
# would fill 57.65%.
set die_width 145.692
set die_height 122.04
set core_margin 0.54
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set tap_distance 25
set macro_row_halo 1.08
