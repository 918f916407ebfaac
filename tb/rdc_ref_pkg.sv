package rdc_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    POISON_NEVER,
    POISON_EITHER,
    POISON_ALWAYS
  } poison_rule_e;

  // run settings
  string       test_name = "";
  logic [63:0] run_seed = 64'd1;
  int unsigned error_count = 0;
  int unsigned error_limit = 20;
  real         core_period = 1.0;
  bit          trace_on = 1'b0;
  logic [39:0] trace_line = '0;

  // events of one line address, for diagnosis
  function automatic void trace(logic [39:0] line_addr, string message);
    if (trace_on && line_addr == trace_line) begin
      $display("trace %0.3f ns line %h: %s", $realtime, line_addr, message);
    end
  endfunction

  // The channel model counts a beat d cycles after its command, from the
  // cycle in which it takes the command to the cycle after it drives the
  // beat, which is one more than the count at the ports of the Interface
  // chapter (section Timeouts, late and unexpected beats): there a tag times
  // out between 16(T-1) and 16T-1 cycles after its command, and a beat
  // sampled in the cycle of the timeout comes before it. A beat at d below
  // timeout_low(T) therefore comes before every possible timeout and one at
  // d above timeout_high(T) after every one.
  function automatic int timeout_low(int t);
    return 16 * (t - 1) + 2;
  endfunction

  function automatic int timeout_high(int t);
    return 16 * t;
  endfunction

  localparam int TIMEOUT_RESET_VALUE = 64;
  localparam int CONFIG_SETTLE_NS = 200;

  // The picker serves finished slots round-robin, so a line that is
  // complete waits at most two rounds over the 256 slots, taken here at one
  // line in two cycles because a picker read can lose every other cycle to a
  // bank write. On top come the 22-cycle return from the last beat and a
  // full completion queue of 96 fragments ahead of the line's own.
  localparam int PICK_BOUND_CYCLES = 2 * 2 * 256 + 22 + 96;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
    if (error_count == error_limit) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // channel data
  function automatic logic [255:0] fragment_data(int channel, logic [38:0] channel_addr);
    logic [255:0] data;
    logic [63:0]  key;
    for (int w = 0; w < 4; w++) begin
      key = {25'd0, channel_addr} ^ (64'(channel) << 48) ^ (64'(w) << 56);
      data[64*w +: 64] = mix64(mix64(key) ^ run_seed);
    end
    return data;
  endfunction

  function automatic logic [511:0] line_data(logic [39:0] line_addr);
    int low_channel;
    low_channel = 2 * int'(line_addr[0]);
    return {fragment_data(low_channel + 1, line_addr[39:1]), fragment_data(low_channel, line_addr[39:1])};
  endfunction

  function automatic int line_channel(logic [39:0] line_addr, int half);
    return 2 * int'(line_addr[0]) + half;
  endfunction

  // read errors are a property of the address, so two commands for one
  // address always fail alike; bit 0 marks beat 0, bit 1 beat 1
  function automatic int error_kind(int channel, logic [38:0] channel_addr, int permille);
    logic [63:0] h;
    int kind;
    if (permille <= 0) begin
      return 0;
    end
    h = mix64({25'd0, channel_addr} ^ (64'(channel) << 50) ^ 64'h5eed_e770_0000_0000 ^ run_seed);
    if (int'(h[31:0] % 32'd1000) >= permille) begin
      return 0;
    end
    kind = int'(h[21:20]);
    return (kind == 0) ? 3 : kind;
  endfunction

  class rdc_random;
    logic [63:0] state = 64'd1;

    function new(logic [63:0] seed);
      state = mix64(seed ^ 64'h9e3779b97f4a7c15);
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = next64();
      return int'(value[63:32] % limit);
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int permille);
      return int'(below(1000)) < permille;
    endfunction
  endclass

  class command_record;
    int          channel = 0;
    int          tag = 0;
    logic [38:0] addr = '0;
    logic [1:0]  kind = '0;
    longint      recv_cycle = 0;
    real         recv_time = 0.0;
    int          timeout_value = 0;
    bit          sent [2] = '{1'b0, 1'b0};
    longint      sent_cycle [2] = '{0, 0};
    real         sent_time [2] = '{0.0, 0.0};
    bit          error = 1'b0;
    bit          discarded = 1'b0;
    bit          claimed = 1'b0;
    bit          hold_beat0 = 1'b0;
    bit          hold_beat1 = 1'b0;
    int          trail = 0;
    bit          probe = 1'b0;
    command_record successor;
  endclass

  class command_list;
    command_record items[$];
  endclass

  class line_record;
    logic [15:0]   tag = '0;
    logic [3:0]    opcode = '0;
    logic [1:0]    lines = '0;
    logic [1:0]    index = '0;
    logic [39:0]   addr = '0;
    real           accept_time = 0.0;
    bit            may_lost = 1'b0;
    bit            must_poison = 1'b0;
    bit            seen_poison = 1'b0;
    real           return_time = 0.0;
    real           last_beat_time = 0.0;
    command_record claimed [2];
  endclass

  // a window in which fragments already answered may still be flushed
  class flush_window;
    real start_time = 0.0;
    real end_time = 0.0;
  endclass

  // a window in which the timeout in force in some domain is not known exactly
  class timeout_window;
    real start_time = 0.0;
    real end_time = 0.0;
    int  values[$];
  endclass

  class request_item;
    logic [39:0] addr = '0;
    logic [1:0]  lines = '0;
    logic [3:0]  opcode = '0;
    real         not_before = 0.0;
  endclass

  class beat_job;
    command_record command;
    int            tag = 0;
    int            beat = 0;
    longint        ready = 0;
    logic [127:0]  data = '0;
    bit            error = 1'b0;
    bit            bogus = 1'b0;
    bit            trailing = 1'b0;
  endclass

  // Where a channel's timeouts strike. The tick is taken as free-running, so
  // a command received in channel cycle c times out K cycles later, where K
  // depends only on c mod 16: K = base - r, plus 16 when r is past the tick
  // phase. Every (phase, base) pair that the outcomes seen so far allow is kept.
  class strike_model;
    bit alive [16][256];

    function new();
      foreach (alive[p, b]) begin
        alive[p][b] = 1'b1;
      end
    endfunction

    function int strike(int phase, int base, int residue);
      return base - residue + ((residue > phase) ? 16 : 0);
    endfunction

    // a beat 1 that came delay cycles after its command, and whether its
    // fragment timed out
    function void learn(longint cycle, int delay, bit timed_out);
      int residue;
      int k;
      residue = int'(cycle % 16);
      foreach (alive[p, b]) begin
        if (alive[p][b]) begin
          k = strike(p, b, residue);
          if (timed_out ? (k >= delay) : (k < delay)) begin
            alive[p][b] = 1'b0;
          end
        end
      end
    endfunction

    // earliest and latest strike for a command received in this cycle; low
    // above high when no candidate is left
    function void span(longint cycle, output int low, output int high);
      int residue;
      int k;
      residue = int'(cycle % 16);
      low = 1 << 20;
      high = -1;
      foreach (alive[p, b]) begin
        if (alive[p][b]) begin
          k = strike(p, b, residue);
          if (k < low) begin
            low = k;
          end
          if (k > high) begin
            high = k;
          end
        end
      end
    endfunction
  endclass

  class channel_setup;
    // answer timing, in channel cycles from command to beat 1
    int latency_min = 85;
    int latency_max = 85;
    int beat_gap_max = 1;
    // 0 oldest first, 1 random among ready beats, 2 groups (beat 0s, then beat 1s)
    int order = 0;
    int group_min = 8;
    int group_max = 32;
    int group_wait = 40;
    int error_permille = 0;
    bit dead = 0;
    // credits: the grant after a reset, and each one returned a short
    // delay after its command unless held back
    int credit_limit = 64;
    int credit_delay_min = 16;
    int credit_delay_max = 20;
    int credit_return_min = 2;
    int credit_return_max = 8;
    bit credit_hold = 0;
    // fixed answer delays by channel address: {beat 0 delay, beat 1 delay}
    int fixed_beat0[logic [38:0]];
    int fixed_beat1[logic [38:0]];
    // unexpected beats to add
    int beat1_first = 0;
    int dup_beat0 = 0;
    int stray_tags[$];
    int stray_beats[$];
    bit stray_error = 0;
    // per channel address: read errors ({beat 1, beat 0}), beats carrying
    // data of their own, beat 1 due in a given channel cycle, and beat 1 a
    // given number of cycles past the timeout
    int fixed_error[logic [38:0]];
    bit stale_data[logic [38:0]];
    longint due_beat1[logic [38:0]];
    int due_sent = 0;
    real due_last_time = 0.0;
    int late_target[logic [38:0]];
    strike_model strikes;
    // the next commands without a read error get a further beat 0 and beat 1
    // after their beat 1
    int trail_count = 0;
    bit trail_error = 0;
    int trail_at[logic [38:0]];
    int trail_sent = 0;
    // statistics
    int commands = 0;
    int open_count = 0;
    int max_open = 0;
    // tag use at the pins while measure is set: command to beat 1, beat 1 to
    // the next command with the same tag, and the commands open in each cycle
    bit measure = 0;
    int answer_count = 0;
    longint answer_sum = 0;
    int reuse_count = 0;
    longint reuse_sum = 0;
    int reuse_min = 0;
    int reuse_max = 0;
    longint measured_cycles = 0;
    longint open_sum = 0;
    int pending_jobs = 0;
    int error_fragments = 0;
    int unexpected_sent = 0;
    bit in_reset = 1;
    longint cycle = 0;
  endclass

  class line_list;
    line_record items[$];
  endclass

  // what the commands seen so far allow for one line: per half the oldest
  // candidate command, the oldest that may have served it good, and the
  // oldest that may have poisoned it
  class line_judgement;
    command_record oldest_pick [2];
    command_record good_pick [2];
    command_record poison_pick [2];
    poison_rule_e  oldest_rule [2];
    string         why [2];

    function bit allows_good();
      return good_pick[0] != null && good_pick[1] != null;
    endfunction

    function bit half_poisons(int h);
      return oldest_pick[h] == null || poison_pick[h] != null;
    endfunction

    function bit allows_poison();
      return half_poisons(0) || half_poisons(1);
    endfunction

    // a poisoned line takes the oldest command of each half, unless only a
    // newer one can explain the poison
    function command_record poison_claim(int h);
      for (int k = 0; k < 2; k++) begin
        if (oldest_pick[k] == null || oldest_rule[k] != POISON_NEVER) begin
          return oldest_pick[h];
        end
      end
      if (poison_pick[h] != null && (h == 0 || poison_pick[0] == null)) begin
        return poison_pick[h];
      end
      return oldest_pick[h];
    endfunction
  endclass

  class rdc_ref;
    line_list      lines_table[logic [17:0]];
    command_list   commands[logic [40:0]];
    flush_window   flushes[4][$];
    timeout_window timeouts[$];
    line_record    returned[$];
    bit            keep_returned = 0;
    int            timeout_reg = TIMEOUT_RESET_VALUE;
    logic [3:0]    disabled_mask = 4'b0000;
    int            lines_in_flight = 0;
    int            lines_accepted = 0;
    int            lines_returned = 0;
    int            lines_poisoned = 0;
    int            lines_lost = 0;
    int            tags_in_use[logic [15:0]];
    real           orphan_horizon = 0.0;
    bit            core_in_reset = 0;
    real           last_response_time = 0.0;
    real           last_accept_time = 0.0;
    real           last_latency = 0.0;
    real           rsp_low_time = 0.0;
    real           longest_wait = 0.0;

    function logic [40:0] command_key(int channel, logic [38:0] addr);
      return {channel[1:0], addr};
    endfunction

    // host side
    function void request_accepted(logic [15:0] tag, logic [3:0] opcode, logic [1:0] lines,
                                   logic [39:0] addr, real now);
      line_record line;
      logic [17:0] key;
      for (int i = 0; i <= int'(lines); i++) begin
        line = new;
        line.tag = tag;
        line.opcode = opcode;
        line.lines = lines;
        line.index = i[1:0];
        line.addr = addr + 40'(i);
        line.accept_time = now;
        line.may_lost = core_in_reset;
        line.must_poison = 1'b0;
        for (int h = 0; h < 2; h++) begin
          if (disabled_mask[line_channel(line.addr, h)]) begin
            line.must_poison = 1'b1;
          end
        end
        key = {tag, i[1:0]};
        trace(line.addr, $sformatf("accepted tag %h index %0d opcode %h", tag, i, opcode));
        if (!lines_table.exists(key)) begin
          lines_table[key] = new;
        end
        lines_table[key].items.push_back(line);
        lines_in_flight++;
        lines_accepted++;
      end
      if (tags_in_use.exists(tag)) begin
        tags_in_use[tag] += int'(lines) + 1;
      end else begin
        tags_in_use[tag] = int'(lines) + 1;
      end
      last_accept_time = now;
    endfunction

    function bit tag_busy(logic [15:0] tag);
      return tags_in_use.exists(tag);
    endfunction

    function void release_tag(logic [15:0] tag);
      if (tags_in_use.exists(tag)) begin
        tags_in_use[tag]--;
        if (tags_in_use[tag] <= 0) begin
          tags_in_use.delete(tag);
        end
      end
    endfunction

    function int outstanding();
      return lines_in_flight;
    endfunction

    function void remove_line(line_record line);
      logic [17:0] key;
      key = {line.tag, line.index};
      if (lines_table.exists(key)) begin
        for (int i = 0; i < lines_table[key].items.size(); i++) begin
          if (lines_table[key].items[i] == line) begin
            lines_table[key].items.delete(i);
            break;
          end
        end
        if (lines_table[key].items.size() == 0) begin
          lines_table.delete(key);
        end
      end
      lines_in_flight--;
      release_tag(line.tag);
    endfunction

    // channel side
    function void command_received(command_record command);
      logic [40:0] key;
      key = command_key(command.channel, command.addr);
      trace({command.addr, command.channel[1]}, $sformatf("command on channel %0d tag %0d kind %0d",
                                                          command.channel, command.tag, command.kind));
      if (!commands.exists(key)) begin
        commands[key] = new;
      end
      commands[key].items.push_back(command);
    endfunction

    function void flush_begin(int channel, real now);
      flush_window window;
      window = new;
      window.start_time = now;
      window.end_time = 1.0e18;
      flushes[channel].push_back(window);
    endfunction

    function void flush_end(int channel, real now);
      foreach (flushes[channel][i]) begin
        if (flushes[channel][i].end_time > now) begin
          flushes[channel][i].end_time = now;
        end
      end
    endfunction

    // the register block's TIMEOUT changes, and copies follow within the settle time
    function void timeout_written(int value, real now);
      timeout_window window;
      window = new;
      window.start_time = now;
      window.end_time = now + CONFIG_SETTLE_NS;
      window.values.push_back(timeout_reg);
      window.values.push_back(value);
      timeouts.push_back(window);
      timeout_reg = value;
    endfunction

    // a reset leaves some copy of TIMEOUT undefined until the resend lands
    function void timeout_unsettled(real start_time, real end_time);
      timeout_window window;
      window = new;
      window.start_time = start_time;
      window.end_time = end_time + CONFIG_SETTLE_NS;
      window.values.push_back(timeout_reg);
      window.values.push_back(TIMEOUT_RESET_VALUE);
      window.values.push_back(0);
      window.values.push_back(1);
      timeouts.push_back(window);
    endfunction

    function poison_rule_e timeout_rule(command_record command);
      int values[$];
      int delay;
      int low;
      int high;
      int good;
      int bad;
      values.push_back(command.timeout_value);
      foreach (timeouts[i]) begin
        if (timeouts[i].start_time <= command.sent_time[1] && timeouts[i].end_time >= command.recv_time) begin
          foreach (timeouts[i].values[j]) begin
            values.push_back(timeouts[i].values[j]);
          end
        end
      end
      delay = int'(command.sent_cycle[1] - command.recv_cycle);
      good = 0;
      bad = 0;
      foreach (values[i]) begin
        if (values[i] == 0) begin
          good++;
        end else begin
          low = timeout_low(values[i]);
          high = timeout_high(values[i]);
          if (delay < low) begin
            good++;
          end else if (delay > high) begin
            bad++;
          end else begin
            good++;
            bad++;
          end
        end
      end
      if (bad == 0) begin
        return POISON_NEVER;
      end
      if (good == 0) begin
        return POISON_ALWAYS;
      end
      return POISON_EITHER;
    endfunction

    function poison_rule_e classify(command_record command, real now);
      poison_rule_e rule;
      if (!command.sent[1]) begin
        return POISON_ALWAYS;
      end
      if (command.error) begin
        return POISON_ALWAYS;
      end
      rule = timeout_rule(command);
      if (rule == POISON_NEVER) begin
        foreach (flushes[command.channel][i]) begin
          if (flushes[command.channel][i].start_time <= now &&
              flushes[command.channel][i].end_time >= command.sent_time[1]) begin
            rule = POISON_EITHER;
          end
        end
      end
      return rule;
    endfunction

    function string rule_name(poison_rule_e rule);
      case (rule)
        POISON_NEVER:  return "good";
        POISON_ALWAYS: return "poisoned";
        default:       return "either";
      endcase
    endfunction

    // the commands that may have served each half of a line
    function line_judgement judge(line_record line, real now);
      line_judgement judgement;
      logic [40:0]   key;
      command_list   list;
      command_record command;
      poison_rule_e  rule;
      int            wrong_kind;
      judgement = new;
      for (int h = 0; h < 2; h++) begin
        key = command_key(line_channel(line.addr, h), line.addr[39:1]);
        judgement.oldest_pick[h] = null;
        judgement.good_pick[h] = null;
        judgement.poison_pick[h] = null;
        judgement.oldest_rule[h] = POISON_ALWAYS;
        judgement.why[h] = "never sent";
        wrong_kind = -1;
        if (commands.exists(key)) begin
          list = commands[key];
          foreach (list.items[i]) begin
            command = list.items[i];
            if (!command.claimed && command.recv_time >= line.accept_time) begin
              if (command.kind !== line.opcode[1:0]) begin
                wrong_kind = int'(command.kind);
              end else begin
                rule = classify(command, now);
                if (judgement.oldest_pick[h] == null) begin
                  judgement.oldest_pick[h] = command;
                  judgement.oldest_rule[h] = rule;
                end
                if (rule != POISON_NEVER && judgement.poison_pick[h] == null) begin
                  judgement.poison_pick[h] = command;
                end
                if (rule != POISON_ALWAYS && judgement.good_pick[h] == null) begin
                  judgement.good_pick[h] = command;
                end
              end
            end
          end
        end
        command = judgement.oldest_pick[h];
        if (command != null) begin
          judgement.why[h] = $sformatf("channel %0d tag %0d sent at %0.3f, beat 1 %s, %s",
                                       command.channel, command.tag, command.recv_time,
                                       command.sent[1] ? $sformatf("after %0d cycles", command.sent_cycle[1] - command.recv_cycle) : "not sent",
                                       rule_name(judgement.oldest_rule[h]));
        end else if (wrong_kind >= 0) begin
          judgement.why[h] = $sformatf("sent only with kind %0d", wrong_kind);
        end
      end
      return judgement;
    endfunction

    function void check_response(logic [15:0] tag, logic [3:0] opcode, logic [1:0] lines,
                                 logic [1:0] index, logic [511:0] data, logic poison, real now);
      logic [17:0]   key;
      line_list      list;
      line_record    line;
      line_record    candidate;
      line_judgement judgement;
      line_judgement candidate_judgement;
      logic [511:0]  expected;
      key = {tag, index};
      if (!lines_table.exists(key)) begin
        fail($sformatf("unexpected response tag %h index %0d opcode %h lines %0d poison %0b",
                       tag, index, opcode, lines, poison));
        return;
      end
      if (poison !== 1'b0 && poison !== 1'b1) begin
        fail($sformatf("response tag %h index %0d: rsp_poison unknown", tag, index));
      end

      // lines that share the tag and index: take the oldest that fits
      list = lines_table[key];
      line = null;
      judgement = null;
      foreach (list.items[i]) begin
        candidate = list.items[i];
        if (candidate.opcode === opcode && candidate.lines === lines) begin
          candidate_judgement = judge(candidate, now);
          if (poison === 1'b1) begin
            if (candidate_judgement.allows_poison()) begin
              line = candidate;
              judgement = candidate_judgement;
              break;
            end
          end else if (candidate_judgement.allows_good() && !candidate.must_poison &&
                       data === line_data(candidate.addr)) begin
            line = candidate;
            judgement = candidate_judgement;
            break;
          end
        end
      end

      // no line fits: judge against the oldest one to name the fault
      if (line == null) begin
        line = list.items[0];
        judgement = judge(line, now);
        if (opcode !== line.opcode || lines !== line.lines) begin
          fail($sformatf("response tag %h index %0d: opcode %h lines %0d, expected opcode %h lines %0d",
                         tag, index, opcode, lines, line.opcode, line.lines));
        end else if (poison === 1'b1) begin
          fail($sformatf("response tag %h index %0d line %h poisoned, expected good (half 0: %s; half 1: %s)",
                         tag, index, line.addr, judgement.why[0], judgement.why[1]));
        end else if (line.must_poison) begin
          fail($sformatf("response tag %h index %0d line %h good, expected poisoned (channel disabled)",
                         tag, index, line.addr));
        end else if (!judgement.allows_good()) begin
          fail($sformatf("response tag %h index %0d line %h good, expected poisoned (half 0: %s; half 1: %s)",
                         tag, index, line.addr, judgement.why[0], judgement.why[1]));
        end else begin
          expected = line_data(line.addr);
          for (int q = 0; q < 4; q++) begin
            if (data[128*q +: 128] !== expected[128*q +: 128]) begin
              fail($sformatf("response tag %h index %0d line %h: data bits %0d:%0d are %h, expected %h",
                             tag, index, line.addr, 128*q + 127, 128*q, data[128*q +: 128],
                             expected[128*q +: 128]));
              break;
            end
          end
        end
      end

      trace(line.addr, $sformatf("response tag %h index %0d poison %0b (half 0: %s; half 1: %s)",
                                 tag, index, poison, judgement.why[0], judgement.why[1]));

      // claim the commands that served the line
      line.last_beat_time = 0.0;
      for (int h = 0; h < 2; h++) begin
        line.claimed[h] = (poison === 1'b1) ? judgement.poison_claim(h) : judgement.good_pick[h];
        if (line.claimed[h] != null) begin
          line.claimed[h].claimed = 1'b1;
          if (line.claimed[h].sent[1] && line.claimed[h].sent_time[1] > line.last_beat_time) begin
            line.last_beat_time = line.claimed[h].sent_time[1];
          end
          drop_claimed(command_key(line.claimed[h].channel, line.claimed[h].addr));
        end
      end
      if (poison === 1'b1) begin
        lines_poisoned++;
      end else begin
        last_latency = now - line.last_beat_time;
        check_wait(line, now);
      end
      line.seen_poison = poison;
      line.return_time = now;
      remove_line(line);
      lines_returned++;
      last_response_time = now;
      if (keep_returned) begin
        returned.push_back(line);
      end
    endfunction

    // a complete line is not passed over for long while rsp_ready stays high
    function void check_wait(line_record line, real now);
      real start;
      real waited;
      if (line.last_beat_time <= 0.0) begin
        return;
      end
      start = (rsp_low_time > line.last_beat_time) ? rsp_low_time : line.last_beat_time;
      waited = (now - start) / core_period;
      if (waited > longest_wait) begin
        longest_wait = waited;
      end
      if (waited > real'(PICK_BOUND_CYCLES)) begin
        fail($sformatf("response tag %h index %0d line %h returned %0.0f cycles after its last beat with rsp_ready high, bound %0d",
                       line.tag, line.index, line.addr, waited, PICK_BOUND_CYCLES));
      end
    endfunction

    function void drop_claimed(logic [40:0] key);
      if (commands.exists(key)) begin
        for (int i = commands[key].items.size() - 1; i >= 0; i--) begin
          if (commands[key].items[i].claimed) begin
            commands[key].items.delete(i);
          end
        end
        if (commands[key].items.size() == 0) begin
          commands.delete(key);
        end
      end
    endfunction

    // rst_core_n: lines in flight may still leave until the reset takes
    // effect, and are lost after that
    function void core_reset_begin(real now);
      core_in_reset = 1'b1;
      foreach (lines_table[key]) begin
        foreach (lines_table[key].items[i]) begin
          lines_table[key].items[i].may_lost = 1'b1;
        end
      end
    endfunction

    function void core_reset_end(real now);
      line_record lost[$];
      core_in_reset = 1'b0;
      foreach (lines_table[key]) begin
        foreach (lines_table[key].items[i]) begin
          if (lines_table[key].items[i].may_lost && lines_table[key].items[i].accept_time < now) begin
            lost.push_back(lines_table[key].items[i]);
          end else begin
            lines_table[key].items[i].may_lost = 1'b0;
          end
        end
      end
      foreach (lost[i]) begin
        remove_line(lost[i]);
        lines_lost++;
      end
      orphan_horizon = now;
    endfunction

    function void report_outstanding(int limit);
      int shown;
      shown = 0;
      foreach (lines_table[key]) begin
        foreach (lines_table[key].items[i]) begin
          if (shown < limit) begin
            $display("  missing: tag %h index %0d line %h accepted at %0.3f",
                     lines_table[key].items[i].tag, lines_table[key].items[i].index,
                     lines_table[key].items[i].addr, lines_table[key].items[i].accept_time);
          end
          shown++;
        end
      end
    endfunction

    // commands that no line claimed; orphans of a core reset are allowed
    function int stray_commands(bit report);
      int count;
      count = 0;
      foreach (commands[key]) begin
        foreach (commands[key].items[i]) begin
          if (commands[key].items[i].recv_time > orphan_horizon) begin
            if (report && count < 5) begin
              $display("  command with no line: channel %0d addr %h tag %0d at %0.3f",
                       commands[key].items[i].channel, commands[key].items[i].addr,
                       commands[key].items[i].tag, commands[key].items[i].recv_time);
            end
            count++;
          end
        end
      end
      return count;
    endfunction
  endclass

  // shared state
  rdc_ref       model;
  channel_setup channels[4];
  rdc_random    tb_random;
  request_item  request_queue[$];

  // host settings
  bit          host_auto = 1'b0;
  int          host_rate_permille = 1000;
  int          host_size_weight[4] = '{25, 25, 0, 50};
  int          host_dup_permille = 0;
  int          host_tag_repeat_permille = 0;
  int          host_wrap_permille = 0;
  int          host_pool = -1;
  logic [3:0]  host_opcode_mask = 4'hf;
  int          rsp_stall_permille = 0;
  int          rsp_stall_max = 1;
  bit          rsp_hold_low = 1'b0;
  int          core_reset_grace = 8;
  bit          host_holding = 1'b0;
  int          host_block = 0;
  int          host_max_block = 0;
  bit          host_rsp_valid = 1'b0;
  bit          host_started = 1'b0;

  function automatic void setup_create(logic [63:0] seed);
    model = new;
    tb_random = new(seed);
    for (int k = 0; k < 4; k++) begin
      channels[k] = new;
    end
  endfunction

  function automatic request_item make_request();
    request_item item;
    int total;
    int pick;
    int size;
    logic [39:0] keys[$];
    logic [63:0] random_word;
    item = new;
    total = host_size_weight[0] + host_size_weight[1] + host_size_weight[2] + host_size_weight[3];
    pick = int'(tb_random.below(total));
    size = 0;
    for (int s = 0; s < 4; s++) begin
      if (pick < host_size_weight[s]) begin
        size = s;
        break;
      end
      pick -= host_size_weight[s];
    end
    item.lines = size[1:0];
    random_word = tb_random.next64();
    item.addr = random_word[39:0];
    if (host_wrap_permille > 0 && tb_random.chance(host_wrap_permille)) begin
      item.addr = 40'hff_ffff_fffc + 40'(tb_random.below(4));
    end
    if (host_dup_permille > 0 && tb_random.chance(host_dup_permille)) begin
      foreach (model.lines_table[key]) begin
        keys.push_back(model.lines_table[key].items[0].addr);
        if (keys.size() >= 16) begin
          break;
        end
      end
      if (keys.size() > 0) begin
        item.addr = keys[tb_random.below(keys.size())];
      end
    end
    if (host_pool >= 0) begin
      item.addr[0] = host_pool[0];
    end
    item.opcode = 4'(tb_random.below(16)) & host_opcode_mask;
    item.not_before = 0.0;
    return item;
  endfunction

endpackage
