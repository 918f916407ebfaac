module rdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdc_ref_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CH_ENABLE = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00c;
  localparam logic [31:0] ID_VALUE = 32'h52444301;
  localparam int COUNTER_TIMEOUTS = 0;
  localparam int COUNTER_RD_ERRORS = 1;
  localparam int COUNTER_LATE = 2;
  localparam int COUNTER_UNEXP = 3;
  localparam int COUNTER_DOWN = 4;

  localparam real RESET_NS = 64.0;
  localparam real CHANNEL_PERIOD_NS = 0.9375;

  // clocks and resets
  logic       clk_core = 1'b0;
  logic       clk_ch0 = 1'b0;
  logic       clk_ch1 = 1'b0;
  logic       clk_ch2 = 1'b0;
  logic       clk_ch3 = 1'b0;
  logic       hclk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [3:0] rst_ch_n = 4'b0000;
  logic       hresetn = 1'b0;
  real        core_half = 0.5;

  // host port
  logic         req_valid;
  logic         req_ready;
  logic [45:6]  req_addr;
  logic [1:0]   req_lines;
  logic [15:0]  req_tag;
  logic [3:0]   req_opcode;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [511:0] rsp_data;
  logic [15:0]  rsp_tag;
  logic [3:0]   rsp_opcode;
  logic [1:0]   rsp_lines;
  logic [1:0]   rsp_index;
  logic         rsp_poison;

  // channel ports
  logic         cmd_valid [4];
  logic [47:0]  cmd_data [4];
  logic         cmd_credit [4];
  logic         rd_valid [4];
  logic [6:0]   rd_tag [4];
  logic         rd_beat [4];
  logic [127:0] rd_data [4];
  logic         rd_error [4];

  // configuration port
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_ready_enable = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [27:0] scan_out;

  bit  ahb_started = 1'b0;
  real ahb_free_time = -1.0;
  real watchdog_ns = 40000.0;

  rdc_top dut (
    .clk_core       (clk_core),
    .clk_ch0        (clk_ch0),
    .clk_ch1        (clk_ch1),
    .clk_ch2        (clk_ch2),
    .clk_ch3        (clk_ch3),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_ch0_n      (rst_ch_n[0]),
    .rst_ch1_n      (rst_ch_n[1]),
    .rst_ch2_n      (rst_ch_n[2]),
    .rst_ch3_n      (rst_ch_n[3]),
    .hresetn        (hresetn),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_lines      (req_lines),
    .req_tag        (req_tag),
    .req_opcode     (req_opcode),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_tag        (rsp_tag),
    .rsp_opcode     (rsp_opcode),
    .rsp_lines      (rsp_lines),
    .rsp_index      (rsp_index),
    .rsp_poison     (rsp_poison),
    .ch0_cmd_valid  (cmd_valid[0]),
    .ch0_cmd_data   (cmd_data[0]),
    .ch0_cmd_credit (cmd_credit[0]),
    .ch0_rd_valid   (rd_valid[0]),
    .ch0_rd_tag     (rd_tag[0]),
    .ch0_rd_beat    (rd_beat[0]),
    .ch0_rd_data    (rd_data[0]),
    .ch0_rd_error   (rd_error[0]),
    .ch1_cmd_valid  (cmd_valid[1]),
    .ch1_cmd_data   (cmd_data[1]),
    .ch1_cmd_credit (cmd_credit[1]),
    .ch1_rd_valid   (rd_valid[1]),
    .ch1_rd_tag     (rd_tag[1]),
    .ch1_rd_beat    (rd_beat[1]),
    .ch1_rd_data    (rd_data[1]),
    .ch1_rd_error   (rd_error[1]),
    .ch2_cmd_valid  (cmd_valid[2]),
    .ch2_cmd_data   (cmd_data[2]),
    .ch2_cmd_credit (cmd_credit[2]),
    .ch2_rd_valid   (rd_valid[2]),
    .ch2_rd_tag     (rd_tag[2]),
    .ch2_rd_beat    (rd_beat[2]),
    .ch2_rd_data    (rd_data[2]),
    .ch2_rd_error   (rd_error[2]),
    .ch3_cmd_valid  (cmd_valid[3]),
    .ch3_cmd_data   (cmd_data[3]),
    .ch3_cmd_credit (cmd_credit[3]),
    .ch3_rd_valid   (rd_valid[3]),
    .ch3_rd_tag     (rd_tag[3]),
    .ch3_rd_beat    (rd_beat[3]),
    .ch3_rd_data    (rd_data[3]),
    .ch3_rd_error   (rd_error[3]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  rdc_host_bfm u_host (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_addr   (req_addr),
    .req_lines  (req_lines),
    .req_tag    (req_tag),
    .req_opcode (req_opcode),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .rsp_tag    (rsp_tag),
    .rsp_opcode (rsp_opcode),
    .rsp_lines  (rsp_lines),
    .rsp_index  (rsp_index),
    .rsp_poison (rsp_poison)
  );

  rdc_chan_bfm #(.CHANNEL(0)) u_chan0 (
    .clk        (clk_ch0),
    .rst_n      (rst_ch_n[0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_data   (cmd_data[0]),
    .cmd_credit (cmd_credit[0]),
    .rd_valid   (rd_valid[0]),
    .rd_tag     (rd_tag[0]),
    .rd_beat    (rd_beat[0]),
    .rd_data    (rd_data[0]),
    .rd_error   (rd_error[0])
  );

  rdc_chan_bfm #(.CHANNEL(1)) u_chan1 (
    .clk        (clk_ch1),
    .rst_n      (rst_ch_n[1]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_data   (cmd_data[1]),
    .cmd_credit (cmd_credit[1]),
    .rd_valid   (rd_valid[1]),
    .rd_tag     (rd_tag[1]),
    .rd_beat    (rd_beat[1]),
    .rd_data    (rd_data[1]),
    .rd_error   (rd_error[1])
  );

  rdc_chan_bfm #(.CHANNEL(2)) u_chan2 (
    .clk        (clk_ch2),
    .rst_n      (rst_ch_n[2]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_data   (cmd_data[2]),
    .cmd_credit (cmd_credit[2]),
    .rd_valid   (rd_valid[2]),
    .rd_tag     (rd_tag[2]),
    .rd_beat    (rd_beat[2]),
    .rd_data    (rd_data[2]),
    .rd_error   (rd_error[2])
  );

  rdc_chan_bfm #(.CHANNEL(3)) u_chan3 (
    .clk        (clk_ch3),
    .rst_n      (rst_ch_n[3]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_data   (cmd_data[3]),
    .cmd_credit (cmd_credit[3]),
    .rd_valid   (rd_valid[3]),
    .rd_tag     (rd_tag[3]),
    .rd_beat    (rd_beat[3]),
    .rd_data    (rd_data[3]),
    .rd_error   (rd_error[3])
  );

  // clock generation; the channel clocks differ slightly and start at
  // unrelated phases so that every crossing sees drifting edges
  initial begin
    real period;
    period = 1.0;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
    core_period = 2.0 * core_half;
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.123;
    forever begin
      clk_ch0 = 1'b1;
      #0.469;
      clk_ch0 = 1'b0;
      #0.469;
    end
  end

  initial begin
    #0.311;
    forever begin
      clk_ch1 = 1'b1;
      #0.469;
      clk_ch1 = 1'b0;
      #0.468;
    end
  end

  initial begin
    #0.057;
    forever begin
      clk_ch2 = 1'b1;
      #0.468;
      clk_ch2 = 1'b0;
      #0.469;
    end
  end

  initial begin
    #0.402;
    forever begin
      clk_ch3 = 1'b1;
      #0.469;
      clk_ch3 = 1'b0;
      #0.469;
    end
  end

  initial begin
    #0.7;
    forever begin
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
      #2.0;
    end
  end

  initial begin
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // the register block is the fabric's only slave
  assign ahb_hready = ahb_hreadyout & ahb_ready_enable;

  // ahb_hreadyout is low in reset and high from 4 cycles after it, and every
  // response is OKAY
  int ahb_reset_cycles = 0;
  int ahb_run_cycles = 0;

  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      ahb_reset_cycles++;
      ahb_run_cycles = 0;
    end else begin
      ahb_reset_cycles = 0;
      ahb_run_cycles++;
    end
    if (ahb_started) begin
      if (ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
      end
      if (ahb_run_cycles > 4 && ahb_hreadyout !== 1'b1) begin
        fail($sformatf("ahb_hreadyout is %b %0d cycles after hresetn rose", ahb_hreadyout, ahb_run_cycles));
      end
      if (ahb_reset_cycles > 8 && ahb_hreadyout !== 1'b0) begin
        fail($sformatf("ahb_hreadyout is %b while hresetn is low", ahb_hreadyout));
      end
    end
  end

  // every reset the bench applies lasts at least the specified minimum
  logic [5:0] reset_pins = 6'b000000;
  logic [5:0] reset_last = 6'b000000;
  real        reset_fall [6] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};

  always @(rst_core_n or rst_ch_n or hresetn) begin
    reset_pins = {hresetn, rst_ch_n, rst_core_n};
    for (int i = 0; i < 6; i++) begin
      if (reset_last[i] && !reset_pins[i]) begin
        reset_fall[i] = $realtime;
      end
      if (!reset_last[i] && reset_pins[i] && $realtime - reset_fall[i] < RESET_NS - 0.001) begin
        fail($sformatf("bench reset %0d held for %0.3f ns only", i, $realtime - reset_fall[i]));
      end
    end
    reset_last = reset_pins;
  end

  // basic steps
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // a transfer starts in the data phase of the one before when called at
  // once, and otherwise after a random number of idle cycles
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, input logic [1:0] trans = 2'b10,
                              input bit select = 1'b1, input bit ready = 1'b1,
                              input logic [2:0] size = 3'b010, input bit no_wait = 1'b0);
    bit taken;
    int waited;
    if (!no_wait) begin
      if ($realtime != ahb_free_time || tb_random.chance(300)) begin
        repeat (1 + tb_random.below(3)) @(negedge hclk);
      end
    end
    ahb_hsel = select;
    ahb_haddr = addr;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_ready_enable = ready;

    // the address phase holds while ahb_hreadyout is low; it comes from a
    // flop, so its value now is the one the next edge sees
    waited = 0;
    forever begin
      taken = (ahb_hreadyout === 1'b1) || !ready;
      @(negedge hclk);
      if (taken) begin
        break;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("ahb transfer to %h waited %0d cycles for ahb_hreadyout", addr, waited));
        break;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_ready_enable = 1'b1;
    ahb_hwdata = write ? wdata : 32'h0;
    rdata = ahb_hrdata;
    ahb_free_time = $realtime;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, data, unused);
    if (addr == REG_TIMEOUT) begin
      model.timeout_written(int'(data[7:0]), $realtime);
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_transfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
    end
  endtask

  function automatic logic [11:0] counter_addr(int channel, int counter);
    return 12'h100 + 12'(32 * channel) + 12'(4 * counter);
  endfunction

  task automatic counter_read(input int channel, input int counter, output int value);
    logic [31:0] data;
    reg_read(counter_addr(channel, counter), data);
    value = int'(data[15:0]);
  endtask

  // expected values of -1 are not checked
  task automatic counters_expect(input int channel, input int timeouts, input int errors,
                                 input int late, input int unexpected, input int down,
                                 input string what);
    int expected [5];
    int value;
    string names [5];
    expected = '{timeouts, errors, late, unexpected, down};
    names = '{"TIMEOUTS", "RD_ERRORS", "LATE_BEATS", "UNEXP_BEATS", "DOWN_EVENTS"};
    for (int c = 0; c < 5; c++) begin
      if (expected[c] >= 0) begin
        counter_read(channel, c, value);
        if (value != (expected[c] & 32'hffff)) begin
          fail($sformatf("%s: channel %0d %s is %0d, expected %0d", what, channel, names[c], value,
                         expected[c]));
        end
      end
    end
  endtask

  // event counters of every channel, read before a phase and compared after it
  task automatic counters_snapshot(output int values [4][4]);
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        counter_read(k, c, values[k][c]);
      end
    end
  endtask

  task automatic counters_change(input int base [4][4], input int channel, input int timeouts,
                                 input int errors, input int late, input int unexpected, input string what);
    int expected [4];
    int value;
    string names [4];
    expected = '{timeouts, errors, late, unexpected};
    names = '{"TIMEOUTS", "RD_ERRORS", "LATE_BEATS", "UNEXP_BEATS"};
    for (int c = 0; c < 4; c++) begin
      counter_read(channel, c, value);
      if (((value - base[channel][c]) & 32'hffff) != (expected[c] & 32'hffff)) begin
        fail($sformatf("%s: channel %0d %s rose by %0d, expected %0d", what, channel, names[c],
                       (value - base[channel][c]) & 32'hffff, expected[c]));
      end
    end
  endtask

  task automatic quiet_counters(input string what);
    for (int k = 0; k < 4; k++) begin
      counters_expect(k, 0, channels[k].error_fragments, 0, 0, 0, what);
    end
    reg_expect(REG_STATUS, 32'h0, 32'hf, what);
  endtask

  function automatic void set_latency(int low, int high, int gap, int order);
    for (int k = 0; k < 4; k++) begin
      channels[k].latency_min = low;
      channels[k].latency_max = high;
      channels[k].beat_gap_max = gap;
      channels[k].order = order;
    end
  endfunction

  function automatic void set_errors(int permille);
    for (int k = 0; k < 4; k++) begin
      channels[k].error_permille = permille;
    end
  endfunction

  function automatic void clear_statistics();
    for (int k = 0; k < 4; k++) begin
      channels[k].error_fragments = 0;
      channels[k].unexpected_sent = 0;
      channels[k].max_open = channels[k].open_count;
    end
  endfunction

  function automatic void set_host(int rate, int w1, int w2, int w3, int w4, int stall, int stall_max);
    host_rate_permille = rate;
    host_size_weight = '{w1, w2, w3, w4};
    rsp_stall_permille = stall;
    rsp_stall_max = stall_max;
  endfunction

  function automatic int latency_cycles(real ns);
    return int'(ns / CHANNEL_PERIOD_NS + 0.5);
  endfunction

  function automatic bit channels_busy();
    for (int k = 0; k < 4; k++) begin
      if (!channels[k].dead && (channels[k].open_count > 0 || channels[k].pending_jobs > 0)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // stop the host and wait until every accepted line has come back and
  // the channels have nothing left to send
  task automatic drain(input string what, input real limit = 20000.0);
    real start;
    host_auto = 1'b0;
    start = $realtime;
    while ((request_queue.size() > 0 || host_holding || model.outstanding() > 0 || channels_busy()) &&
           $realtime - start < limit) begin
      core_cycles(8);
    end
    if (model.outstanding() > 0 || host_holding || request_queue.size() > 0) begin
      fail($sformatf("%s: %0d lines not returned after %0.0f ns (host holding %0b, queued %0d)",
                     what, model.outstanding(), limit, host_holding, request_queue.size()));
      model.report_outstanding(8);
    end
    if (channels_busy()) begin
      fail($sformatf("%s: channels still busy after %0.0f ns", what, limit));
    end
  endtask

  function automatic void push_request(logic [39:0] addr, int lines, logic [3:0] opcode, real not_before);
    request_item item;
    item = new;
    item.addr = addr;
    item.lines = 2'(lines);
    item.opcode = opcode;
    item.not_before = not_before;
    request_queue.push_back(item);
  endfunction

  function automatic void insert_request(logic [39:0] addr, int lines, logic [3:0] opcode, real not_before);
    request_item item;
    int position;
    item = new;
    item.addr = addr;
    item.lines = 2'(lines);
    item.opcode = opcode;
    item.not_before = not_before;
    position = request_queue.size();
    while (position > 0 && request_queue[position - 1].not_before > not_before) begin
      position--;
    end
    request_queue.insert(position, item);
  endfunction

  function automatic logic [39:0] random_line(int pool);
    logic [63:0] word;
    word = tb_random.next64();
    if (pool >= 0) begin
      word[0] = pool[0];
    end
    return word[39:0];
  endfunction

  task automatic wait_host_idle();
    host_auto = 1'b0;
    while (host_holding || request_queue.size() > 0) begin
      core_cycles(1);
    end
  endtask

  // resets at the specified minimum length
  task automatic core_reset_pulse(input real length);
    real start;
    start = $realtime;
    rst_core_n = 1'b0;
    model.core_reset_begin(start);
    #(length);
    rst_core_n = 1'b1;
    model.core_reset_end($realtime);
    model.timeout_unsettled(start, $realtime);
  endtask

  task automatic channel_reset_pulse(input int channel, input real length);
    real start;
    start = $realtime;
    rst_ch_n[channel] = 1'b0;
    #(length);
    channels[channel].dead = 1'b0;
    rst_ch_n[channel] = 1'b1;
    model.timeout_unsettled(start, $realtime);
  endtask

  task automatic ahb_reset_pulse(input real length);
    real start;
    start = $realtime;
    hresetn = 1'b0;
    model.disabled_mask = 4'b0000;
    if (model.timeout_reg != TIMEOUT_RESET_VALUE) begin
      model.timeout_written(TIMEOUT_RESET_VALUE, start);
    end
    #(length);
    hresetn = 1'b1;
    model.timeout_unsettled(start, $realtime);
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(REG_ID, ID_VALUE, 32'hffffffff, what);
    reg_expect(REG_CH_ENABLE, 32'hf, 32'hf, what);
    reg_expect(REG_TIMEOUT, 32'h40, 32'hff, what);
    reg_expect(REG_STATUS, 32'h0, 32'hf, what);
  endtask

  // lines each pool takes with rsp_ready low; a smaller count at the end
  // of a run than at its start is a leaked slot
  task automatic fill_pool(input int pool, output int accepted);
    int base;
    real start;
    wait_host_idle();
    base = model.lines_accepted;
    rsp_hold_low = 1'b1;
    host_pool = pool;
    set_host(1000, 1, 0, 0, 0, 0, 1);
    host_auto = 1'b1;
    start = $realtime;
    while (host_block < 100 && $realtime - start < 3000.0) begin
      core_cycles(4);
    end
    host_auto = 1'b0;
    accepted = model.lines_accepted - base;
    if (accepted < 128) begin
      fail($sformatf("pool %0d took only %0d lines", pool, accepted));
    end
    rsp_hold_low = 1'b0;
    host_pool = -1;
    drain("pool count");
  endtask

  task automatic pool_count(output int counts [2]);
    set_latency(20, 40, 2, 0);
    set_errors(0);
    fill_pool(0, counts[0]);
    fill_pool(1, counts[1]);
    $display("pools took %0d and %0d lines with rsp_ready low", counts[0], counts[1]);
  endtask

  // steady-state read bandwidth at a fixed loaded latency
  task automatic test_workload(input real latency_ns, input string figure);
    real t1;
    real t2;
    int n1;
    int n2;
    int commands [4];
    real rate;
    set_latency(latency_cycles(latency_ns), latency_cycles(latency_ns), 1, 0);
    set_errors(0);
    set_host(1000, 20, 20, 0, 60, 0, 1);
    host_opcode_mask = 4'h3;
    host_auto = 1'b1;
    #600.0;
    t1 = $realtime;
    n1 = model.lines_returned;
    for (int k = 0; k < 4; k++) begin
      channels[k].measure = 1'b1;
      commands[k] = channels[k].commands;
    end
    #2000.0;
    t2 = $realtime;
    n2 = model.lines_returned;
    for (int k = 0; k < 4; k++) begin
      channels[k].measure = 1'b0;
      commands[k] = channels[k].commands - commands[k];
    end
    rate = real'(n2 - n1) * 64.0 / (t2 - t1);
    $display("FIGURE %s %0.2f", figure, rate);
    $display("FIGURE %s_window_start_ns %0.1f", figure, t1);
    $display("FIGURE %s_window_end_ns %0.1f", figure, t2);
    for (int k = 0; k < 4; k++) begin
      $display("channel %0d: %0d commands, at most %0d outstanding", k, channels[k].commands, channels[k].max_open);
    end

    // tag use over the window, in channel cycles at the pins
    for (int k = 0; k < 4; k++) begin
      if (channels[k].reuse_count == 0 || channels[k].answer_count == 0 || channels[k].measured_cycles == 0) begin
        fail($sformatf("workload: no tag reuse measured on channel %0d", k));
        continue;
      end
      $display("channel %0d: %0.2f GB/s, %0.2f commands open on average, beat 1 %0.2f cycles after its command on average",
               k, real'(commands[k]) * 32.0 / (t2 - t1),
               real'(channels[k].open_sum) / real'(channels[k].measured_cycles),
               real'(channels[k].answer_sum) / real'(channels[k].answer_count));
      $display("channel %0d: tag reuse %0d/%0.2f/%0d cycles (min/mean/max) from beat 1 to the next command with the tag, over %0d reuses",
               k, channels[k].reuse_min, real'(channels[k].reuse_sum) / real'(channels[k].reuse_count),
               channels[k].reuse_max, channels[k].reuse_count);
    end
    drain("workload");
    quiet_counters("workload");
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 4; phase++) begin
      for (int k = 0; k < 4; k++) begin
        channels[k].latency_min = tb_random.range(8, 60);
        channels[k].latency_max = channels[k].latency_min + tb_random.range(0, 320);
        channels[k].beat_gap_max = tb_random.range(1, 8);
        channels[k].order = tb_random.range(0, 1);
        channels[k].error_permille = 20;
      end
      set_host(tb_random.range(200, 1000), tb_random.range(1, 10), tb_random.range(0, 10),
               tb_random.range(0, 10), tb_random.range(0, 10), tb_random.range(0, 150),
               tb_random.range(1, 60));
      host_dup_permille = 30;
      host_tag_repeat_permille = 50;
      host_wrap_permille = 5;
      host_opcode_mask = 4'hf;
      host_auto = 1'b1;
      #700.0;
    end
    drain("random");
    host_dup_permille = 0;
    host_tag_repeat_permille = 0;
    host_wrap_permille = 0;
    quiet_counters("random");
  endtask

  task automatic test_interleave();
    for (int k = 0; k < 4; k++) begin
      channels[k].order = 2;
      channels[k].group_min = 4;
      channels[k].group_max = 48;
      channels[k].group_wait = 60;
      channels[k].error_permille = 10;
    end
    set_host(1000, 20, 20, 10, 50, 100, 30);
    host_auto = 1'b1;
    #1600.0;
    drain("interleave");
    quiet_counters("interleave");
  endtask

  // one line whose half carries the given answer delays
  task automatic delayed_line(input int half, input int delay0, input int delay1, input int other_delay1);
    logic [39:0] line;
    int channel;
    line = random_line(-1);
    channel = line_channel(line, half);
    channels[channel].fixed_beat0[line[39:1]] = delay0;
    channels[channel].fixed_beat1[line[39:1]] = delay1;
    if (other_delay1 > 0) begin
      channel = line_channel(line, 1 - half);
      channels[channel].fixed_beat0[line[39:1]] = 8;
      channels[channel].fixed_beat1[line[39:1]] = other_delay1;
    end
    push_request(line, 0, 4'h2, 0.0);
  endtask

  function automatic void clear_delays();
    for (int k = 0; k < 4; k++) begin
      channels[k].fixed_beat0.delete();
      channels[k].fixed_beat1.delete();
    end
  endfunction

  // 1 when the beat came after its tag timed out, 0 before, -1 too near to tell
  function automatic int beat_late(command_record command, int beat, int timeout);
    int delay;
    delay = int'(command.sent_cycle[beat] - command.recv_cycle);
    if (delay < timeout_low(timeout)) begin
      return 0;
    end
    if (delay > timeout_high(timeout)) begin
      return 1;
    end
    return -1;
  endfunction

  // unexpected beats of every kind: tags out of range, free tags, beat 1
  // ahead of beat 0 and a second beat 0, some with rd_error
  task automatic unexpected_beats();
    #100.0;
    for (int k = 0; k < 4; k++) begin
      channels[k].stray_error = (k % 2 == 1);
      channels[k].stray_tags = '{127, 100, 96, 3, 3, 20};
      channels[k].stray_beats = '{0, 1, 0, 1, 0, 1};
    end
    #100.0;
    for (int k = 0; k < 4; k++) begin
      channels[k].stray_error = 1'b0;
      channels[k].beat1_first = 3;
      channels[k].dup_beat0 = 3;
    end
    set_host(1000, 10, 10, 0, 10, 30, 10);
    host_auto = 1'b1;
    #300.0;
    drain("unexpected beats");
    for (int k = 0; k < 4; k++) begin
      if (channels[k].beat1_first != 0 || channels[k].dup_beat0 != 0) begin
        fail($sformatf("channel %0d saw too few commands for its unexpected beats", k));
      end
    end
  endtask

  // Outcomes of lines returned since entry first: a half whose other half was
  // surely good tells whether its beat 1 came after its strike.
  function automatic int learn_strikes(int first);
    command_record command;
    command_record other;
    for (int n = first; n < model.returned.size(); n++) begin
      for (int h = 0; h < 2; h++) begin
        command = model.returned[n].claimed[h];
        other = model.returned[n].claimed[1 - h];
        if (command != null && other != null && command.sent[1] && !command.error && !other.error &&
            model.timeout_rule(other) == POISON_NEVER) begin
          channels[command.channel].strikes.learn(command.recv_cycle, int'(command.sent_cycle[1] - command.recv_cycle),
                                                  model.returned[n].seen_poison);
        end
      end
    end
    return model.returned.size();
  endfunction

  localparam int REUSE_PROBES = 18;

  // All but one tag of every channel wait for late beats, while probe lines
  // put their beat 1 0 to 6 cycles past the strike. Each probe tag that
  // timed out is then freed and taken by the next command at once.
  task automatic timeout_reuse(input int tags [4]);
    int base [4][4];
    int hold;
    int hold_cycles;
    int seen;
    int commands_before [4];
    int timeouts [4];
    int lateness [4][8];
    int unknown [4];
    int gaps [4][$];
    int low;
    int high;
    int delay;
    int reused;
    int good_reuse;
    real start;
    logic [39:0] line;
    logic [39:0] chain_line [2];
    int chain_channel [2];
    int chain_count [2];
    logic [40:0] key;
    real due;
    int lateness_next [4];
    int struck;
    line_record entry;
    command_record command;

    set_latency(8, 12, 2, 0);
    lateness_next = '{0, 3, 5, 2};
    set_errors(0);
    set_host(1000, 1, 0, 0, 0, 0, 1);
    counters_snapshot(base);
    model.keep_returned = 1'b1;
    model.returned.delete();
    seen = 0;

    // nearly every tag held by a fragment that times out and answers late
    hold = 96;
    for (int k = 0; k < 4; k++) begin
      commands_before[k] = channels[k].commands;
      if (tags[k] - 1 < hold) begin
        hold = tags[k] - 1;
      end
    end
    hold_cycles = 72 * REUSE_PROBES + 100;
    for (int i = 0; i < hold; i++) begin
      for (int p = 0; p < 2; p++) begin
        line = random_line(p);
        for (int h = 0; h < 2; h++) begin
          channels[2 * p + h].fixed_beat0[line[39:1]] = 8;
          channels[2 * p + h].fixed_beat1[line[39:1]] = hold_cycles;
          channels[2 * p + h].stale_data[line[39:1]] = 1'b1;
        end
        push_request(line, 0, 4'h4, 0.0);
      end
    end
    wait_host_idle();
    start = $realtime;
    for (int k = 0; k < 4; k++) begin
      while (channels[k].commands < commands_before[k] + hold && $realtime - start < 500.0) begin
        core_cycles(4);
      end
    end

    // One chain of probe lines per pool, the probe half alternating between
    // the pool's channels. After each probe a plain line is presented to
    // reach its partitions just before the strike, so that it takes the
    // probe's tag as soon as that is free, and the next probe follows it.
    for (int p = 0; p < 2; p++) begin
      chain_line[p] = random_line(p);
      chain_channel[p] = 2 * p;
      chain_count[p] = 1;
      channels[2 * p].late_target[chain_line[p][39:1]] = lateness_next[2 * p];
      push_request(chain_line[p], 0, 4'hc, 0.0);
    end
    start = $realtime;
    while ((chain_count[0] < REUSE_PROBES || chain_count[1] < REUSE_PROBES) && $realtime - start < 5000.0) begin
      core_cycles(1);
      seen = learn_strikes(seen);
      for (int p = 0; p < 2; p++) begin
        key = model.command_key(chain_channel[p], chain_line[p][39:1]);
        if (chain_count[p] < REUSE_PROBES && model.commands.exists(key)) begin
          command = model.commands[key].items[0];
          channels[chain_channel[p]].strikes.span(command.recv_cycle, low, high);
          if (low > high) begin
            low = 16 * model.timeout_reg;
          end
          due = command.recv_time + CHANNEL_PERIOD_NS * real'(low) - 6.0;
          insert_request(random_line(p), 0, 4'hd, due);
          chain_line[p] = random_line(p);
          chain_channel[p] ^= 1;
          chain_count[p]++;
          lateness_next[chain_channel[p]] = (lateness_next[chain_channel[p]] + 1) % 7;
          channels[chain_channel[p]].late_target[chain_line[p][39:1]] = lateness_next[chain_channel[p]];
          insert_request(chain_line[p], 0, 4'hc, due + 1.0);
        end
      end
    end
    drain("timeout: tags reused after late beats");
    void'(learn_strikes(seen));

    // where each probe's beat 1 fell against its strike
    timeouts = '{hold, hold, hold, hold};
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        lateness[k][j] = 0;
      end
    end
    unknown = '{0, 0, 0, 0};
    reused = 0;
    good_reuse = 0;
    foreach (model.returned[n]) begin
      entry = model.returned[n];
      for (int h = 0; h < 2; h++) begin
        command = entry.claimed[h];
        if (command != null && command.probe) begin
          timeouts[command.channel] += entry.seen_poison ? 1 : 0;
          channels[command.channel].strikes.span(command.recv_cycle, low, high);
          delay = int'(command.sent_cycle[1] - command.recv_cycle);
          if (low != high) begin
            unknown[command.channel]++;
          end else if (delay - low >= 0 && delay - low <= 6) begin
            lateness[command.channel][delay - low]++;
          end else begin
            lateness[command.channel][7]++;
          end
          if (entry.seen_poison && command.successor != null) begin
            gaps[command.channel].push_back(int'(command.successor.recv_cycle - command.sent_cycle[1]));
          end
        end
      end
    end
    // lines that took a timed-out probe's tag next
    foreach (model.returned[n]) begin
      entry = model.returned[n];
      for (int h = 0; h < 2; h++) begin
        command = entry.claimed[h];
        if (command != null && command.probe && entry.seen_poison && command.successor != null) begin
          foreach (model.returned[m]) begin
            if (model.returned[m].claimed[0] == command.successor || model.returned[m].claimed[1] == command.successor) begin
              reused++;
              good_reuse += model.returned[m].seen_poison ? 0 : 1;
            end
          end
        end
      end
    end
    $display("timeout: %0d lines took the tag of a timed-out probe next, %0d of them returned good", reused, good_reuse);
    for (int k = 0; k < 4; k++) begin
      gaps[k].sort();
      $display("timeout: channel %0d %0d held tags, %0d timeouts; beat 1 past the strike by 0..6 cycles: %0d %0d %0d %0d %0d %0d %0d, other %0d, strike unknown %0d",
               k, hold, timeouts[k], lateness[k][0], lateness[k][1], lateness[k][2], lateness[k][3],
               lateness[k][4], lateness[k][5], lateness[k][6], lateness[k][7], unknown[k]);
      if (gaps[k].size() > 0) begin
        $display("timeout: channel %0d timed-out probe tags taken again %0d to %0d cycles after the late beat 1 (median %0d)",
                 k, gaps[k][0], gaps[k][$], gaps[k][gaps[k].size() / 2]);
      end
      struck = 0;
      for (int j = 1; j <= 6; j++) begin
        struck += lateness[k][j];
      end
      if (struck < 3) begin
        fail($sformatf("timeout: channel %0d had only %0d beats 1 within 6 cycles after the strike", k, struck));
      end
      counters_change(base, k, timeouts[k], 0, timeouts[k], 0, "timeout: tags reused after late beats");
      counters_expect(k, -1, -1, -1, -1, 0, "timeout: tags reused after late beats");
      channels[k].late_target.delete();
      channels[k].stale_data.delete();
    end
    reg_expect(REG_STATUS, 32'h0, 32'hf, "timeout: tags reused after late beats");
    model.keep_returned = 1'b0;
    model.returned.delete();
    clear_delays();
  endtask

  task automatic test_timeout();
    int timeout;
    int expect_timeouts [4];
    int late_min [4];
    int late_max [4];
    poison_rule_e rule [2];
    int timed_out [2];
    int late;
    int value;
    int most_before [4];
    int most_after [4];
    line_record line;
    command_record command;

    tag_phase(most_before);
    timeout = 3;
    reg_write(REG_TIMEOUT, timeout);
    #250.0;
    reg_expect(REG_TIMEOUT, timeout, 32'hff, "timeout: TIMEOUT");
    set_latency(10, 16, 2, 0);
    set_errors(0);
    set_host(1000, 1, 0, 0, 0, 0, 1);
    clear_statistics();
    model.keep_returned = 1'b1;
    model.returned.delete();

    // beat 1 swept across the window of 33 to 64 cycles, then beat 0
    for (int delay = 20; delay <= 80; delay++) begin
      delayed_line(delay % 2, 8, delay, 0);
      core_cycles(6);
    end
    for (int delay = 20; delay <= 80; delay += 2) begin
      delayed_line(delay % 4 / 2, delay, 130, 0);
      core_cycles(4);
    end
    // both beats late, beat 1 late alone, both halves late
    for (int i = 0; i < 6; i++) begin
      delayed_line(i % 2, 100 + i, 102 + i, 0);
      delayed_line(i % 2, 8, 110 + i, 0);
      core_cycles(4);
    end
    for (int i = 0; i < 3; i++) begin
      delayed_line(0, 8, 95 + i, 99 + i);
    end
    drain("timeout sweep");

    // about 40 tags of each channel time out together and are freed by
    // their late beats, at a rate that keeps the request queues short of
    // down detection
    set_host(700, 1, 0, 0, 0, 0, 1);
    for (int i = 0; i < 200; i++) begin
      delayed_line(0, 8, 100, 100);
    end
    drain("timeout burst");

    expect_timeouts = '{0, 0, 0, 0};
    late_min = '{0, 0, 0, 0};
    late_max = '{0, 0, 0, 0};
    foreach (model.returned[n]) begin
      line = model.returned[n];
      for (int h = 0; h < 2; h++) begin
        command = line.claimed[h];
        timed_out[h] = 0;
        rule[h] = POISON_NEVER;
        if (command == null) begin
          fail($sformatf("timeout: line %h half %0d never reached its channel", line.addr, h));
        end else begin
          rule[h] = model.timeout_rule(command);
          timed_out[h] = (rule[h] == POISON_ALWAYS) ? 1 : 0;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (rule[h] == POISON_EITHER) begin
          if (rule[1 - h] != POISON_NEVER) begin
            fail($sformatf("timeout: line %h has no half clear of the timeout", line.addr));
          end
          timed_out[h] = line.seen_poison ? 1 : 0;
        end
      end
      if (line.seen_poison != (timed_out[0] || timed_out[1])) begin
        fail($sformatf("timeout: line %h poison %0b does not match its halves", line.addr, line.seen_poison));
      end
      for (int h = 0; h < 2; h++) begin
        command = line.claimed[h];
        if (command != null && timed_out[h] != 0) begin
          expect_timeouts[command.channel]++;
          late = beat_late(command, 0, timeout);
          late_min[command.channel] += 1 + ((late > 0) ? 1 : 0);
          late_max[command.channel] += 1 + ((late != 0) ? 1 : 0);
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      channels[k].strikes = new;
    end
    void'(learn_strikes(0));
    model.keep_returned = 1'b0;
    model.returned.delete();
    clear_delays();
    #300.0;
    unexpected_beats();
    #300.0;
    for (int k = 0; k < 4; k++) begin
      $display("channel %0d: %0d timeouts, %0d to %0d late beats, %0d unexpected beats expected", k,
               expect_timeouts[k], late_min[k], late_max[k], channels[k].unexpected_sent);
      counters_expect(k, expect_timeouts[k], 0, -1, channels[k].unexpected_sent, 0, "timeout");
      counter_read(k, COUNTER_LATE, value);
      if (value < late_min[k] || value > late_max[k]) begin
        fail($sformatf("timeout: channel %0d LATE_BEATS is %0d, expected %0d to %0d", k, value,
                       late_min[k], late_max[k]));
      end
    end
    timeout_reuse(most_before);
    reg_write(REG_TIMEOUT, 32'h40);
    #250.0;

    // late beats 1 freed their tags
    tag_phase(most_after);
    for (int k = 0; k < 4; k++) begin
      if (most_after[k] != most_before[k]) begin
        fail($sformatf("timeout: channel %0d used %0d tags before the timeouts and %0d after", k,
                       most_before[k], most_after[k]));
      end
    end
  endtask

  task automatic test_errors();
    set_latency(20, 90, 4, 1);
    set_errors(120);
    clear_statistics();
    set_host(700, 30, 20, 10, 40, 50, 20);
    host_auto = 1'b1;
    #1200.0;
    drain("errors");
    unexpected_beats();
    #300.0;
    for (int k = 0; k < 4; k++) begin
      if (channels[k].error_fragments == 0) begin
        fail($sformatf("errors: channel %0d returned no read error", k));
      end
      counters_expect(k, 0, channels[k].error_fragments, 0, channels[k].unexpected_sent, 0, "errors");
    end
    reg_expect(REG_STATUS, 32'h0, 32'hf, "errors");
    trailing_beats();
  endtask

  // A further beat 0 and beat 1 follow a tag's beat 1 within three cycles,
  // while its completion is still queued, with noise data and some with
  // rd_error. They are unexpected and leave the line clean. Then the same
  // after late beats 1, whose beats carry noise data as well.
  task automatic trailing_beats();
    int base [4][4];
    int sent [4];
    int clean;
    real written;
    logic [39:0] line;
    set_latency(10, 20, 2, 0);
    set_errors(0);
    reg_write(REG_TIMEOUT, 3);
    written = $realtime;
    counters_snapshot(base);
    for (int k = 0; k < 4; k++) begin
      sent[k] = channels[k].trail_sent;
    end
    model.keep_returned = 1'b1;
    model.returned.delete();
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        channels[k].trail_count = 4;
        channels[k].trail_error = (round == 0);
      end
      for (int i = 0; i < 6; i++) begin
        push_request(random_line(-1), tb_random.range(1, 3), 4'(tb_random.below(16)), 0.0);
      end
      drain("errors: beats after beat 1");
      for (int k = 0; k < 4; k++) begin
        if (channels[k].trail_count != 0) begin
          fail($sformatf("errors: channel %0d saw too few commands for its beats after beat 1", k));
          channels[k].trail_count = 0;
        end
      end
    end
    clean = 0;
    foreach (model.returned[n]) begin
      if ((model.returned[n].claimed[0] != null && model.returned[n].claimed[0].trail != 0) ||
          (model.returned[n].claimed[1] != null && model.returned[n].claimed[1].trail != 0)) begin
        clean += model.returned[n].seen_poison ? 0 : 1;
      end
    end
    model.keep_returned = 1'b0;
    model.returned.delete();

    // beat 1 certainly late (150 cycles against at most 68), and beat 0 on
    // time or late as well; the other half answers at once
    if ($realtime < written + CONFIG_SETTLE_NS) begin
      #(written + CONFIG_SETTLE_NS - $realtime);
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 2; i++) begin
        line = random_line(k / 2);
        channels[k].fixed_beat0[line[39:1]] = (i == 0) ? 8 : 120;
        channels[k].fixed_beat1[line[39:1]] = 150;
        channels[k].stale_data[line[39:1]] = 1'b1;
        channels[k].trail_at[line[39:1]] = 2;
        channels[k ^ 1].fixed_beat0[line[39:1]] = 4;
        channels[k ^ 1].fixed_beat1[line[39:1]] = 8;
        push_request(line, 0, 4'h9, 0.0);
      end
    end
    drain("errors: beats after a late beat 1");
    for (int k = 0; k < 4; k++) begin
      sent[k] = channels[k].trail_sent - sent[k];
      $display("errors: channel %0d sent %0d beats after beat 1", k, sent[k]);
      counters_change(base, k, 2, 0, 3, sent[k], "errors: beats after beat 1");
      channels[k].fixed_error.delete();
      channels[k].stale_data.delete();
      channels[k].trail_at.delete();
    end
    $display("errors: %0d lines with beats after beat 1 returned clean", clean);
    if (clean < 8) begin
      fail($sformatf("errors: only %0d clean lines had beats after beat 1", clean));
    end
    clear_delays();
    reg_write(REG_TIMEOUT, 32'h40);
  endtask

  task automatic test_dead();
    int dead;
    real start;
    dead = 2;
    reg_write(REG_TIMEOUT, 8);
    #250.0;
    set_latency(30, 60, 2, 0);
    set_errors(0);
    set_host(600, 30, 20, 0, 50, 0, 1);
    host_auto = 1'b1;
    #400.0;

    // the channel stops returning beats and credits
    start = $realtime;
    channels[dead].dead = 1'b1;
    model.flush_begin(dead, start);
    #800.0;
    host_max_block = 0;
    #600.0;
    if (host_max_block > 100) begin
      fail($sformatf("dead: host port blocked for %0d cycles after the channel went down", host_max_block));
    end
    reg_expect(REG_STATUS, 32'h1 << dead, 32'hf, "dead: STATUS");
    drain("dead");
    #400.0;
    for (int k = 0; k < 4; k++) begin
      if (k == dead) begin
        counters_expect(k, channels[k].open_count, 0, 0, 0, 1, "dead");
      end else begin
        counters_expect(k, 0, 0, 0, 0, 0, "dead");
      end
    end

    // recovery
    channel_reset_pulse(dead, RESET_NS);
    #300.0;
    reg_expect(REG_STATUS, 32'h0, 32'hf, "dead: STATUS after channel reset");
    counters_expect(dead, 0, 0, 0, 0, 1, "dead: after channel reset");
    host_auto = 1'b1;
    #500.0;
    drain("dead recovery");
    ahb_reset_pulse(RESET_NS);
    #250.0;
    counters_expect(dead, -1, -1, -1, -1, 0, "dead: after hresetn");
    check_reset_values("dead: after hresetn");
  endtask

  task automatic tag_phase(output int most [4]);
    set_latency(320, 320, 1, 0);
    clear_statistics();
    set_host(1000, 20, 20, 0, 60, 0, 1);
    host_auto = 1'b1;
    #900.0;
    for (int k = 0; k < 4; k++) begin
      most[k] = channels[k].max_open;
    end
    drain("exhaust tags");
  endtask

  task automatic test_exhaust();
    int accepted;
    int most1 [4];
    int most2 [4];
    real start;

    // both pools full at once
    wait_host_idle();
    set_latency(40, 80, 2, 0);
    set_errors(0);
    rsp_hold_low = 1'b1;
    set_host(1000, 1, 0, 0, 0, 0, 1);
    accepted = model.lines_accepted;
    host_auto = 1'b1;
    start = $realtime;
    while (host_block < 100 && $realtime - start < 3000.0) begin
      core_cycles(4);
    end
    host_auto = 1'b0;
    accepted = model.lines_accepted - accepted;
    $display("exhaust: %0d lines taken with rsp_ready low and both pools open", accepted);
    if (accepted < 128) begin
      fail($sformatf("exhaust: only %0d lines taken before req_ready stayed low", accepted));
    end

    // the full pools drain while new lines keep arriving, so that the slots of
    // the highest group still meet finished slots of lower groups
    set_host(1000, 20, 20, 0, 60, 0, 1);
    host_auto = 1'b1;
    rsp_hold_low = 1'b0;
    #1500.0;
    drain("exhaust pools");

    // credits withheld, then released before the channel would go down
    set_latency(latency_cycles(80.0), latency_cycles(80.0), 1, 0);
    set_host(1000, 20, 20, 0, 60, 0, 1);
    host_auto = 1'b1;
    #200.0;
    for (int k = 0; k < 4; k++) begin
      channels[k].credit_hold = 1'b1;
    end
    #400.0;
    for (int k = 0; k < 4; k++) begin
      channels[k].credit_hold = 1'b0;
    end
    #200.0;
    drain("exhaust credits withheld");

    // three credits per channel after a reset, returned slowly
    for (int k = 0; k < 4; k++) begin
      channels[k].credit_limit = 3;
      channels[k].credit_return_min = 30;
      channels[k].credit_return_max = 40;
    end
    @(negedge clk_core);
    rst_ch_n = 4'b0000;
    #(RESET_NS);
    rst_ch_n = 4'b1111;
    #100.0;
    host_auto = 1'b1;
    #500.0;
    drain("exhaust few credits");
    for (int k = 0; k < 4; k++) begin
      channels[k].credit_limit = 64;
      channels[k].credit_return_min = 2;
      channels[k].credit_return_max = 8;
    end
    rst_ch_n = 4'b0000;
    #(RESET_NS);
    rst_ch_n = 4'b1111;
    #100.0;
    reg_expect(REG_STATUS, 32'h0, 32'hf, "exhaust: STATUS");

    // every tag in use, twice, to show that none leaked
    tag_phase(most1);
    tag_phase(most2);
    for (int k = 0; k < 4; k++) begin
      $display("channel %0d: at most %0d tags in use", k, most1[k]);
      if (most1[k] < 48 || most1[k] > 96 || most1[k] != most2[k]) begin
        fail($sformatf("exhaust: channel %0d used %0d and then %0d tags", k, most1[k], most2[k]));
      end
    end
    quiet_counters("exhaust");
  endtask

  // fill_valid is not a port, so latency counts from the line's last beat on
  // the channel port, and the partition's return path gets 14 core cycles on
  // top of the specified 8: 2 into the store and queue, 4 for the pointer
  // synchronizer and its input phase, 4 more for the partition's gate to
  // open, and 4 to read the queue and store into the fill register
  localparam int WAKE_BOUND_CYCLES = 22;
  localparam int BURST_TRIALS = 20;
  localparam int BURST_LINES = 8;

  task automatic test_wake();
    real worst;
    real cycles;
    real raised;
    int lines;
    set_latency(40, 40, 1, 0);
    set_errors(0);
    worst = 0.0;
    for (int i = 0; i < 12; i++) begin
      #150.0;
      lines = (i % 4 < 2) ? 0 : ((i % 4 == 2) ? 1 : 3);
      push_request(random_line((i % 4 < 2) ? i % 2 : -1), lines, 4'h1, 0.0);
      drain("wake");
      if (lines == 0) begin
        cycles = model.last_latency / core_period;
        if (cycles > worst) begin
          worst = cycles;
        end
        if (cycles > WAKE_BOUND_CYCLES) begin
          fail($sformatf("wake: line returned %0.1f cycles after its last beat, bound %0d", cycles,
                         WAKE_BOUND_CYCLES));
        end
      end
    end
    $display("wake: worst latency from last beat to response %0.1f cycles", worst);

    // the picker gate must still hand over a line that waited while idle
    rsp_hold_low = 1'b1;
    push_request(random_line(-1), 0, 4'h1, 0.0);
    while (host_holding || request_queue.size() > 0 || channels_busy()) begin
      core_cycles(1);
    end
    #400.0;
    @(negedge clk_core);
    raised = $realtime;
    rsp_hold_low = 1'b0;
    core_cycles(12);
    if (model.outstanding() != 0) begin
      fail("wake: line held while idle was not taken after rsp_ready rose");
    end else if ((model.last_response_time - raised) / core_period > 8.0) begin
      fail($sformatf("wake: held line taken %0.1f cycles after rsp_ready rose",
                     (model.last_response_time - raised) / core_period));
    end
    if (host_rsp_valid) begin
      fail("wake: rsp_valid still high after the last line was taken");
    end
    core_cycles(20);
    drain("wake picker");

    // one or two finished slots in a group, against fills of their own pair
    for (int trial = 0; trial < GROUP_TRIALS; trial++) begin
      group_trial(trial);
    end

    // the picker reads a slot while its tag memory neighbour is allocated
    for (int trial = 0; trial < TAG_WORD_TRIALS; trial++) begin
      tag_word_trial(trial % 2, (trial < 2) ? 2 * trial - 3 : -2);
    end

    // fill bursts that end into an idle partition
    for (int trial = 0; trial < BURST_TRIALS; trial++) begin
      burst_tail(trial);
    end
  endtask

  localparam int GROUP_TRIALS = 8;
  localparam int TAG_WORD_TRIALS = 10;

  // Eight lines of one pool mostly take neighbouring free slots, which lie
  // in one group of sixteen and alternate between the pool's two bank
  // pairs. Only lines 3 and 5, or line 3 alone, finish first, so the picker
  // sees one or two finished slots in the group. Lines 1 and 7, of the same
  // pair, send one half 3 or 4 cycles later, so that those fills meet the
  // picker's reads of that pair, and their other half much later. rsp_ready
  // stalls at random.
  task automatic group_trial(input int trial);
    logic [39:0] line;
    int pool;
    int delay [2];
    int step;
    wait_host_idle();
    pool = trial % 2;
    step = 3 + (trial / 2) % 2;
    rsp_stall_permille = 300;
    rsp_stall_max = 3;
    for (int i = 0; i < 8; i++) begin
      line = random_line(pool);
      if (i == 3 || (i == 5 && trial < 4)) begin
        delay = '{30, 31};
      end else if (i == 1) begin
        delay = '{30 + step, 60};
      end else if (i == 7) begin
        delay = '{60, 31 + step};
      end else begin
        delay = '{60, 61};
      end
      for (int h = 0; h < 2; h++) begin
        channels[2 * pool + h].fixed_beat0[line[39:1]] = delay[h] - 4;
        channels[2 * pool + h].fixed_beat1[line[39:1]] = delay[h];
      end
      push_request(line, 0, 4'(6 + i), 0.0);
    end
    drain("wake: one or two finished slots in a group", 1000.0);
    rsp_stall_permille = 0;
    clear_delays();
  endtask


  // Five lines of pool 1 fill the response queue and register while
  // rsp_ready is low, and a line of pool 0 finishes behind them, so its slot
  // waits for a free entry. rsp_ready rises on a known edge, which fixes the
  // cycle of the picker's read, and the next line of pool 0 is presented so
  // that its allocation falls one cycle before, in or after that read.
  // Lines of one pool mostly take neighbouring slots in turn, so when the
  // waiting slot is even the next line gets its odd neighbour in the same
  // tag memory word. The slots are not visible at the ports, so the trials
  // step the number of lines of pool 0 ahead of the waiting one to give it
  // either parity. Both lines differ in tag, opcode, line count and index.
  task automatic tag_word_trial(input int pads, input int offset);
    logic [39:0] line;
    logic [39:0] waiting;
    logic [40:0] key;
    real edge_time;
    wait_host_idle();
    set_latency(10, 14, 2, 0);
    rsp_hold_low = 1'b1;
    for (int i = 0; i < pads; i++) begin
      line = random_line(0);
      for (int h = 0; h < 2; h++) begin
        channels[h].fixed_beat0[line[39:1]] = 8;
        channels[h].fixed_beat1[line[39:1]] = 80;
      end
      push_request(line, 0, 4'h3, 0.0);
    end
    for (int i = 0; i < 4; i++) begin
      push_request(random_line(1), 0, 4'h1, 0.0);
    end

    // line 1 of this request is the waiting line
    line = random_line(1);
    waiting = line + 40'd1;
    for (int h = 0; h < 2; h++) begin
      channels[h].fixed_beat0[waiting[39:1]] = 20;
      channels[h].fixed_beat1[waiting[39:1]] = 30;
    end
    push_request(line, 1, 4'h5, 0.0);
    wait_host_idle();
    key = model.command_key(line_channel(waiting, 1), waiting[39:1]);
    edge_time = $realtime;
    while ((!model.commands.exists(key) || !model.commands[key].items[0].sent[1]) && $realtime - edge_time < 500.0) begin
      core_cycles(1);
    end
    core_cycles(24);

    @(posedge clk_core);
    edge_time = $realtime + 5.5 * core_period;
    push_request(random_line(0), 2, 4'ha, edge_time + real'(offset) * core_period - 0.25 * core_period);
    #(edge_time - $realtime - 0.5 * core_period);
    rsp_hold_low = 1'b0;
    drain("wake: read beside an allocation", 1000.0);
    clear_delays();
  endtask

  // Channel 3 answers eight lines in one burst while the picker drains a
  // backlog of pool 1, so those fills back up behind bank reads of their own
  // pair and the partition then falls idle with its last fragment still in
  // the fill path. Each trial moves the burst by one channel cycle, which
  // steps its end across the phase of clk_ch3 against clk_core.
  task automatic burst_tail(input int trial);
    logic [39:0] line;
    int delay;
    wait_host_idle();
    set_latency(30, 30, 2, 0);
    rsp_hold_low = 1'b1;

    // backlog of finished lines
    for (int i = 0; i < 24; i++) begin
      push_request(random_line(1), 0, 4'h1, 0.0);
    end

    // Pool 1 hands out its free slots lowest first, so the lines below
    // alternate between pairs 2 and 3 and every delayed one lands in the
    // same pair. All delayed beats 1 are due in one channel cycle.
    for (int j = 0; j < BURST_LINES; j++) begin
      line = random_line(1);
      delay = 75 + trial - 2 * j;
      channels[3].fixed_beat0[line[39:1]] = delay - BURST_LINES - 4;
      channels[3].fixed_beat1[line[39:1]] = delay;
      push_request(line, 0, 4'h1, 0.0);
      push_request(random_line(1), 0, 4'h1, 0.0);
    end
    wait_host_idle();
    #(60.0 + CHANNEL_PERIOD_NS * real'(trial));
    rsp_hold_low = 1'b0;
    drain("wake: fill burst into an idle partition", 500.0);
    clear_delays();
  endtask

  // lines through every channel
  task automatic traffic_burst(input int count);
    for (int i = 0; i < count; i++) begin
      push_request(random_line(-1), tb_random.range(0, 3), 4'(tb_random.below(16)), 0.0);
    end
    drain("traffic burst");
  endtask

  // lines with one half answered after the given number of cycles on each
  // channel of the mask; the poison each must show follows from TIMEOUT
  task automatic timeout_probe(input logic [3:0] channel_mask, input int delay, input string what);
    logic [39:0] line;
    for (int k = 0; k < 4; k++) begin
      if (channel_mask[k]) begin
        for (int i = 0; i < 2; i++) begin
          line = random_line(k / 2);
          channels[k].fixed_beat0[line[39:1]] = 8;
          channels[k].fixed_beat1[line[39:1]] = delay;
          push_request(line, 0, 4'h5, 0.0);
        end
      end
    end
    drain(what);
    clear_delays();
  endtask

  // CH_ENABLE in force: no command reaches a disabled channel, and every
  // line that touches one is poisoned
  task automatic enable_probe(input logic [3:0] enable, input string what);
    int previous [4];
    model.disabled_mask = ~enable;
    for (int k = 0; k < 4; k++) begin
      previous[k] = channels[k].commands;
    end
    traffic_burst(24);
    for (int k = 0; k < 4; k++) begin
      if (!enable[k] && channels[k].commands != previous[k]) begin
        fail($sformatf("%s: disabled channel %0d received %0d commands", what, k,
                       channels[k].commands - previous[k]));
      end
    end
    model.disabled_mask = 4'b0000;
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [11:0] unmapped [6];
    logic [3:0] enables [3];
    logic [3:0] current_enable;
    logic [3:0] enable;
    int previous [4];
    int timeout;

    // reset values and the map
    check_reset_values("ahb reset values");
    for (int k = 0; k < 4; k++) begin
      counters_expect(k, 0, 0, 0, 0, 0, "ahb reset values");
    end
    unmapped = '{12'h010, 12'h0fc, 12'h114, 12'h180, 12'h200, 12'hffc};
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, 32'hffffffff, "ahb unmapped read");
    end

    // writes, ignored writes and transfer qualifiers
    reg_write(REG_CH_ENABLE, 32'h5);
    reg_expect(REG_CH_ENABLE, 32'h5, 32'hf, "ahb CH_ENABLE");
    reg_write(REG_TIMEOUT, 32'ha5);
    reg_expect(REG_TIMEOUT, 32'ha5, 32'hff, "ahb TIMEOUT");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hf);
    reg_write(counter_addr(1, COUNTER_RD_ERRORS), 32'hffff);
    reg_write(12'h010, 32'hffffffff);
    reg_expect(REG_ID, ID_VALUE, 32'hffffffff, "ahb ID after write");
    reg_expect(REG_STATUS, 32'h0, 32'hf, "ahb STATUS after write");
    reg_expect(counter_addr(1, COUNTER_RD_ERRORS), 32'h0, 32'hffff, "ahb counter after write");
    reg_expect(12'h010, 32'h0, 32'hffffffff, "ahb unmapped after write");
    ahb_transfer(1'b1, REG_TIMEOUT, 32'h3c, data, 2'b10, 1'b1, 1'b1, 3'b000);
    model.timeout_written(32'h3c, $realtime);
    reg_expect(REG_TIMEOUT, 32'h3c, 32'hff, "ahb byte-sized write");
    ahb_transfer(1'b1, REG_TIMEOUT, 32'h11, data, 2'b00);
    ahb_transfer(1'b1, REG_TIMEOUT, 32'h12, data, 2'b01);
    ahb_transfer(1'b1, REG_TIMEOUT, 32'h13, data, 2'b10, 1'b0);
    ahb_transfer(1'b1, REG_TIMEOUT, 32'h14, data, 2'b10, 1'b1, 1'b0);
    reg_expect(REG_TIMEOUT, 32'h3c, 32'hff, "ahb write without a transfer");
    ahb_transfer(1'b1, REG_TIMEOUT, 32'h15, data, 2'b11);
    model.timeout_written(32'h15, $realtime);
    reg_expect(REG_TIMEOUT, 32'h15, 32'hff, "ahb SEQ write");

    // a read in the cycle after a write to the same register, then a
    // second read back to back
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = REG_TIMEOUT;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hwdata = 32'h21;
    ahb_hwrite = 1'b0;
    model.timeout_written(32'h21, $realtime);
    @(negedge hclk);
    ahb_haddr = REG_CH_ENABLE;
    data = ahb_hrdata;
    if (data[7:0] !== 8'h21) begin
      fail($sformatf("ahb read after write of TIMEOUT gave %h, expected 21", data));
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
    if (data[3:0] !== 4'h5) begin
      fail($sformatf("ahb back-to-back read of CH_ENABLE gave %h, expected 5", data));
    end
    reg_write(REG_CH_ENABLE, 32'hf);
    reg_write(REG_TIMEOUT, 32'h40);
    #250.0;

    // CH_ENABLE: every channel disabled once
    set_latency(10, 20, 2, 0);
    set_errors(0);
    enables = '{4'he, 4'h7, 4'h9};
    foreach (enables[i]) begin
      reg_write(REG_CH_ENABLE, 32'(enables[i]));
      #250.0;
      enable_probe(enables[i], "ahb CH_ENABLE");
    end
    reg_write(REG_CH_ENABLE, 32'hf);
    #250.0;
    traffic_burst(12);

    // TIMEOUT: 2 ticks poisons a 90-cycle answer, 0 never does
    reg_write(REG_TIMEOUT, 2);
    #250.0;
    timeout_probe(4'hf, 90, "ahb TIMEOUT 2");
    reg_write(REG_TIMEOUT, 0);
    #250.0;
    timeout_probe(4'hf, 150, "ahb TIMEOUT 0");

    // CH_ENABLE and TIMEOUT written under traffic
    set_latency(10, 40, 3, 1);
    set_host(700, 30, 20, 10, 40, 30, 10);
    host_auto = 1'b1;
    for (int i = 0; i < 6; i++) begin
      enable = 4'(tb_random.below(16));
      timeout = (i % 3 == 2) ? 64 : tb_random.range(1, 6);
      model.disabled_mask = 4'b0000;
      reg_write(REG_CH_ENABLE, 32'(enable));
      reg_write(REG_TIMEOUT, timeout);
      #200.0;
      model.disabled_mask = ~enable;
      #50.0;
      for (int k = 0; k < 4; k++) begin
        previous[k] = channels[k].commands;
      end
      #250.0;
      for (int k = 0; k < 4; k++) begin
        if (!enable[k] && channels[k].commands != previous[k]) begin
          fail($sformatf("ahb: channel %0d received %0d commands 250 ns after it was disabled", k,
                         channels[k].commands - previous[k]));
        end
      end
    end
    model.disabled_mask = 4'b0000;
    reg_write(REG_CH_ENABLE, 32'hf);
    reg_write(REG_TIMEOUT, 2);
    drain("ahb under traffic");
    set_latency(10, 20, 2, 0);

    // configuration survives each reset alone but hresetn
    current_enable = 4'hf;
    for (int r = 0; r < 5; r++) begin
      enable = (r == 3) ? 4'he : 4'hb;
      if (enable != current_enable) begin
        reg_write(REG_CH_ENABLE, 32'(enable));
        current_enable = enable;
        #250.0;
      end
      if (r == 0) begin
        core_reset_pulse(RESET_NS);
      end else begin
        channel_reset_pulse(r - 1, RESET_NS);
      end
      #250.0;
      reg_expect(REG_CH_ENABLE, enable, 32'hf, "ahb CH_ENABLE after a reset");
      reg_expect(REG_TIMEOUT, 2, 32'hff, "ahb TIMEOUT after a reset");
      enable_probe(enable, "ahb CH_ENABLE after a reset");
      timeout_probe((r == 0) ? enable : (4'h1 << (r - 1)), 90, "ahb TIMEOUT after a reset");
    end
    ahb_reset_pulse(RESET_NS);
    #250.0;
    check_reset_values("ahb after hresetn");
    enable_probe(4'hf, "ahb CH_ENABLE after hresetn");
    timeout_probe(4'hf, 90, "ahb TIMEOUT after hresetn");
  endtask

  task automatic busy_traffic();
    set_latency(30, 150, 3, 1);
    set_host(800, 30, 20, 10, 40, 30, 10);
    host_auto = 1'b1;
  endtask

  // release a reset that began on a core clock edge exactly 64 ns later,
  // and present a request in the first cycle after it; which is -1 for
  // rst_core_n, else the channel
  task automatic release_with_request(input int which, input int pool, input real start);
    wait_host_idle();
    while ($realtime < start + RESET_NS - 1.5 * core_period) begin
      @(negedge clk_core);
    end
    push_request(random_line(pool), 0, 4'h6, $realtime + 0.5 * core_period);
    @(negedge clk_core);
    if (which < 0) begin
      rst_core_n = 1'b1;
      model.core_reset_end($realtime);
    end else begin
      rst_ch_n[which] = 1'b1;
    end
  endtask

  // TIMEOUT is written and a reset follows at an offset stepped across the
  // configuration transfer; two probes per channel then tell 2, 6 and 64
  // ticks apart
  task automatic config_reset_step(input int kind, input int offset, input int value);
    int channel;
    reg_write(REG_TIMEOUT, value);
    #(real'(offset));
    channel = offset % 4;
    case (kind)
      0: core_reset_pulse(RESET_NS);
      1: channel_reset_pulse(channel, RESET_NS);
      default: ahb_reset_pulse(RESET_NS);
    endcase
    #200.0;
    reg_expect(REG_TIMEOUT, model.timeout_reg, 32'hff, "resets: TIMEOUT after a reset");
    for (int k = 0; k < 4; k++) begin
      for (int d = 0; d < 2; d++) begin
        logic [39:0] line;
        line = random_line(k / 2);
        channels[k].fixed_beat0[line[39:1]] = 8;
        channels[k].fixed_beat1[line[39:1]] = (d == 0) ? 70 : 120;
        push_request(line, 0, 4'h3, 0.0);
      end
    end
    drain("resets configuration probe");
    clear_delays();
  endtask

  // Lines reach the channels as rst_core_n falls, so their commands become
  // orphans. Their beats, some with rd_error and all with data of their
  // own, come back only after several timeouts have passed since the reset
  // ended, first with TIMEOUT 2 and then with 1. The counters are read during
  // the reset, once the channel sides have seen it, and must not move again.
  task automatic orphan_resets();
    int base [4][4];
    int commands_before [4];
    int sent [4];
    int delay0;
    int delay1;
    int channel;
    logic [39:0] line;
    logic [39:0] first;
    real start;
    wait_host_idle();
    drain("resets: before the orphans");
    set_errors(0);
    set_latency(5, 8, 2, 0);
    for (int round = 0; round < 2; round++) begin
      reg_write(REG_TIMEOUT, 2 - round);
      for (int k = 0; k < 4; k++) begin
        commands_before[k] = channels[k].commands;
      end
      for (int i = 0; i < 4; i++) begin
        first = random_line(-1);
        for (int n = 0; n < 4; n++) begin
          line = first + 40'(n);
          for (int h = 0; h < 2; h++) begin
            channel = line_channel(line, h);
            delay1 = (round == 0) ? tb_random.range(300, 420) : tb_random.range(290, 370);
            delay0 = tb_random.chance(500) ? tb_random.range(10, 40) : delay1 - tb_random.range(2, 30);
            channels[channel].fixed_beat0[line[39:1]] = delay0;
            channels[channel].fixed_beat1[line[39:1]] = delay1;
            channels[channel].stale_data[line[39:1]] = 1'b1;
            channels[channel].fixed_error[line[39:1]] = tb_random.chance(400) ? tb_random.range(1, 3) : 0;
          end
        end
        push_request(first, 3, 4'h7, 0.0);
      end
      wait_host_idle();

      @(negedge clk_core);
      start = $realtime;
      rst_core_n = 1'b0;
      model.core_reset_begin(start);
      #36.0;
      counters_snapshot(base);
      while ($realtime < start + RESET_NS) begin
        @(negedge clk_core);
      end
      rst_core_n = 1'b1;
      model.core_reset_end($realtime);
      model.timeout_unsettled(start, $realtime);
      for (int k = 0; k < 4; k++) begin
        sent[k] = channels[k].commands - commands_before[k];
      end
      $display("resets: core reset of %0.1f ns with TIMEOUT %0d after %0d, %0d, %0d and %0d commands",
               $realtime - start, 2 - round, sent[0], sent[1], sent[2], sent[3]);

      // lines answered at once while the orphans' beats are still out
      if (round == 0) begin
        #(CONFIG_SETTLE_NS);
        for (int i = 0; i < 16; i++) begin
          push_request(random_line(-1), tb_random.range(0, 3), 4'h2, 0.0);
        end
      end
      drain("resets: orphans");
      #40.0;
      for (int k = 0; k < 4; k++) begin
        counters_change(base, k, 0, 0, 0, 0, "resets: orphan beats");
      end
      clear_delays();
      for (int k = 0; k < 4; k++) begin
        channels[k].stale_data.delete();
        channels[k].fixed_error.delete();
      end
    end
    reg_write(REG_TIMEOUT, 32'h40);
    #250.0;
    host_auto = 1'b1;
  endtask

  task automatic test_resets();
    int value;
    int rate_lines;
    real rate;
    real start;
    int most [4];
    logic [31:0] data;
    // long answers, so that orphans of the core reset come back while new
    // lines hold most slots
    set_errors(0);
    busy_traffic();
    set_latency(250, 350, 3, 1);
    #400.0;

    // core reset in mid-traffic; a request held from inside the reset is
    // presented in its first cycle
    wait_host_idle();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    start = $realtime;
    model.core_reset_begin(start);
    core_cycles(12);
    push_request(random_line(-1), 1, 4'h6, 0.0);
    while ($realtime < start + RESET_NS - 0.5 * core_period) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    model.core_reset_end($realtime);
    model.timeout_unsettled(start, $realtime);
    fork
      begin
        logic [31:0] id;
        ahb_transfer(1'b0, REG_ID, 32'h0, id);
        if (id !== ID_VALUE) begin
          fail($sformatf("resets: ID read after the core reset gave %h", id));
        end
      end
    join_none
    core_cycles(2);
    set_host(1000, 20, 20, 0, 60, 0, 1);
    host_auto = 1'b1;
    #400.0;
    busy_traffic();
    set_errors(30);
    #300.0;

    // core reset with the request queues backed up behind withheld credits
    set_errors(0);
    for (int k = 0; k < 4; k++) begin
      channels[k].credit_hold = 1'b1;
    end
    #150.0;
    start = $realtime;
    rst_core_n = 1'b0;
    model.core_reset_begin(start);
    #(RESET_NS);
    rst_core_n = 1'b1;
    model.core_reset_end($realtime);
    model.timeout_unsettled(start, $realtime);
    #60.0;
    for (int k = 0; k < 4; k++) begin
      channels[k].credit_hold = 1'b0;
    end
    #300.0;

    orphan_resets();

    // full rate again after the core reset
    set_errors(0);
    set_latency(latency_cycles(80.0), latency_cycles(80.0), 1, 0);
    set_host(1000, 20, 20, 0, 60, 0, 1);
    #300.0;
    rate_lines = model.lines_returned;
    #500.0;
    rate = real'(model.lines_returned - rate_lines) * 64.0 / 500.0;
    $display("resets: %0.1f GB/s after the core reset", rate);
    if (rate < 55.0) begin
      fail($sformatf("resets: only %0.1f GB/s after the core reset", rate));
    end

    // every tag back after the orphans drain
    set_errors(0);
    set_latency(300, 300, 1, 0);
    clear_statistics();
    #700.0;
    for (int k = 0; k < 4; k++) begin
      most[k] = channels[k].max_open;
      if (most[k] < 48) begin
        fail($sformatf("resets: channel %0d reached only %0d tags after the core reset", k, most[k]));
      end
    end
    busy_traffic();
    set_errors(30);
    #200.0;
    reg_expect(REG_STATUS, 32'h0, 32'hf, "resets: STATUS after the core reset");
    for (int k = 0; k < 4; k++) begin
      counters_expect(k, -1, -1, 0, 0, 0, "resets: orphans after the core reset");
    end

    // each channel reset in mid-traffic
    for (int k = 0; k < 4; k++) begin
      #200.0;
      counter_read(k, COUNTER_RD_ERRORS, value);
      if (value == 0) begin
        $display("note: channel %0d had no read error before its reset", k);
      end
      channels[k].error_permille = 0;
      #100.0;
      @(negedge clk_core);
      rst_ch_n[k] = 1'b0;
      start = $realtime;
      #(RESET_NS - 10.0 * core_period);
      release_with_request(k, k / 2, start);
      model.timeout_unsettled(start, $realtime);
      core_cycles(2);
      busy_traffic();
      #250.0;
      counters_expect(k, 0, 0, 0, 0, 0, "resets: after its channel reset");
      reg_expect(REG_STATUS, 32'h0, 32'hf, "resets: STATUS after a channel reset");
    end

    // AHB reset in mid-traffic, with an access in its first cycle
    reg_write(REG_TIMEOUT, 32'h60);
    #250.0;
    @(negedge hclk);
    hresetn = 1'b0;
    start = $realtime;
    model.timeout_written(TIMEOUT_RESET_VALUE, start);
    while ($realtime < start + RESET_NS - 2.0) begin
      @(negedge hclk);
    end
    hresetn = 1'b1;
    model.timeout_unsettled(start, $realtime);
    ahb_transfer(1'b0, REG_ID, 32'h0, data, 2'b10, 1'b1, 1'b1, 3'b010, 1'b1);
    if (data !== ID_VALUE) begin
      fail($sformatf("resets: ID read in the first cycle after hresetn gave %h", data));
    end
    reg_expect(REG_TIMEOUT, 32'h40, 32'hff, "resets: TIMEOUT after hresetn");
    reg_expect(REG_CH_ENABLE, 32'hf, 32'hf, "resets: CH_ENABLE after hresetn");
    #300.0;
    drain("resets");

    // each reset stepped across a configuration transfer
    set_latency(10, 20, 2, 0);
    set_errors(0);
    for (int step = 0; step < 8; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        config_reset_step(kind, 4 * step + kind, (step + kind) % 2 == 0 ? 2 : 6);
      end
    end
    reg_write(REG_TIMEOUT, 32'h40);
    #250.0;
    reg_expect(REG_STATUS, 32'h0, 32'hf, "resets: STATUS at the end");
    flush_bursts();
  endtask

  localparam int FLUSH_TRIALS = 9;
  localparam int FLUSH_LINES = 10;
  real flush_offset [4];

  task automatic reset_after_burst(input int channel, input int trial);
    real offset;
    real start;
    offset = 8.5 * real'(trial) / real'(FLUSH_TRIALS - 1) + ((channel / 2 == 1) ? 0.25 : 0.0);
    start = $realtime;
    while (channels[channel].due_sent < FLUSH_LINES && $realtime - start < 1000.0) begin
      #0.1;
    end
    if (channels[channel].due_sent < FLUSH_LINES) begin
      fail($sformatf("resets: channel %0d sent %0d of the %0d beats 1 of its burst", channel,
                     channels[channel].due_sent, FLUSH_LINES));
    end
    if (channels[channel].due_last_time + CHANNEL_PERIOD_NS * offset > $realtime) begin
      #(channels[channel].due_last_time + CHANNEL_PERIOD_NS * offset - $realtime);
    end
    flush_offset[channel] = offset;
    channel_reset_pulse(channel, RESET_NS);
  endtask

  // Completions queued as a channel reset lands: both channels of a pool
  // answer a burst of beats 1, one a cycle, and one of them is reset 0 to
  // 8.5 channel cycles after its last beat 1, the offset stepped by half a
  // cycle from trial to trial and a quarter apart between the pools.
  task automatic flush_bursts();
    logic [39:0] line;
    int good;
    int poisoned;
    string outcomes;
    set_latency(10, 20, 2, 0);
    set_errors(0);
    outcomes = "";
    for (int trial = 0; trial < FLUSH_TRIALS; trial++) begin
      wait_host_idle();
      model.keep_returned = 1'b1;
      model.returned.delete();
      for (int k = 0; k < 4; k++) begin
        channels[k].due_sent = 0;
      end
      for (int i = 0; i < FLUSH_LINES; i++) begin
        for (int p = 0; p < 2; p++) begin
          line = random_line(p);
          for (int h = 0; h < 2; h++) begin
            channels[2 * p + h].due_beat1[line[39:1]] = channels[2 * p + h].cycle + 70;
          end
          push_request(line, 0, 4'h8, 0.0);
        end
      end
      fork
        reset_after_burst(trial % 2, trial);
        reset_after_burst(2 + trial % 2, trial);
      join
      drain("resets: channel reset after a burst");
      for (int p = 0; p < 2; p++) begin
        good = 0;
        poisoned = 0;
        foreach (model.returned[n]) begin
          if (model.returned[n].opcode == 4'h8 && model.returned[n].addr[0] == p[0]) begin
            good += model.returned[n].seen_poison ? 0 : 1;
            poisoned += model.returned[n].seen_poison ? 1 : 0;
          end
        end
        outcomes = {outcomes, $sformatf(" %0d:%0.2f:%0d/%0d", 2 * p + trial % 2, flush_offset[2 * p + trial % 2], good, poisoned)};
      end
      for (int k = 0; k < 4; k++) begin
        channels[k].due_beat1.delete();
      end
    end
    $display("resets: channel, reset offset in cycles after the last beat 1, good/poisoned lines of the burst:%s", outcomes);
    model.keep_returned = 1'b0;
    model.returned.delete();
  endtask

  task automatic test_all_resets();
    real offset;
    real anchor;
    for (int i = 0; i < 12; i++) begin
      // random start state
      for (int k = 0; k < 4; k++) begin
        channels[k].latency_min = tb_random.range(8, 60);
        channels[k].latency_max = channels[k].latency_min + tb_random.range(0, 200);
        channels[k].beat_gap_max = tb_random.range(1, 6);
        channels[k].order = tb_random.range(0, 1);
        channels[k].error_permille = 20;
      end
      set_host(tb_random.range(300, 1000), 30, 20, 10, 40, tb_random.range(0, 100), tb_random.range(1, 30));
      host_auto = 1'b1;
      if (i % 3 == 1) begin
        reg_write(REG_TIMEOUT, 32'h50);
        reg_write(REG_CH_ENABLE, 32'h7);
      end
      #(real'(tb_random.range(150, 350)));

      // assertion phase stepped against a request crossing into the channels
      anchor = model.last_accept_time;
      while (model.last_accept_time == anchor) begin
        #0.05;
      end
      offset = 0.35 * i;
      #(offset);
      rst_core_n = 1'b0;
      rst_ch_n = 4'b0000;
      hresetn = 1'b0;
      model.core_reset_begin($realtime);
      model.disabled_mask = 4'b0000;
      if (model.timeout_reg != TIMEOUT_RESET_VALUE) begin
        model.timeout_written(TIMEOUT_RESET_VALUE, $realtime);
      end
      #(RESET_NS);
      rst_core_n = 1'b1;
      rst_ch_n = 4'b1111;
      hresetn = 1'b1;
      model.core_reset_end($realtime);
      model.timeout_unsettled($realtime - RESET_NS, $realtime);
      clear_statistics();
      #200.0;
      reg_expect(REG_TIMEOUT, 32'h40, 32'hff, "all_resets: TIMEOUT");
      reg_expect(REG_CH_ENABLE, 32'hf, 32'hf, "all_resets: CH_ENABLE");
      reg_expect(REG_STATUS, 32'h0, 32'hf, "all_resets: STATUS");
    end
    busy_traffic();
    #400.0;
    drain("all_resets");
    for (int k = 0; k < 4; k++) begin
      counters_expect(k, 0, channels[k].error_fragments, 0, 0, 0, "all_resets: final");
    end
  endtask

  // run
  initial begin
    string name;
    int seed;
    int first_counts [2];
    int last_counts [2];
    name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    trace_on = $value$plusargs("trace_line=%h", trace_line);
    test_name = name;
    run_seed = mix64(64'(seed) ^ 64'h0123_4567_89ab_cdef);
    setup_create(run_seed);
    model.timeout_reg = TIMEOUT_RESET_VALUE;

    // power-on reset of every domain
    rst_core_n = 1'b0;
    rst_ch_n = 4'b0000;
    hresetn = 1'b0;
    #100.0;
    rst_ch_n = 4'b1111;
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    ahb_started = 1'b1;
    #250.0;
    $display("test %s seed %0d clk_core period %0.3f ns", name, seed, core_period);
    pool_count(first_counts);

    case (name)
      "workload":     test_workload(80.0, "read_gbps");
      "workload_110": test_workload(110.0, "read_gbps_110");
      "random":       test_random();
      "interleave":   test_interleave();
      "timeout":      test_timeout();
      "errors":       test_errors();
      "dead":         test_dead();
      "exhaust":      test_exhaust();
      "wake":         test_wake();
      "ahb":          test_ahb();
      "resets":       test_resets();
      "all_resets":   test_all_resets();
      default:        fail($sformatf("unknown test %s", name));
    endcase

    drain("end of run");
    pool_count(last_counts);
    for (int p = 0; p < 2; p++) begin
      if (last_counts[p] < first_counts[p]) begin
        fail($sformatf("pool %0d took %0d lines at the start and %0d at the end: a slot leaked", p,
                       first_counts[p], last_counts[p]));
      end
    end
    if (model.stray_commands(1'b1) > 0) begin
      fail("commands were sent for lines that were not in flight");
    end
    $display("%0d lines accepted, %0d returned (%0d poisoned), %0d lost to core resets",
             model.lines_accepted, model.lines_returned, model.lines_poisoned, model.lines_lost);
    $display("longest wait of a complete line with rsp_ready high: %0.0f cycles", model.longest_wait);
    $display("FIGURE cycles %0d", int'($realtime / core_period));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, name);
    end
    $finish;
  end

  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.0f ns in %s (%0d lines outstanding)", $realtime, test_name,
             model.outstanding());
    $finish;
  end

endmodule
