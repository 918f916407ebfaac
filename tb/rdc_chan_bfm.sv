module rdc_chan_bfm #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [47:0]  cmd_data,
  output logic         cmd_credit,
  output logic         rd_valid,
  output logic [6:0]   rd_tag,
  output logic         rd_beat,
  output logic [127:0] rd_data,
  output logic         rd_error
);

  timeunit 1ns;
  timeprecision 1ps;

  import rdc_ref_pkg::*;

  command_record open_tags [128];
  command_record last_user [128];
  longint        beat1_cycle [128];
  beat_job       jobs[$];
  beat_job       trail_jobs[$];
  beat_job       burst[$];
  command_record group[$];
  int            group_target = 8;
  longint        group_last = 0;
  int            credits_held = 0;
  longint        credit_due[$];
  int            reset_cycles = 0;
  real           last_edge = 0.0;
  real           half_period = 0.47;
  rdc_random     random;
  channel_setup  setup;

  initial begin
    foreach (beat1_cycle[t]) begin
      beat1_cycle[t] = -1;
    end
    cmd_credit = 1'b0;
    rd_valid = 1'b0;
    rd_tag = '0;
    rd_beat = 1'b0;
    rd_data = '0;
    rd_error = 1'b0;
  end

  function automatic void drive_idle();
    rd_valid = 1'b0;
    rd_tag = '0;
    rd_beat = 1'b0;
    rd_data = '0;
    rd_error = 1'b0;
  endfunction

  // channel reset: every command taken so far is discarded
  function automatic void enter_reset();
    for (int t = 0; t < 128; t++) begin
      if (open_tags[t] != null) begin
        if (!open_tags[t].sent[1]) begin
          open_tags[t].discarded = 1'b1;
        end
        open_tags[t] = null;
      end
      last_user[t] = null;
      beat1_cycle[t] = -1;
    end
    jobs.delete();
    trail_jobs.delete();
    burst.delete();
    group.delete();
    setup.open_count = 0;
    setup.pending_jobs = 0;
    credits_held = 0;
    credit_due.delete();
    setup.in_reset = 1'b1;
    model.flush_begin(CHANNEL, $realtime);
  endfunction

  // initial credits no earlier than 16 cycles after the reset rises
  function automatic void leave_reset();
    longint first;
    setup.in_reset = 1'b0;
    credits_held = 0;
    credit_due.delete();
    first = setup.cycle + longint'(random.range(setup.credit_delay_min, setup.credit_delay_max));
    for (int i = 0; i < setup.credit_limit && i < 64; i++) begin
      credit_due.push_back(first);
    end
    model.flush_end(CHANNEL, $realtime);
  endfunction

  function automatic void return_credit(longint due);
    int position;
    position = credit_due.size();
    while (position > 0 && credit_due[position - 1] > due) begin
      position--;
    end
    credit_due.insert(position, due);
  endfunction

  function automatic beat_job new_job(command_record command, int beat, longint ready,
                                      logic [127:0] data, bit error, bit bogus);
    beat_job job;
    job = new;
    job.command = command;
    job.tag = (command != null) ? command.tag : 0;
    job.beat = beat;
    job.ready = ready;
    job.data = data;
    job.error = error;
    job.bogus = bogus;
    return job;
  endfunction

  function automatic void insert_job(beat_job job);
    int position;
    position = jobs.size();
    while (position > 0 && jobs[position - 1].ready > job.ready) begin
      position--;
    end
    jobs.insert(position, job);
  endfunction

  function automatic logic [127:0] noise();
    logic [63:0] a;
    logic [63:0] b;
    a = random.next64();
    b = random.next64();
    return {a, b};
  endfunction

  // beat 1 aimed at a number of cycles past the strike; while the strike of
  // this cycle is not yet known, the delay halves the span that is left
  function automatic int probe_delay(command_record command, int lateness);
    int low;
    int high;
    int timeout;
    setup.strikes.span(command.recv_cycle, low, high);
    if (low > high) begin
      timeout = (command.timeout_value > 0) ? command.timeout_value : 1;
      return random.range(16 * (timeout - 1), 16 * (timeout + 1) + 6);
    end
    if (low == high) begin
      return low + lateness - 1;
    end
    return (low + high + 1) / 2 - 1;
  endfunction

  function automatic void schedule(command_record command);
    logic [255:0] data;
    int kind;
    int delay0;
    int delay1;
    data = fragment_data(CHANNEL, command.addr);
    kind = error_kind(CHANNEL, command.addr, setup.error_permille);
    if (setup.fixed_error.exists(command.addr)) begin
      kind = setup.fixed_error[command.addr];
    end
    if (setup.stale_data.exists(command.addr)) begin
      data = {noise(), noise()};
    end
    if (setup.order == 2) begin
      group.push_back(command);
      group_last = setup.cycle;
      return;
    end
    if (setup.due_beat1.exists(command.addr)) begin
      delay1 = int'(setup.due_beat1[command.addr] - command.recv_cycle);
      delay0 = delay1 - random.range(2, 12);
    end else if (setup.late_target.exists(command.addr) && setup.strikes != null) begin
      command.probe = 1'b1;
      delay1 = probe_delay(command, setup.late_target[command.addr]);
      delay0 = 8;
    end else if (setup.fixed_beat1.exists(command.addr)) begin
      delay0 = setup.fixed_beat0[command.addr];
      delay1 = setup.fixed_beat1[command.addr];
    end else begin
      delay1 = random.range(setup.latency_min, setup.latency_max);
      delay0 = delay1 - random.range(1, setup.beat_gap_max);
    end
    if (delay0 < 2) begin
      delay0 = 2;
    end
    if (delay1 <= delay0) begin
      delay1 = delay0 + 1;
    end
    if (setup.beat1_first > 0) begin
      setup.beat1_first--;
      command.hold_beat0 = 1'b1;
      insert_job(new_job(command, 1, command.recv_cycle + 1, noise(), 1'b0, 1'b1));
    end
    if (setup.dup_beat0 > 0) begin
      setup.dup_beat0--;
      command.hold_beat1 = 1'b1;
      insert_job(new_job(command, 0, command.recv_cycle + longint'(delay0), noise(), 1'b0, 1'b1));
    end
    if (setup.trail_at.exists(command.addr)) begin
      command.trail = setup.trail_at[command.addr];
    end else if (setup.trail_count > 0 && kind == 0) begin
      setup.trail_count--;
      command.trail = setup.trail_error ? 2 : 1;
    end
    insert_job(new_job(command, 0, command.recv_cycle + longint'(delay0), data[127:0], kind[0], 1'b0));
    insert_job(new_job(command, 1, command.recv_cycle + longint'(delay1), data[255:128], kind[1], 1'b0));
  endfunction

  function automatic void shuffle_commands(ref command_record list[$]);
    command_record swap;
    int j;
    for (int i = list.size() - 1; i > 0; i--) begin
      j = random.range(0, i);
      swap = list[i];
      list[i] = list[j];
      list[j] = swap;
    end
  endfunction

  // adversarial interleave: every beat 0 of the group before any beat 1,
  // leaving out commands taken in this cycle, which may be answered from the
  // next one on
  function automatic void release_group();
    logic [255:0] data;
    int kind;
    command_record waiting[$];
    while (group.size() > 0 && group[$].recv_cycle >= setup.cycle) begin
      waiting.push_front(group.pop_back());
    end
    shuffle_commands(group);
    foreach (group[i]) begin
      data = fragment_data(CHANNEL, group[i].addr);
      kind = error_kind(CHANNEL, group[i].addr, setup.error_permille);
      burst.push_back(new_job(group[i], 0, setup.cycle, data[127:0], kind[0], 1'b0));
    end
    shuffle_commands(group);
    foreach (group[i]) begin
      data = fragment_data(CHANNEL, group[i].addr);
      kind = error_kind(CHANNEL, group[i].addr, setup.error_permille);
      burst.push_back(new_job(group[i], 1, setup.cycle, data[255:128], kind[1], 1'b0));
    end
    group = waiting;
    group_target = random.range(setup.group_min, setup.group_max);
  endfunction

  function automatic bit eligible(beat_job job);
    if (job.bogus) begin
      if (job.beat == 1) begin
        return !job.command.sent[0];
      end
      return job.command.sent[0];
    end
    if (job.beat == 0) begin
      return !job.command.hold_beat0;
    end
    return job.command.sent[0] && !job.command.hold_beat1;
  endfunction

  // a beat 0 and a beat 1 after the tag's beat 1, dropped once a new command
  // has taken the tag
  function automatic void add_trail(command_record command);
    beat_job job;
    int first;
    longint ready;
    first = random.range(0, 1);
    ready = setup.cycle + longint'(random.range(1, 3));
    for (int i = 0; i < 2; i++) begin
      job = new_job(command, (i == 0) ? first : 1 - first, ready + longint'(i), noise(), command.trail == 2, 1'b1);
      job.trailing = 1'b1;
      trail_jobs.push_back(job);
    end
  endfunction

  function automatic beat_job pick_job();
    beat_job job;
    int chosen;
    int count;
    while (trail_jobs.size() > 0 && open_tags[trail_jobs[0].tag] != null) begin
      void'(trail_jobs.pop_front());
    end
    if (trail_jobs.size() > 0 && trail_jobs[0].ready <= setup.cycle) begin
      return trail_jobs.pop_front();
    end
    if (burst.size() > 0) begin
      return burst.pop_front();
    end
    chosen = -1;
    count = 0;
    for (int i = 0; i < jobs.size(); i++) begin
      if (jobs[i].ready > setup.cycle) begin
        break;
      end
      if (eligible(jobs[i])) begin
        count++;
        if (setup.order == 0) begin
          chosen = i;
          break;
        end
        if (random.below(count) == 0) begin
          chosen = i;
        end
        if (count >= 8) begin
          break;
        end
      end
    end
    if (chosen < 0) begin
      return null;
    end
    job = jobs[chosen];
    jobs.delete(chosen);
    return job;
  endfunction

  function automatic void count_reuse(int cycles);
    if (setup.reuse_count == 0 || cycles < setup.reuse_min) begin
      setup.reuse_min = cycles;
    end
    if (setup.reuse_count == 0 || cycles > setup.reuse_max) begin
      setup.reuse_max = cycles;
    end
    setup.reuse_count++;
    setup.reuse_sum += longint'(cycles);
  endfunction

  function automatic void take_command();
    command_record command;
    int tag;
    if (cmd_valid === 1'b0) begin
      return;
    end
    if (cmd_valid !== 1'b1 || $isunknown(cmd_data)) begin
      fail($sformatf("channel %0d: command port unknown (valid %b)", CHANNEL, cmd_valid));
      return;
    end
    tag = int'(cmd_data[47:41]);
    if (credits_held <= 0) begin
      fail($sformatf("channel %0d: command tag %0d sent without a credit", CHANNEL, tag));
    end else begin
      credits_held--;
    end
    if (tag >= 96) begin
      fail($sformatf("channel %0d: command tag %0d out of range", CHANNEL, tag));
    end
    if (open_tags[tag] != null) begin
      fail($sformatf("channel %0d: tag %0d reused while its command (addr %h, sent at %0.3f) is unanswered",
                     CHANNEL, tag, open_tags[tag].addr, open_tags[tag].recv_time));
      open_tags[tag].discarded = 1'b1;
      setup.open_count--;
    end
    command = new;
    command.channel = CHANNEL;
    command.tag = tag;
    command.addr = cmd_data[38:0];
    command.kind = cmd_data[40:39];
    command.recv_cycle = setup.cycle;
    command.recv_time = $realtime;
    command.timeout_value = model.timeout_reg;
    model.command_received(command);
    if (beat1_cycle[tag] >= 0 && setup.measure) begin
      count_reuse(int'(setup.cycle - beat1_cycle[tag]));
    end
    beat1_cycle[tag] = -1;
    if (last_user[tag] != null) begin
      last_user[tag].successor = command;
    end
    last_user[tag] = command;
    open_tags[tag] = command;
    setup.commands++;
    setup.open_count++;
    if (setup.open_count > setup.max_open) begin
      setup.max_open = setup.open_count;
    end
    if (!setup.dead) begin
      schedule(command);
      return_credit(setup.cycle + longint'(random.range(setup.credit_return_min, setup.credit_return_max)));
    end
  endfunction

  function automatic void send_beat();
    beat_job job;
    command_record command;
    drive_idle();
    if (setup.dead) begin
      return;
    end
    if (setup.stray_tags.size() > 0) begin
      rd_valid = 1'b1;
      rd_tag = 7'(setup.stray_tags.pop_front());
      rd_beat = setup.stray_beats.pop_front() != 0;
      rd_data = noise();
      rd_error = setup.stray_error;
      setup.unexpected_sent++;
      return;
    end
    if (setup.order == 2 && group.size() > 0) begin
      if (group.size() >= group_target || setup.cycle - group_last >= longint'(setup.group_wait)) begin
        release_group();
      end
    end
    job = pick_job();
    if (job == null) begin
      return;
    end
    command = job.command;
    rd_valid = 1'b1;
    rd_tag = 7'(job.tag);
    rd_beat = job.beat[0];
    rd_data = job.data;
    rd_error = job.error;
    if (job.trailing) begin
      setup.unexpected_sent++;
      setup.trail_sent++;
      return;
    end
    if (job.bogus) begin
      setup.unexpected_sent++;
      if (job.beat == 1) begin
        command.hold_beat0 = 1'b0;
      end else begin
        command.hold_beat1 = 1'b0;
      end
      return;
    end
    trace({command.addr, 1'(CHANNEL / 2)}, $sformatf("beat %0d on channel %0d tag %0d%s", job.beat, CHANNEL,
                                                   job.tag, job.error ? " with rd_error" : ""));
    command.sent[job.beat] = 1'b1;
    command.sent_cycle[job.beat] = setup.cycle + 1;
    command.sent_time[job.beat] = $realtime + half_period;
    if (job.error) begin
      command.error = 1'b1;
    end
    if (job.beat == 1) begin
      beat1_cycle[command.tag] = setup.cycle;
      if (setup.measure) begin
        setup.answer_count++;
        setup.answer_sum += setup.cycle - command.recv_cycle;
      end
      open_tags[command.tag] = null;
      setup.open_count--;
      if (command.error) begin
        setup.error_fragments++;
      end
      if (command.trail != 0) begin
        add_trail(command);
      end
      if (setup.due_beat1.exists(command.addr)) begin
        setup.due_sent++;
        setup.due_last_time = command.sent_time[1];
      end
    end
  endfunction

  function automatic void send_credit();
    cmd_credit = 1'b0;
    if (setup.dead || setup.credit_hold) begin
      return;
    end
    if (credit_due.size() > 0) begin
      if (credit_due[0] <= setup.cycle) begin
        void'(credit_due.pop_front());
        cmd_credit = 1'b1;
        credits_held++;
      end
    end
  endfunction

  // commands stop once the reset has taken effect
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 8 && cmd_valid === 1'b1) begin
        fail($sformatf("channel %0d: command sent %0d cycles into rst_ch%0d_n", CHANNEL, reset_cycles, CHANNEL));
      end
    end else begin
      reset_cycles = 0;
    end
  end

  always @(negedge clk or negedge rst_n) begin
    setup = channels[CHANNEL];
    if (setup != null) begin
      if (random == null) begin
        random = new(run_seed ^ (64'(CHANNEL + 1) << 40));
      end
      if (rst_n !== 1'b1) begin
        drive_idle();
        cmd_credit = 1'b0;
        if (!setup.in_reset) begin
          enter_reset();
        end
      end else begin
        if (last_edge > 0.0) begin
          half_period = ($realtime - last_edge) / 2.0;
        end
        last_edge = $realtime;
        setup.cycle++;
        if (setup.in_reset) begin
          leave_reset();
        end
        take_command();
        send_beat();
        send_credit();
        if (setup.measure) begin
          setup.measured_cycles++;
          setup.open_sum += longint'(setup.open_count);
        end
        setup.pending_jobs = jobs.size() + burst.size() + group.size() + trail_jobs.size();
      end
    end
  end

endmodule
