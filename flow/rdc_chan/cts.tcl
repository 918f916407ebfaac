# The platform's clock wire (51 ohm/um) is far above M5's 19, where the trunks run.
set cts_wire_layer M5
set cts_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L

# The store's entry gates each clock one bit of every read mux, so their registers span the
# partition. Each gate is copied into every 36 x 30 um region that holds its registers.
set gate_split_region {36 30}
set gate_split_min_sinks 6
set gate_split_master ICGx3_ASAP7_75t_R

# Unbuffered branch nets of up to 200 um across the fill path's gated registers took 170 ps of
# wire delay at global route, so branches are buffered every 60 um. Global route drops the tree's
# non-default rules (GRT-0183), so the tree is built without them too. Every buffer the builder
# placed was its characterization buffer, BUFx16f; leaf clusters of 8 to 24 registers take a BUFx8,
# which also brought clk_ch's skew at placement from 82 to 69 ps.
set cts_options {-sink_clustering_buffer BUFx8_ASAP7_75t_L -distance_between_buffers 60 -balance_levels -apply_ndr none}

set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0
set repair_hold_margin 10

# Shift hops between leaf nets and the ports' zero minimum input delays take thousands of hold
# buffers, so repair may add more than its default share.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40
