module rdc_chan #(
  parameter int OUTSTANDING = 48
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ch,
  input  logic         rst_ch_n,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [7:0]   issue_slot,
  input  logic         issue_half,
  input  logic [38:0]  issue_addr,
  input  logic [1:0]   issue_kind,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [7:0]   fill_slot,
  output logic         fill_half,
  output logic [1:0]   fill_status,
  output logic [255:0] fill_data,
  input  logic [7:0]   cfg_timeout,
  input  logic         cfg_load,
  output logic         stat_busy,
  output logic         stat_down,
  output logic         wake,
  output logic [15:0]  stat_timeout_gray,
  output logic [15:0]  stat_error_gray,
  output logic [15:0]  stat_late_gray,
  output logic [15:0]  stat_unexp_gray,
  output logic         cmd_valid,
  output logic [47:0]  cmd_data,
  input  logic         cmd_credit,
  input  logic         rd_valid,
  input  logic [6:0]   rd_tag,
  input  logic         rd_beat,
  input  logic [127:0] rd_data,
  input  logic         rd_error,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]   scan_out
);

  localparam int TAG_BITS = $clog2(OUTSTANDING);

  logic                       core_hold;
  logic                       core_peer_reset;
  logic                       ch_reset_n;
  logic                       ch_hold;
  logic                       ch_peer_reset;
  logic                       issue_busy;
  logic                       cfg_busy;
  logic                       done_busy;
  logic [7:0]                 timeout;
  logic                       timeout_enabled;
  logic                       tick;
  logic                       head_valid;
  logic [7:0]                 head_slot;
  logic                       head_half;
  logic [38:0]                head_addr;
  logic [1:0]                 head_kind;
  logic                       send;
  logic [OUTSTANDING-1:0]     free;
  logic [OUTSTANDING-1:0]     tag_onehot;
  logic [OUTSTANDING-1:0]     write_low;
  logic [OUTSTANDING-1:0]     write_high;
  logic                       enqueue;
  logic [TAG_BITS-1:0]        enqueue_tag;
  logic [1:0]                 enqueue_status;
  logic                       release_valid;
  logic [TAG_BITS-1:0]        release_tag;
  logic [9*OUTSTANDING-1:0]   meta;
  logic [256*OUTSTANDING-1:0] store;
  logic                       core_reset_n;

  assign scan_out = '0;

  // core reset pin register
  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  rdc_chan_reset u_reset (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .core_hold      (core_hold),
    .core_peer_reset(core_peer_reset),
    .clk_ch         (clk_ch),
    .rst_ch_n       (rst_ch_n),
    .ch_reset_n     (ch_reset_n),
    .ch_hold        (ch_hold),
    .ch_peer_reset  (ch_peer_reset)
  );

  rdc_chan_cfg u_cfg (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .core_hold      (core_hold),
    .core_peer_reset(core_peer_reset),
    .cfg_timeout    (cfg_timeout),
    .cfg_load       (cfg_load),
    .core_busy      (cfg_busy),
    .clk_ch         (clk_ch),
    .ch_reset_n     (ch_reset_n),
    .ch_peer_reset  (ch_peer_reset),
    .timeout        (timeout),
    .timeout_enabled(timeout_enabled)
  );

  rdc_chan_issue u_issue (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .core_hold  (core_hold),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_slot (issue_slot),
    .issue_half (issue_half),
    .issue_addr (issue_addr),
    .issue_kind (issue_kind),
    .core_busy  (issue_busy),
    .clk_ch     (clk_ch),
    .ch_hold    (ch_hold),
    .pop        (send),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .head_half  (head_half),
    .head_addr  (head_addr),
    .head_kind  (head_kind)
  );

  rdc_chan_cmd #(
    .OUTSTANDING(OUTSTANDING)
  ) u_cmd (
    .clk_ch         (clk_ch),
    .ch_reset_n     (ch_reset_n),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_kind      (head_kind),
    .send           (send),
    .free           (free),
    .tag_onehot     (tag_onehot),
    .tick           (tick),
    .timeout        (timeout),
    .timeout_enabled(timeout_enabled),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_credit     (cmd_credit),
    .stat_down      (stat_down)
  );

  rdc_chan_track #(
    .OUTSTANDING(OUTSTANDING)
  ) u_track (
    .clk_ch           (clk_ch),
    .ch_reset_n       (ch_reset_n),
    .ch_hold          (ch_hold),
    .alloc            (send),
    .alloc_onehot     (tag_onehot),
    .alloc_slot       (head_slot),
    .alloc_half       (head_half),
    .free             (free),
    .cmd_valid        (cmd_valid),
    .cmd_tag          (cmd_data[47:41]),
    .rd_valid         (rd_valid),
    .rd_tag           (rd_tag),
    .rd_beat          (rd_beat),
    .rd_error         (rd_error),
    .write_low        (write_low),
    .write_high       (write_high),
    .timeout          (timeout),
    .timeout_enabled  (timeout_enabled),
    .tick             (tick),
    .enqueue          (enqueue),
    .enqueue_tag      (enqueue_tag),
    .enqueue_status   (enqueue_status),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .meta             (meta),
    .stat_timeout_gray(stat_timeout_gray),
    .stat_error_gray  (stat_error_gray),
    .stat_late_gray   (stat_late_gray),
    .stat_unexp_gray  (stat_unexp_gray)
  );

  rdc_chan_store #(
    .OUTSTANDING(OUTSTANDING)
  ) u_store (
    .clk_ch    (clk_ch),
    .scan_en   (scan_en),
    .rd_data   (rd_data),
    .write_low (write_low),
    .write_high(write_high),
    .data      (store)
  );

  rdc_chan_done #(
    .OUTSTANDING(OUTSTANDING)
  ) u_done (
    .clk_ch        (clk_ch),
    .ch_hold       (ch_hold),
    .enqueue       (enqueue),
    .enqueue_tag   (enqueue_tag),
    .enqueue_status(enqueue_status),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .wake          (wake),
    .store         (store),
    .meta          (meta),
    .clk_core      (clk_core),
    .core_hold     (core_hold),
    .core_busy     (done_busy),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_slot     (fill_slot),
    .fill_half     (fill_half),
    .fill_status   (fill_status),
    .fill_data     (fill_data)
  );

  // A core reset leaves stat_busy high, so the gate stays open through the
  // reset hand-over and the configuration resend that follow it.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      stat_busy <= 1'b1;
    end else begin
      stat_busy <= core_hold | issue_busy | cfg_busy | done_busy;
    end
  end

endmodule
