module rdc_host_bfm (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [45:6]  req_addr,
  output logic [1:0]   req_lines,
  output logic [15:0]  req_tag,
  output logic [3:0]   req_opcode,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [511:0] rsp_data,
  input  logic [15:0]  rsp_tag,
  input  logic [3:0]   rsp_opcode,
  input  logic [1:0]   rsp_lines,
  input  logic [1:0]   rsp_index,
  input  logic         rsp_poison
);

  timeunit 1ns;
  timeprecision 1ps;

  import rdc_ref_pkg::*;

  request_item  current;
  logic [15:0]  next_tag = 16'd0;
  int           stall_left = 0;
  int           reset_cycles = 0;
  bit           was_in_reset = 1'b1;
  bit           waiting = 1'b0;
  logic [511:0] held_data = '0;
  logic [15:0]  held_tag = '0;
  logic [3:0]   held_opcode = '0;
  logic [1:0]   held_lines = '0;
  logic [1:0]   held_index = '0;
  logic         held_poison = 1'b0;
  real          last_edge = 0.0;
  real          half_period = 0.5;

  initial begin
    req_valid = 1'b0;
    req_addr = '0;
    req_lines = '0;
    req_tag = '0;
    req_opcode = '0;
    rsp_ready = 1'b0;
  end

  function automatic logic [15:0] free_tag();
    logic [15:0] busy[$];
    if (host_tag_repeat_permille > 0 && tb_random.chance(host_tag_repeat_permille)) begin
      foreach (model.tags_in_use[tag]) begin
        busy.push_back(tag);
        if (busy.size() >= 8) begin
          break;
        end
      end
      if (busy.size() > 0) begin
        return busy[tb_random.below(busy.size())];
      end
    end
    while (model.tag_busy(next_tag)) begin
      next_tag++;
    end
    next_tag++;
    return next_tag - 16'd1;
  endfunction

  function automatic void choose_request(real now);
    if (current != null) begin
      return;
    end
    if (request_queue.size() > 0) begin
      if (request_queue[0].not_before <= now) begin
        current = request_queue.pop_front();
      end
    end else if (host_auto && tb_random.chance(host_rate_permille)) begin
      current = make_request();
    end
    if (current != null) begin
      req_tag = free_tag();
      req_addr = current.addr;
      req_lines = current.lines;
      req_opcode = current.opcode;
    end
  endfunction

  function automatic bit choose_ready();
    if (rsp_hold_low) begin
      return 1'b0;
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (rsp_stall_permille > 0 && tb_random.chance(rsp_stall_permille)) begin
      stall_left = tb_random.range(1, rsp_stall_max) - 1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    real now;
    real edge_time;
    bit ready;
    now = $realtime;
    if (last_edge > 0.0) begin
      half_period = (now - last_edge) / 2.0;
    end
    last_edge = now;
    edge_time = now + half_period;

    if (model != null) begin
      // reset state of the core port
      if (rst_n !== 1'b1) begin
        reset_cycles++;
        was_in_reset = 1'b1;
      end else begin
        if (was_in_reset) begin
          host_started = 1'b1;
          waiting = 1'b0;
        end
        reset_cycles = 0;
        was_in_reset = 1'b0;
      end
      if (host_started && rst_n !== 1'b1 && reset_cycles > core_reset_grace) begin
        if (req_ready !== 1'b0) begin
          fail($sformatf("req_ready is %b while rst_core_n is low", req_ready));
        end
        if (rsp_valid !== 1'b0) begin
          fail($sformatf("rsp_valid is %b while rst_core_n is low", rsp_valid));
        end
      end

      // response port
      ready = choose_ready();
      rsp_ready = ready;
      if (!ready || rst_n !== 1'b1) begin
        model.rsp_low_time = edge_time;
      end
      host_rsp_valid = (rsp_valid === 1'b1);
      if (host_started && (rst_n === 1'b1 || reset_cycles <= core_reset_grace)) begin
        if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1) begin
          fail($sformatf("rsp_valid is unknown"));
        end
        if (waiting && rst_n === 1'b1) begin
          if (rsp_valid !== 1'b1) begin
            fail($sformatf("rsp_valid fell before the response (tag %h index %0d) was taken",
                           held_tag, held_index));
          end else if (rsp_data !== held_data || rsp_tag !== held_tag || rsp_opcode !== held_opcode ||
                       rsp_lines !== held_lines || rsp_index !== held_index || rsp_poison !== held_poison) begin
            fail($sformatf("response fields changed while waiting for rsp_ready (tag %h to %h, index %0d to %0d)",
                           held_tag, rsp_tag, held_index, rsp_index));
          end
        end
        waiting = 1'b0;
        if (rsp_valid === 1'b1) begin
          if (ready) begin
            model.check_response(rsp_tag, rsp_opcode, rsp_lines, rsp_index, rsp_data, rsp_poison, edge_time);
          end else begin
            waiting = 1'b1;
            held_data = rsp_data;
            held_tag = rsp_tag;
            held_opcode = rsp_opcode;
            held_lines = rsp_lines;
            held_index = rsp_index;
            held_poison = rsp_poison;
          end
        end
      end

      // request port
      choose_request(now);
      req_valid = (current != null);
      host_holding = (current != null);
      if (current != null && host_started) begin
        if (req_ready === 1'b1) begin
          model.request_accepted(req_tag, req_opcode, req_lines, req_addr, edge_time);
          current = null;
          host_block = 0;
        end else begin
          if (rst_n === 1'b1 && req_ready !== 1'b0) begin
            fail($sformatf("req_ready is unknown"));
          end
          host_block++;
          if (host_block > host_max_block) begin
            host_max_block = host_block;
          end
        end
      end else begin
        host_block = 0;
      end
    end
  end

endmodule
