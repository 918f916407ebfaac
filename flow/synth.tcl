yosys -import

source flow/platform.tcl
source flow/$::env(LEVEL)/synth.tcl
set out $::env(LEVEL_DIR)

# cells and SRAMs as black boxes
set libs [concat [cell_libs SS] $macro_libs]
foreach lib $libs {
  read_liberty -lib $lib
}

# elaboration
set slang_args [list --top $synth_top --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
set params $synth_params
if {[info exists ::env(SYNTH_PARAMS)]} {
  set params [dict merge $params $::env(SYNTH_PARAMS)]
}
dict for {name value} $params {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $synth_top

# Memories that synth would widen first (the 4-bit x 3-stage channel reset synchronizer) are
# mapped to registers word by word, so that each flop keeps its array element's name.
if {[info exists map_memories_early] && $map_memories_early} {
  yosys proc
  memory_collect
  memory_map
}

# adders go to ABC as plain logic, as a Kogge-Stone carry tree
synth -flatten -top $synth_top -noabc -extra-map +/choices/kogge-stone.v

# A register that a port steers within the cycle keeps its enable as a mux in front of each
# flop, since a clock gate's enable is checked at the gate's clock, which runs well ahead of the leaves.
foreach enable $port_steered_enables {
  select -assert-min 1 w:$enable %co1 t:\$_DFFE_* %i
  select -count w:$enable %co1 t:\$_DFFE_* %i
  dffunmap -ce-only w:$enable %co1 t:\$_DFFE_* %i
}

# one gate per word of every register array with a write enable
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_bits

# registers keep their RTL names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [flop_lib SS] {*}$dont_use_args
opt

set liberty_args {}
foreach lib [cell_libs SS] {
  lappend liberty_args -liberty $lib
}
set macro_liberty_args {}
foreach lib $macro_libs {
  lappend macro_liberty_args -liberty $lib
}
# ABC keeps one cell per function, so logic maps to LVT, and RVT and SLVT are left to repair,
# which holds SLVT far under its share of the cells
abc -D $abc_delay_ps {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_hi_cell H -locell {*}$tie_lo_cell L
insbuf -buf {*}$buffer_cell A Y

# partitions are instantiated at their defaults, and the netlist reader takes no parameters
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $dump]] {
    setparam -unset [string range $name 11 end] t:$module
  }
}

check -assert -mapped
tee -q -o $out/synth_cells.txt stat {*}$liberty_args {*}$macro_liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# cell counts
set counts [dict create total 0 flops 0 logic 0 buffers 0 ties 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
set area 0.0
set file [open $out/synth_cells.txt]
set in_cells 0
foreach line [split [read $file] \n] {
  if {[regexp {Chip area for (?:top )?module '\\?[^']+': ([0-9.]+)} $line -> value]} {
    set area $value
  }
  if {[regexp {^\s+[0-9]+\s+\S+\s+cells$} $line]} {
    set in_cells 1
    continue
  }
  if {!$in_cells || ![regexp {^\s+([0-9]+)\s+\S+\s+(\S+)$} $line -> count type]} {
    set in_cells 0
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> vt]} {
    dict incr counts $vt $count
    dict incr counts total $count
    switch -glob $type {
      DFF* - SDF* { dict incr counts flops $count }
      ICG* { dict incr counts clock_gates $count }
      BUF* - HB* { dict incr counts buffers $count }
      TIE* { dict incr counts ties $count }
      default { dict incr counts logic $count }
    }
  } else {
    dict incr counts macros $count
  }
}
close $file
set report [open $out/synth_stat.txt w]
puts $report "level $::env(LEVEL) params {$params}"
dict for {key value} $counts {
  puts $report [format "%-12s %d" $key $value]
}
puts $report [format "%-12s %.1f" area_um2 $area]
puts $report [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts total])}]]
close $report
