module rdc_regs (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic [7:0]  core_timeout,
  output logic [3:0]  core_ch_enable,
  output logic        core_cfg_load,
  input  logic [3:0]  part_down,
  input  logic [63:0] stat_timeout_gray,
  input  logic [63:0] stat_error_gray,
  input  logic [63:0] stat_late_gray,
  input  logic [63:0] stat_unexp_gray
);

  localparam logic [31:0] ID = 32'h5244_4301;
  localparam logic [3:0] CH_ENABLE_RESET = 4'hf;
  localparam logic [7:0] TIMEOUT_RESET = 8'h40;

  logic        take;
  logic        read_phase;
  logic        write_phase;
  logic [9:0]  word;
  logic        enable_write;
  logic        timeout_write;
  logic [3:0]  ch_enable;
  logic [7:0]  timeout;
  logic [3:0]  down;
  logic [3:0]  down_last;
  logic [15:0] down_events [4];
  logic [63:0] timeout_gray;
  logic [63:0] error_gray;
  logic [63:0] late_gray;
  logic [63:0] unexp_gray;
  logic [15:0] count_gray;
  logic [15:0] count;
  logic [31:0] read_data;
  logic        core_up;
  logic        ack_seen;
  logic        send_toggle;
  logic        send_pending;
  logic        send_start;
  logic [3:0]  send_ch_enable;
  logic [7:0]  send_timeout;
  logic        sender_up;
  logic        request_seen;
  logic        receive_toggle;
  logic        receive;

  assign ahb_hresp = 1'b0;

  // ready
  // The port holds ahb_hreadyout low while the block is in reset, so that the first transfer
  // after hresetn waits until the registers have left their synchronized reset.
  always_ff @(posedge hclk) begin
    ahb_hreadyout <= hrst_n;
  end

  // address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
    end else begin
      read_phase <= take & ~ahb_hwrite;
      write_phase <= take & ahb_hwrite;
    end
    word <= ahb_haddr[11:2];
  end

  // configuration registers
  assign enable_write = write_phase & (word == 10'h001);
  assign timeout_write = write_phase & (word == 10'h002);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ch_enable <= CH_ENABLE_RESET;
      timeout <= TIMEOUT_RESET;
    end else begin
      if (enable_write) begin
        ch_enable <= ahb_hwdata[3:0];
      end
      if (timeout_write) begin
        timeout <= ahb_hwdata[7:0];
      end
    end
  end

  // channel down status and events
  rdc_sync #(
    .WIDTH(4)
  ) u_down_sync (
    .clk(hclk),
    .d  (part_down),
    .q  (down)
  );

  always_ff @(posedge hclk) begin
    down_last <= down;
  end

  always_ff @(posedge hclk) begin
    for (int n = 0; n < 4; n++) begin
      if (!hrst_n) begin
        down_events[n] <= '0;
      end else if (down[n] && !down_last[n]) begin
        down_events[n] <= down_events[n] + 16'd1;
      end
    end
  end

  // channel event counts
  rdc_sync #(
    .WIDTH(64)
  ) u_timeout_sync (
    .clk(hclk),
    .d  (stat_timeout_gray),
    .q  (timeout_gray)
  );

  rdc_sync #(
    .WIDTH(64)
  ) u_error_sync (
    .clk(hclk),
    .d  (stat_error_gray),
    .q  (error_gray)
  );

  rdc_sync #(
    .WIDTH(64)
  ) u_late_sync (
    .clk(hclk),
    .d  (stat_late_gray),
    .q  (late_gray)
  );

  rdc_sync #(
    .WIDTH(64)
  ) u_unexp_sync (
    .clk(hclk),
    .d  (stat_unexp_gray),
    .q  (unexp_gray)
  );

  always_comb begin
    case (word[1:0])
      2'd0: count_gray = timeout_gray[16*word[4:3] +: 16];
      2'd1: count_gray = error_gray[16*word[4:3] +: 16];
      2'd2: count_gray = late_gray[16*word[4:3] +: 16];
      default: count_gray = unexp_gray[16*word[4:3] +: 16];
    endcase
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count[i] = ^(count_gray >> i);
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    casez (word)
      10'h000: read_data = ID;
      10'h001: read_data[3:0] = ch_enable;
      10'h002: read_data[7:0] = timeout;
      10'h003: read_data[3:0] = down;
      10'b0001_0??_0??: read_data[15:0] = count;
      10'b0001_0??_100: read_data[15:0] = down_events[word[4:3]];
      default: read_data = '0;
    endcase
  end

  assign ahb_hrdata = read_data & {32{read_phase}};

  // configuration sender
  // A write, the sender's own reset and every cycle in which the receiver is seen in reset
  // leave a resend pending. The held copy changes only after the previous toggle is echoed.
  rdc_sync u_core_up_sync (
    .clk(hclk),
    .d  (core_rst_n),
    .q  (core_up)
  );

  rdc_sync u_ack_sync (
    .clk(hclk),
    .d  (receive_toggle),
    .q  (ack_seen)
  );

  assign send_start = send_pending & core_up & (send_toggle == ack_seen);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      send_pending <= 1'b1;
      send_toggle <= 1'b0;
      send_ch_enable <= CH_ENABLE_RESET;
      send_timeout <= TIMEOUT_RESET;
    end else begin
      send_pending <= enable_write | timeout_write | ~core_up | (send_pending & ~send_start);
      if (send_start) begin
        send_toggle <= ~send_toggle;
        send_ch_enable <= ch_enable;
        send_timeout <= timeout;
      end
    end
  end

  // configuration receiver, idle while the sender is in reset
  rdc_sync u_sender_up_sync (
    .clk(clk_core),
    .d  (hrst_n),
    .q  (sender_up)
  );

  rdc_sync u_request_sync (
    .clk(clk_core),
    .d  (send_toggle),
    .q  (request_seen)
  );

  assign receive = sender_up & (request_seen != receive_toggle);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      receive_toggle <= 1'b0;
      core_ch_enable <= CH_ENABLE_RESET;
      core_timeout <= TIMEOUT_RESET;
      core_cfg_load <= 1'b0;
    end else begin
      core_cfg_load <= receive & (send_timeout != core_timeout);
      if (receive) begin
        receive_toggle <= request_seen;
        core_ch_enable <= send_ch_enable;
        core_timeout <= send_timeout;
      end
    end
  end

endmodule
