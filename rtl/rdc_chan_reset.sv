module rdc_chan_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  output logic core_hold,
  output logic core_peer_reset,
  input  logic clk_ch,
  input  logic rst_ch_n,
  output logic ch_reset_n,
  output logic ch_hold,
  output logic ch_peer_reset
);

  // Each side raises a request while in reset and keeps it until the other
  // side acknowledges. A side's FIFO halves stay cleared while it requests,
  // while it acknowledges the other's request, and while the other still
  // acknowledges its own, so no pointer from before either reset survives.
  logic core_request;
  logic core_ack;
  logic ch_request;
  logic ch_ack;
  logic ch_request_sync;
  logic ch_ack_sync;
  logic core_request_sync;
  logic core_ack_sync;

  // core side
  rdc_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(clk_core),
    .d  ({ch_request, ch_ack}),
    .q  ({ch_request_sync, ch_ack_sync})
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_request <= 1'b1;
      core_ack <= 1'b1;
    end else begin
      core_request <= core_request & ~ch_ack_sync;
      core_ack <= ch_request_sync;
    end
  end

  assign core_hold = ~rst_core_n | core_request | core_ack | ch_ack_sync;
  assign core_peer_reset = core_ack;

  // channel side
  rdc_sync u_reset_sync (
    .clk(clk_ch),
    .d  (rst_ch_n),
    .q  (ch_reset_n)
  );

  rdc_sync #(
    .WIDTH(2)
  ) u_ch_sync (
    .clk(clk_ch),
    .d  ({core_request, core_ack}),
    .q  ({core_request_sync, core_ack_sync})
  );

  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      ch_request <= 1'b1;
      ch_ack <= 1'b1;
    end else begin
      ch_request <= ch_request & ~core_ack_sync;
      ch_ack <= core_request_sync;
    end
  end

  assign ch_hold = ~ch_reset_n | ch_request | ch_ack | core_ack_sync;
  assign ch_peer_reset = core_request_sync;

endmodule
