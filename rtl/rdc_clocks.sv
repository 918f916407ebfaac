module rdc_clocks (
  input  logic       clk_core,
  input  logic [3:0] clk_ch,
  input  logic       hclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_core_n,
  input  logic [3:0] rst_ch_n,
  input  logic       hresetn,
  output logic       clk_free,
  output logic       clk_split,
  output logic       clk_pick,
  output logic [3:0] clk_pair,
  output logic [3:0] clk_part,
  output logic [3:0] clk_ch_root,
  output logic       hclk_root,
  output logic       core_rst_n,
  output logic       hrst_n,
  output logic [3:0] ch_off,
  output logic [3:0] part_rst_n,
  input  logic       req_valid,
  input  logic       split_busy,
  input  logic [3:0] issue_pending,
  input  logic       slot_busy,
  input  logic [3:0] pair_busy,
  input  logic       pick_busy,
  input  logic [3:0] part_busy,
  input  logic [3:0] part_wake,
  input  logic [3:0] part_down,
  input  logic       core_cfg_load,
  output logic [3:0] part_cfg_load,
  output logic       open_split,
  output logic       open_pick,
  output logic [3:0] open_pair,
  output logic [3:0] open_part
);

  logic [3:0] ch_run;
  logic [3:0] wake;
  logic [3:0] down;
  logic       split_enable;
  logic       pick_enable;
  logic [3:0] pair_enable;
  logic [3:0] part_enable;
  logic       split_enable_last;
  logic       pick_enable_last;
  logic [3:0] pair_enable_last;
  logic [3:0] part_enable_last;
  logic [3:0] cfg_pending;

  // scan clock muxes
  rdc_clkmux u_core_mux (
    .clk_func (clk_core),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk      (clk_free)
  );

  for (genvar k = 0; k < 4; k++) begin : g_ch_mux
    rdc_clkmux u_mux (
      .clk_func (clk_ch[k]),
      .clk_scan (scan_clk),
      .scan_mode(scan_mode),
      .clk      (clk_ch_root[k])
    );
  end

  rdc_clkmux u_hclk_mux (
    .clk_func (hclk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk      (hclk_root)
  );

  // reset synchronizers
  rdc_sync #(
    .STAGES(3)
  ) u_core_reset (
    .clk(clk_free),
    .d  (rst_core_n),
    .q  (core_rst_n)
  );

  rdc_sync #(
    .STAGES(3)
  ) u_hclk_reset (
    .clk(hclk_root),
    .d  (hresetn),
    .q  (hrst_n)
  );

  rdc_sync #(
    .WIDTH (4),
    .STAGES(3)
  ) u_channel_reset (
    .clk(clk_free),
    .d  (rst_ch_n),
    .q  (ch_run)
  );

  // partition status
  rdc_sync #(
    .WIDTH(4)
  ) u_wake_sync (
    .clk(clk_free),
    .d  (part_wake),
    .q  (wake)
  );

  rdc_sync #(
    .WIDTH(4)
  ) u_down_sync (
    .clk(clk_free),
    .d  (part_down),
    .q  (down)
  );

  always_ff @(posedge clk_free) begin
    ch_off <= ~ch_run | down;
    part_rst_n <= {4{core_rst_n}} & ~ch_off;
  end

  // configuration delivery
  // A partition whose gate is shut would miss the load pulse, so the pulse is held
  // here, opens the gate, and is passed on once the gate has been open a full cycle.
  always_ff @(posedge clk_free) begin
    if (!core_rst_n) begin
      cfg_pending <= '0;
    end else begin
      cfg_pending <= {4{core_cfg_load}} | (cfg_pending & ~open_part);
    end
  end

  assign part_cfg_load = cfg_pending & open_part;

  // gate enables
  // Each enable register drives its gate directly, because the gates sit about 400 ps
  // ahead of the sinks and leave the enable only about 600 ps of the cycle.
  always_ff @(posedge clk_free) begin
    split_enable <= req_valid | split_busy | ~core_rst_n;
    pick_enable <= req_valid | split_busy | slot_busy | pick_busy | ~core_rst_n;
    pair_enable <= pair_busy | {4{~core_rst_n}};
    part_enable <= issue_pending | part_busy | wake | cfg_pending | ch_off | ~part_rst_n | {4{~core_rst_n}};
  end

  always_ff @(posedge clk_free) begin
    split_enable_last <= split_enable;
    pick_enable_last <= pick_enable;
    pair_enable_last <= pair_enable;
    part_enable_last <= part_enable;
  end

  assign open_split = split_enable & split_enable_last;
  assign open_pick = pick_enable & pick_enable_last;
  assign open_pair = pair_enable & pair_enable_last;
  assign open_part = part_enable & part_enable_last;

  // regional gates
  rdc_icg u_split_gate (
    .clk    (clk_free),
    .en     (split_enable),
    .test_en(scan_en),
    .gclk   (clk_split)
  );

  rdc_icg u_pick_gate (
    .clk    (clk_free),
    .en     (pick_enable),
    .test_en(scan_en),
    .gclk   (clk_pick)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pair_gate
    rdc_icg u_gate (
      .clk    (clk_free),
      .en     (pair_enable[p]),
      .test_en(scan_en),
      .gclk   (clk_pair[p])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_part_gate
    rdc_icg u_gate (
      .clk    (clk_free),
      .en     (part_enable[k]),
      .test_en(scan_en),
      .gclk   (clk_part[k])
    );
  end

endmodule
