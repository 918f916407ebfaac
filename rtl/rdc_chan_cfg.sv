module rdc_chan_cfg (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       core_hold,
  input  logic       core_peer_reset,
  input  logic [7:0] cfg_timeout,
  input  logic       cfg_load,
  output logic       core_busy,
  input  logic       clk_ch,
  input  logic       ch_reset_n,
  input  logic       ch_peer_reset,
  output logic [7:0] timeout,
  output logic       timeout_enabled
);

  logic [7:0] timeout_q;
  logic       load_q;
  logic       pending;
  logic       toggle;
  logic [7:0] held;
  logic       ack;
  logic       ack_sync;
  logic       toggle_sync;
  logic       send;

  // core side sender
  assign send = pending & ~core_hold & (toggle == ack_sync);
  // The top's gate enable sees stat_busy a register late, so a load being
  // taken at the pin counts as busy already.
  assign core_busy = cfg_load | load_q | pending | (toggle != ack_sync);

  always_ff @(posedge clk_core) begin
    timeout_q <= cfg_timeout;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      load_q <= 1'b0;
      pending <= 1'b1;
      toggle <= 1'b0;
      held <= '0;
    end else begin
      load_q <= cfg_load;
      pending <= (pending & ~send) | load_q | core_peer_reset;
      if (send) begin
        toggle <= ~toggle;
        held <= timeout_q;
      end
    end
  end

  rdc_sync u_ack_sync (
    .clk(clk_core),
    .d  (ack),
    .q  (ack_sync)
  );

  // channel side receiver
  rdc_sync u_toggle_sync (
    .clk(clk_ch),
    .d  (toggle),
    .q  (toggle_sync)
  );

  // While the core side is seen in reset its toggle is followed without
  // taking the data, so the first send after that reset is always new.
  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      ack <= 1'b0;
      timeout <= '0;
      timeout_enabled <= 1'b0;
    end else if (ch_peer_reset) begin
      ack <= toggle_sync;
    end else if (toggle_sync != ack) begin
      ack <= toggle_sync;
      timeout <= held;
      timeout_enabled <= held != '0;
    end
  end

endmodule
