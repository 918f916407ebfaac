module rdc_chan_cmd #(
  parameter int OUTSTANDING = 48
) (
  input  logic                   clk_ch,
  input  logic                   ch_reset_n,
  input  logic                   head_valid,
  input  logic [38:0]            head_addr,
  input  logic [1:0]             head_kind,
  output logic                   send,
  input  logic [OUTSTANDING-1:0] free,
  output logic [OUTSTANDING-1:0] tag_onehot,
  input  logic                   tick,
  input  logic [7:0]             timeout,
  input  logic                   timeout_enabled,
  output logic                   cmd_valid,
  output logic [47:0]            cmd_data,
  input  logic                   cmd_credit,
  output logic                   stat_down
);

  logic [OUTSTANDING-1:0] candidates;
  logic [OUTSTANDING-1:0] first_free;
  logic                   tag_ok;
  logic [6:0]             tag_index;
  logic                   credit_q;
  logic [6:0]             credits;
  logic                   credit_ok;
  logic                   blocked;
  logic [7:0]             waited;

  assign send = head_valid & tag_ok & credit_ok & ~stat_down;

  // next tag, found one cycle ahead
  assign candidates = free & ~tag_onehot;

  rdc_chan_first #(
    .WIDTH(OUTSTANDING)
  ) u_first (
    .request(candidates),
    .grant  (first_free)
  );

  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      tag_onehot <= '0;
      tag_ok <= 1'b0;
    end else if (send | ~tag_ok) begin
      tag_onehot <= first_free;
      tag_ok <= |candidates;
    end
  end

  always_comb begin
    tag_index = '0;
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (tag_onehot[i]) begin
        tag_index = tag_index | 7'(i);
      end
    end
  end

  // command register
  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= send;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (send) begin
      cmd_data <= {tag_index, head_kind, head_addr};
    end
  end

  // credits
  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      credit_q <= 1'b0;
      credits <= '0;
      credit_ok <= 1'b0;
    end else begin
      credit_q <= cmd_credit;
      credits <= credits + 7'(credit_q) - 7'(send);
      credit_ok <= credit_q | (credits > 7'd1) | ((credits == 7'd1) & ~send);
    end
  end

  // channel down
  assign blocked = head_valid & ~send;

  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n || !blocked) begin
      waited <= '0;
    end else if (tick && waited != 8'hff) begin
      waited <= waited + 1'b1;
    end
  end

  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      stat_down <= 1'b0;
    end else if (timeout_enabled && blocked && waited >= timeout) begin
      stat_down <= 1'b1;
    end
  end

endmodule
