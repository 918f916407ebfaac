`timescale 1ns / 1ps

module reset_x_chan_tb;

  localparam real RESET_NS = 64.0;
  localparam int IDLE_CYCLES = 400;
  localparam int GAP_CYCLES = 150;
  localparam int REPORT_LIMIT = 4;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_ch = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ch_n = 1'b1;

  // idle inputs, with the top's reset value of TIMEOUT
  logic         issue_valid = 1'b0;
  logic [7:0]   issue_slot = '0;
  logic         issue_half = 1'b0;
  logic [38:0]  issue_addr = '0;
  logic [1:0]   issue_kind = '0;
  logic         fill_ready = 1'b1;
  logic [7:0]   cfg_timeout = 8'h40;
  logic         cfg_load = 1'b0;
  logic         cmd_credit = 1'b0;
  logic         rd_valid = 1'b0;
  logic [6:0]   rd_tag = '0;
  logic         rd_beat = 1'b0;
  logic [127:0] rd_data = '0;
  logic         rd_error = 1'b0;

  // control and status outputs
  logic        issue_ready;
  logic        fill_valid;
  logic        stat_busy;
  logic        stat_down;
  logic        wake;
  logic        cmd_valid;
  logic [15:0] stat_timeout_gray;
  logic [15:0] stat_error_gray;
  logic [15:0] stat_late_gray;
  logic [15:0] stat_unexp_gray;

  // payload outputs, qualified by fill_valid and cmd_valid
  logic [7:0]   fill_slot;
  logic         fill_half;
  logic [1:0]   fill_status;
  logic [255:0] fill_data;
  logic [47:0]  cmd_data;
  logic [5:0]   scan_out;

  rdc_chan dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_ch           (clk_ch),
    .rst_ch_n         (rst_ch_n),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_slot       (issue_slot),
    .issue_half       (issue_half),
    .issue_addr       (issue_addr),
    .issue_kind       (issue_kind),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_slot        (fill_slot),
    .fill_half        (fill_half),
    .fill_status      (fill_status),
    .fill_data        (fill_data),
    .cfg_timeout      (cfg_timeout),
    .cfg_load         (cfg_load),
    .stat_busy        (stat_busy),
    .stat_down        (stat_down),
    .wake             (wake),
    .stat_timeout_gray(stat_timeout_gray),
    .stat_error_gray  (stat_error_gray),
    .stat_late_gray   (stat_late_gray),
    .stat_unexp_gray  (stat_unexp_gray),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_credit       (cmd_credit),
    .rd_valid         (rd_valid),
    .rd_tag           (rd_tag),
    .rd_beat          (rd_beat),
    .rd_data          (rd_data),
    .rd_error         (rd_error),
    .scan_en          (1'b0),
    .scan_in          (6'd0),
    .scan_out         (scan_out)
  );

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.231;
    forever begin
      #0.469 clk_ch = 1'b1;
      #0.469 clk_ch = 1'b0;
    end
  end

  // checks
  localparam int PORTS = 10;
  string port_name [PORTS] = '{"issue_ready", "fill_valid", "stat_busy", "stat_down", "wake",
                               "cmd_valid", "stat_timeout_gray", "stat_error_gray",
                               "stat_late_gray", "stat_unexp_gray"};
  int unknown_count [PORTS];
  bit armed = 1'b0;

  task automatic check_port(input int port, input logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknown_count[port] < REPORT_LIMIT) begin
        $display("X on %s (value %b) at %.3f ns", port_name[port], value, $realtime);
      end
      unknown_count[port]++;
    end
  endtask

  // each port at both edges of its own clock, from the first one after the release
  always @(posedge clk_core or negedge clk_core) begin
    if (armed) begin
      check_port(0, issue_ready);
      check_port(1, fill_valid);
      check_port(2, stat_busy);
    end
  end

  always @(posedge clk_ch or negedge clk_ch) begin
    if (armed) begin
      check_port(3, stat_down);
      check_port(4, wake);
      check_port(5, cmd_valid);
      check_port(6, stat_timeout_gray);
      check_port(7, stat_error_gray);
      check_port(8, stat_late_gray);
      check_port(9, stat_unexp_gray);
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // The top drives rst_core_n from a clk_core register, so it moves just after an edge here.
  task automatic set_core_reset(input logic value);
    @(posedge clk_core);
    #0.05;
    rst_core_n = value;
  endtask

  // sequence
  initial begin
    int errors;
    int failed;
    #5.3;
    $display("control outputs unknown before reset: %0d of %0d", $countones({
      $isunknown(issue_ready), $isunknown(fill_valid), $isunknown(stat_busy),
      $isunknown(stat_down), $isunknown(wake), $isunknown(cmd_valid),
      $isunknown(stat_timeout_gray), $isunknown(stat_error_gray),
      $isunknown(stat_late_gray), $isunknown(stat_unexp_gray)}), PORTS);
    set_core_reset(1'b0);
    rst_ch_n = 1'b0;
    $display("both resets asserted for %.1f ns at %.3f ns", RESET_NS, $realtime);
    #(RESET_NS);
    set_core_reset(1'b1);
    rst_ch_n = 1'b1;
    armed = 1'b1;
    $display("both resets released at %.3f ns", $realtime);
    idle(IDLE_CYCLES);

    // each reset alone, with the checks still armed
    set_core_reset(1'b0);
    $display("rst_core_n alone for %.1f ns at %.3f ns", RESET_NS, $realtime);
    #(RESET_NS);
    set_core_reset(1'b1);
    idle(GAP_CYCLES);
    $display("rst_ch_n alone for %.1f ns at %.3f ns", RESET_NS, $realtime);
    rst_ch_n = 1'b0;
    #(RESET_NS);
    rst_ch_n = 1'b1;
    idle(GAP_CYCLES);

    // payload is not judged, only listed
    if ($isunknown({fill_slot, fill_half, fill_status, fill_data})) begin
      $display("note: fill payload unknown at the end (fill_valid %b)", fill_valid);
    end
    if ($isunknown(cmd_data)) begin
      $display("note: cmd_data unknown at the end (cmd_valid %b)", cmd_valid);
    end

    errors = 0;
    failed = 0;
    for (int i = 0; i < PORTS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("%s: %0d unknown samples", port_name[i], unknown_count[i]);
        errors += unknown_count[i];
        failed++;
      end
    end
    if (errors == 0) begin
      $display("RESET-X PASS rdc_chan, %0d control outputs known from the first edge after release", PORTS);
    end else begin
      $display("RESET-X FAIL rdc_chan: %0d unknown samples on %0d ports", errors, failed);
    end
    $finish;
  end

endmodule
