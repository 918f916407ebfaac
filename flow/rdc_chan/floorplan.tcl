# outline
# Synthesis gives 6,698 um2 of cells at OUTSTANDING 48 (33,133 cells, 16,490 flops). The scan swap
# adds 0.073 um2 a flop and a tie per 16 flops (1,247 um2), and the tree, the port buffers and
# repair take another 10%: 8,740 um2, which at 58% needs a core of 15,070 um2. At the plan's
# 1.2:1 that is 134.6 x 111.8 um, rounded to whole sites and row pairs.
set core_width 134.622
set core_height 111.78
set core_margin 1.08
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set tap_distance 25
set macro_row_halo 1.08
