# outline
# At global route the partition holds 9,711 um2 of cells (scan netlist 8,100 um2, then the tree,
# the hold buffers and repair), which at 58% needs a core of 16,743 um2. At the plan's 1.2:1 that
# is 141.8 x 118.3 um, rounded to whole sites and row pairs.
set core_width 141.804
set core_height 118.26
set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set tap_distance 25
set macro_row_halo 1.08
