# The platform's clock wire (51 ohm/um) is far above M6's 12, where the trunks run.
set cts_wire_layer M6
set cts_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L

# The partition and pair branches run 130 to 270 um from the trunk, so branches are buffered
# every 60 um. Global route drops the tree's non-default rules (GRT-0183), so the tree is built
# without them too.
set cts_options {-distance_between_buffers 60 -apply_ndr none}

# trunk at the middle of the north edge: scan mux, root buffer, then the ten regional gates and
# the ungated branch's buffer in a cluster of two rows below them
set trunk_root_cell BUFx16f_ASAP7_75t_L
set trunk_free_cell BUFx12f_ASAP7_75t_L
set trunk_gate_cell ICGx5_ASAP7_75t_R
set trunk_cluster_pitch 1.35
set trunk_cluster_columns 6

# partition branches by repeaters down the spine and along the crossbar band
set branch_repeater_cell BUFx12f_ASAP7_75t_L
set branch_spacing 60

# Branches, then the leaves of the register trees, are balanced by buffers ahead of their root to
# the latest sink at the slow corner, capped 15 ps under the plan's 595 ps for the routes.
set balance_cell BUFx4f_ASAP7_75t_L
set balance_unit 16.0
set balance_tolerance 6
set balance_limit 580
set balance_branch_rounds 2

set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0
set repair_hold_margin 10

set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40
