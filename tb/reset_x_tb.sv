`timescale 1ns / 1ps

module reset_x_tb;

  localparam real RESET_NS = 64.0;
  localparam int IDLE_CYCLES = 400;
  localparam int GAP_CYCLES = 150;
  localparam int REPORT_LIMIT = 4;

  // clocks and resets
  logic       clk_core = 1'b0;
  logic [3:0] clk_ch = 4'b0000;
  logic       hclk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       rst_core_n = 1'b1;
  logic [3:0] rst_ch_n = 4'b1111;
  logic       hresetn = 1'b1;

  // idle inputs
  logic         req_valid = 1'b0;
  logic [45:6]  req_addr = '0;
  logic [1:0]   req_lines = '0;
  logic [15:0]  req_tag = '0;
  logic [3:0]   req_opcode = '0;
  logic         rsp_ready = 1'b1;
  logic [3:0]   cmd_credit = '0;
  logic [3:0]   rd_valid = '0;
  logic [6:0]   rd_tag = '0;
  logic         rd_beat = 1'b0;
  logic [127:0] rd_data = '0;
  logic         rd_error = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;

  // control outputs
  logic       req_ready;
  logic       rsp_valid;
  logic [3:0] cmd_valid;
  logic       ahb_hreadyout;
  logic       ahb_hresp;

  // payload outputs, qualified by the control outputs above
  logic [511:0] rsp_data;
  logic [15:0]  rsp_tag;
  logic [3:0]   rsp_opcode;
  logic [1:0]   rsp_lines;
  logic [1:0]   rsp_index;
  logic         rsp_poison;
  logic [47:0]  cmd_data [4];
  logic [31:0]  ahb_hrdata;
  logic [27:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  rdc_top dut (
    .clk_core      (clk_core),
    .clk_ch0       (clk_ch[0]),
    .clk_ch1       (clk_ch[1]),
    .clk_ch2       (clk_ch[2]),
    .clk_ch3       (clk_ch[3]),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_ch0_n     (rst_ch_n[0]),
    .rst_ch1_n     (rst_ch_n[1]),
    .rst_ch2_n     (rst_ch_n[2]),
    .rst_ch3_n     (rst_ch_n[3]),
    .hresetn       (hresetn),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (28'd0),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_lines     (req_lines),
    .req_tag       (req_tag),
    .req_opcode    (req_opcode),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_tag       (rsp_tag),
    .rsp_opcode    (rsp_opcode),
    .rsp_lines     (rsp_lines),
    .rsp_index     (rsp_index),
    .rsp_poison    (rsp_poison),
    .ch0_cmd_valid (cmd_valid[0]),
    .ch0_cmd_data  (cmd_data[0]),
    .ch0_cmd_credit(cmd_credit[0]),
    .ch0_rd_valid  (rd_valid[0]),
    .ch0_rd_tag    (rd_tag),
    .ch0_rd_beat   (rd_beat),
    .ch0_rd_data   (rd_data),
    .ch0_rd_error  (rd_error),
    .ch1_cmd_valid (cmd_valid[1]),
    .ch1_cmd_data  (cmd_data[1]),
    .ch1_cmd_credit(cmd_credit[1]),
    .ch1_rd_valid  (rd_valid[1]),
    .ch1_rd_tag    (rd_tag),
    .ch1_rd_beat   (rd_beat),
    .ch1_rd_data   (rd_data),
    .ch1_rd_error  (rd_error),
    .ch2_cmd_valid (cmd_valid[2]),
    .ch2_cmd_data  (cmd_data[2]),
    .ch2_cmd_credit(cmd_credit[2]),
    .ch2_rd_valid  (rd_valid[2]),
    .ch2_rd_tag    (rd_tag),
    .ch2_rd_beat   (rd_beat),
    .ch2_rd_data   (rd_data),
    .ch2_rd_error  (rd_error),
    .ch3_cmd_valid (cmd_valid[3]),
    .ch3_cmd_data  (cmd_data[3]),
    .ch3_cmd_credit(cmd_credit[3]),
    .ch3_rd_valid  (rd_valid[3]),
    .ch3_rd_tag    (rd_tag),
    .ch3_rd_beat   (rd_beat),
    .ch3_rd_data   (rd_data),
    .ch3_rd_error  (rd_error),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // clocks at their nominal periods, channel clocks with phases of their own
  always #0.5 clk_core = ~clk_core;
  always #2.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  for (genvar k = 0; k < 4; k++) begin : g_channel_clock
    initial begin
      #(0.123 + 0.107 * k);
      forever begin
        #0.469 clk_ch[k] = 1'b1;
        #0.469 clk_ch[k] = 1'b0;
      end
    end
  end

  // checks
  localparam int PORTS = 8;
  string port_name [PORTS] = '{"req_ready", "rsp_valid", "ahb_hreadyout", "ahb_hresp",
                               "ch0_cmd_valid", "ch1_cmd_valid", "ch2_cmd_valid", "ch3_cmd_valid"};
  int unknown_count [PORTS];
  bit armed = 1'b0;

  task automatic check_port(input int port, input logic value);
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
      check_port(0, req_ready);
      check_port(1, rsp_valid);
    end
  end

  always @(posedge hclk or negedge hclk) begin
    if (armed) begin
      check_port(2, ahb_hreadyout);
      check_port(3, ahb_hresp);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_channel_check
    always @(posedge clk_ch[k] or negedge clk_ch[k]) begin
      if (armed) begin
        check_port(4 + k, cmd_valid[k]);
      end
    end
  end

  // damaged run: an unknown value forced onto one control output, by its index in port_name
  initial begin
    int port;
    if ($value$plusargs("force_x=%d", port)) begin
      #(RESET_NS + 300.0);
      $display("forcing X on %s at %.3f ns", port_name[port], $realtime);
      if (port == 1) begin
        force dut.rsp_valid = 1'bx;
      end else if (port == 2) begin
        force dut.ahb_hreadyout = 1'bx;
      end else if (port == 6) begin
        force dut.ch2_cmd_valid = 1'bx;
      end else begin
        $display("no force for port %0d", port);
      end
      #20.0;
      release dut.rsp_valid;
      release dut.ahb_hreadyout;
      release dut.ch2_cmd_valid;
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  string reset_name [6] = '{"rst_core_n", "rst_ch0_n", "rst_ch1_n", "rst_ch2_n", "rst_ch3_n", "hresetn"};

  task automatic pulse_reset(input int which);
    $display("%s alone for %.1f ns at %.3f ns", reset_name[which], RESET_NS, $realtime);
    if (which == 0) begin
      rst_core_n = 1'b0;
    end else if (which == 5) begin
      hresetn = 1'b0;
    end else begin
      rst_ch_n[which - 1] = 1'b0;
    end
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ch_n = 4'b1111;
    hresetn = 1'b1;
  endtask

  // sequence
  initial begin
    int errors;
    int failed;
    #5.3;
    $display("control outputs unknown before reset: %0d of %0d", $countones({
      $isunknown(req_ready), $isunknown(rsp_valid), $isunknown(ahb_hreadyout),
      $isunknown(ahb_hresp), $isunknown(cmd_valid[0]), $isunknown(cmd_valid[1]),
      $isunknown(cmd_valid[2]), $isunknown(cmd_valid[3])}), PORTS);
    $display("every reset asserted for %.1f ns at %.3f ns", RESET_NS, $realtime);
    rst_core_n = 1'b0;
    rst_ch_n = 4'b0000;
    hresetn = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ch_n = 4'b1111;
    hresetn = 1'b1;
    armed = 1'b1;
    $display("every reset released at %.3f ns", $realtime);
    idle(IDLE_CYCLES);

    // each reset alone, with the checks still armed
    for (int which = 0; which < 6; which++) begin
      pulse_reset(which);
      idle(GAP_CYCLES);
    end

    // payload is not judged, only listed
    if ($isunknown({rsp_data, rsp_tag, rsp_opcode, rsp_lines, rsp_index, rsp_poison})) begin
      $display("note: response payload unknown at the end (rsp_valid %b)", rsp_valid);
    end
    for (int k = 0; k < 4; k++) begin
      if ($isunknown(cmd_data[k])) begin
        $display("note: ch%0d_cmd_data unknown at the end (cmd_valid %b)", k, cmd_valid[k]);
      end
    end
    if ($isunknown(ahb_hrdata)) begin
      $display("note: ahb_hrdata unknown at the end");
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
      $display("RESET-X PASS rdc_top, %0d control outputs known from the first edge after release", PORTS);
    end else begin
      $display("RESET-X FAIL rdc_top: %0d unknown samples on %0d ports", errors, failed);
    end
    $finish;
  end

endmodule
