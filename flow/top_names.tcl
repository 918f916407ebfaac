source flow/common.tcl

read_db $out/route.odb

# The tree's nets carry their driver's name (clk_ch0_root, clk_split_sram), which a netlist
# reader takes as one object and a SPEF reader as an instance pin, so those nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed: $renamed"
write_db $out/route_named.odb
