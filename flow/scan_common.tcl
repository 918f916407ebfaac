# chains by clock, each at most this long
set chain_clocks {clk_core clk_ch clk_ch clk_ch clk_ch clk_ch}
set chain_limit 4000

# A chain must never end on the first stage of a synchronizer, so each first stage is
# followed by its own second stage, which it already drives. Synthesis numbers a synchronizer's
# flops as one vector, so the stages are told apart by what drives each D.
proc driving_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
proc find_synchronizer_stages {} {
  global first_stages second_stages
  set first_stages [dict create]
  set second_stages [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.*_sync)\.stage} [$inst getName] -> prefix]} continue
    set previous [driving_flop $inst]
    if {$previous ne "NULL" && [string match $prefix.stage* [$previous getName]]} {
      dict set second_stages $previous $inst
    } else {
      dict set first_stages $inst 1
    }
  }
  puts "scan: [dict size $first_stages] synchronizer first stages, [dict size $second_stages] with a second stage"
}

proc first_stage {inst} {
  dict exists $::first_stages $inst
}
proc second_stage {inst} {
  if {[dict exists $::second_stages $inst]} {
    return [dict get $::second_stages $inst]
  }
  return NULL
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The RTL drives scan_out low through a tie and a port buffer. The buffer is kept as the
# port driver and takes the chain's last QN instead.
proc connect_scan_out {port net} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan stitch: $port is not driven by a port buffer"
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $net
}

proc report_chain_header {channel} {
  puts $channel [format "%-6s %-9s %6s %-9s  %-44s %s" chain clock flops scan_out "first flop" "last flop"]
}

# SDFHx1 has only QN, so each flop inverts the shifted bit once
proc report_chain {channel index clock chain} {
  set polarity [expr {[llength $chain] % 2 ? "inverted" : "true"}]
  set line [format "%-6d %-9s %6d %-9s  %-44s %s" $index $clock [llength $chain] $polarity \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $channel $line
  puts $line
}
