# rails on M1 and M2, straps on M5 to M7 and a feed mesh on M8 and M9, whose straps are the supply pins
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5

# Where the M6 pitch leaves more than a third of a pitch of rows at the north edge, which holds the
# clk_core root and its gates, one more pair goes in the middle of that strip, and M7 reaches it.
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {[$core dy] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set last_pair [expr {0.5 + floor(($core_height - 0.5) / 10.8) * 10.8}]
if {$core_height - $last_pair > 3.6} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -number_of_straps 1 \
    -offset [expr {($last_pair + $core_height) / 2.0}]
}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 1.0

# Straps at the deck's widest M8 and M9 (2 um). At an 8 um pitch each rail has two straps under
# every 16 um bump pad, wherever the pad stands.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays between these straps break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the partitions' M5 straps are their supply pins
define_pdn_grid -name partitions -voltage_domains Core -macro -cells rdc_chan
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAM supply pins run on M4
# The tag memory draws about 7 mW on 8 x 34 um, so it gets M5 straps at a fifth of the banks'
# pitch and M6 straps of its own between them and M7.
define_pdn_grid -name tag_memory -voltage_domains Core -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tag_memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid tag_memory -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid tag_memory -layers {M4 M5}
add_pdn_connect -grid tag_memory -layers {M5 M6}
add_pdn_connect -grid tag_memory -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name banks -voltage_domains Core -macro -cells fakeram7_64x256 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen
