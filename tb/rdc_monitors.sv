// These monitors look inside rdc_top, which the sign-off bench must not, so
// they are built only into a separate run of the same bench.

module rdc_latency_monitor (
  input logic             clk_core,
  input logic             core_rst_n,
  input logic [3:0]       ch_off,
  input logic [3:0]       fill_valid,
  input logic [3:0]       fill_take,
  input logic [3:0][7:0]  fill_slot,
  input logic [3:0]       fill_half,
  input logic             release_valid,
  input logic [7:0]       release_slot,
  input logic             rsp_valid,
  input logic             rsp_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import rdc_ref_pkg::*;

  typedef struct {
    bit     known;
    longint complete;
    int     ahead;
    longint transfers;
    real    time_ns;
    int     slot;
  } line_entry;

  int        bound = 8;
  longint    cycle = 0;
  longint    transfers = 0;
  longint    ready_low = -1;
  int        waiting = 0;
  bit        shown [4];
  bit        have [256][2];
  line_entry lines [256];
  line_entry path [$];
  int        judged = 0;
  int        worst = -1;
  line_entry worst_line;
  int        worst_gap = 0;
  longint    last_transfer = 0;
  int        counts [17];

  initial begin
    void'($value$plusargs("latency_bound=%d", bound));
  end

  function automatic void clear();
    foreach (have[s]) begin
      have[s][0] = 1'b0;
      have[s][1] = 1'b0;
    end
    foreach (shown[n]) begin
      shown[n] = 1'b0;
    end
    path.delete();
    waiting = 0;
  endfunction

  function automatic void judge(line_entry line);
    int cycles;
    cycles = int'(cycle - line.complete);
    judged++;
    counts[(cycles > 16) ? 16 : cycles]++;
    if (cycles > worst) begin
      worst = cycles;
      worst_line = line;
      worst_gap = int'(line.complete - last_transfer);
    end
    if (cycles > bound) begin
      fail($sformatf("slot %0d transferred %0d cycles after fill_valid of its last fragment rose at %0.3f ns, bound %0d",
                     line.slot, cycles, line.time_ns, bound));
    end
  endfunction

  // Every signal is read at the falling edge, so the rising edge that follows
  // acts on the value seen, and cycle counts are those edges.
  always @(negedge clk_core) begin
    line_entry line;
    int slot;
    int half;
    cycle++;
    if (core_rst_n !== 1'b1) begin
      clear();
    end else begin
      // transfer on the response port
      if (rsp_valid && rsp_ready) begin
        if (path.size() > 0) begin
          line = path.pop_front();
          if (line.known) begin
            waiting--;
            if (line.ahead == 0 && line.transfers == transfers && ready_low < line.complete) begin
              judge(line);
            end
          end
        end
        transfers++;
        last_transfer = cycle;
      end
      if (!rsp_ready) begin
        ready_low = cycle;
      end

      // picker read, in response order
      if (release_valid) begin
        slot = int'(release_slot);
        line = lines[slot];
        line.known = have[slot][0] && have[slot][1];
        line.slot = slot;
        path.push_back(line);
        have[slot][0] = 1'b0;
        have[slot][1] = 1'b0;
      end

      // fragments reaching the top, counted from their first cycle
      for (int n = 0; n < 4; n++) begin
        if (fill_valid[n] && !shown[n] && !ch_off[n]) begin
          slot = int'(fill_slot[n]);
          half = int'(fill_half[n]);
          have[slot][half] = 1'b1;
          if (have[slot][1 - half]) begin
            lines[slot].complete = cycle;
            lines[slot].ahead = waiting;
            lines[slot].transfers = transfers;
            lines[slot].time_ns = $realtime;
            waiting++;
          end
        end
        shown[n] = fill_valid[n] && !fill_take[n];
      end
    end
  end

  final begin
    string histogram;
    histogram = "";
    for (int c = 0; c <= 16; c++) begin
      if (counts[c] > 0 && c == 16) begin
        histogram = {histogram, $sformatf(" 16 or more cycles %0d,", counts[c])};
      end else if (counts[c] > 0) begin
        histogram = {histogram, $sformatf(" %0d cycles %0d,", c, counts[c])};
      end
    end
    if (judged == 0) begin
      $display("latency bound: no line judged in %s", test_name);
    end else begin
      $display("latency bound: %0d lines judged in %s, at most %0d cycles from fill_valid of the last fragment to the transfer, bound %0d",
               judged, test_name, worst, bound);
      $display("latency bound: worst line slot %0d, last fragment at %0.3f ns, %0d cycles after the previous transfer",
               worst_line.slot, worst_line.time_ns, worst_gap);
      $display("latency bound: lines by latency%s", histogram.substr(0, histogram.len() - 2));
    end
  end

endmodule

module rdc_tag_monitor #(
  parameter  int CHANNEL = 0,
  parameter  int OUTSTANDING = 48,
  localparam int TAG_BITS = $clog2(OUTSTANDING)
) (
  input logic                   clk_ch,
  input logic                   clk_core,
  input logic [OUTSTANDING-1:0] accept1,
  input logic                   done_valid,
  input logic [TAG_BITS-1:0]    done_tag,
  input logic                   read,
  input logic [TAG_BITS+1:0]    head,
  input logic                   a_move,
  input logic                   release_valid,
  input logic [TAG_BITS-1:0]    release_tag,
  input logic                   send,
  input logic [OUTSTANDING-1:0] tag_onehot,
  input logic                   head_valid,
  input logic [OUTSTANDING-1:0] outstanding,
  input logic [OUTSTANDING-1:0] free
);

  timeunit 1ns;
  timeprecision 1ps;

  import rdc_ref_pkg::*;

  localparam int STEPS = 7;

  real    beat1 [OUTSTANDING];
  real    queued [OUTSTANDING];
  real    taken [OUTSTANDING];
  real    moved [OUTSTANDING];
  real    released [OUTSTANDING];
  int     stage_tag = 0;
  real    period = 0.9375;
  real    last_edge = 0.0;
  real    sum [STEPS];
  real    low [STEPS];
  real    high [STEPS];
  int     reuses = 0;
  longint cycles = 0;
  longint on_channel = 0;
  longint unused = 0;
  longint idle = 0;

  initial begin
    foreach (beat1[t]) begin
      beat1[t] = -1.0;
    end
    for (int s = 0; s < STEPS; s++) begin
      sum[s] = 0.0;
      low[s] = 1.0e9;
      high[s] = 0.0;
    end
  end

  function automatic void add(int step, real value);
    sum[step] += value;
    low[step] = (value < low[step]) ? value : low[step];
    high[step] = (value > high[step]) ? value : high[step];
  endfunction

  function automatic bit measured();
    return channels[CHANNEL] != null && channels[CHANNEL].measure;
  endfunction

  // stage a holds one completion, in queue order
  always @(negedge clk_core) begin
    if (a_move) begin
      moved[stage_tag] = $realtime;
    end
    if (read) begin
      stage_tag = int'(head[TAG_BITS+1:2]);
      taken[stage_tag] = $realtime;
    end
  end

  // Beat 1 is counted from the falling edge on which the channel drives it,
  // one cycle before the tag's accept1 is seen, and the command reaches the
  // pins one cycle after send.
  always @(negedge clk_ch) begin
    if (last_edge > 0.0) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
    for (int t = 0; t < OUTSTANDING; t++) begin
      if (accept1[t]) begin
        beat1[t] = $realtime - period;
      end
    end
    if (done_valid) begin
      queued[done_tag] = $realtime;
    end
    if (release_valid) begin
      released[release_tag] = $realtime;
    end
    if (send) begin
      for (int t = 0; t < OUTSTANDING; t++) begin
        if (tag_onehot[t] && beat1[t] > 0.0) begin
          if (measured()) begin
            reuses++;
            add(0, queued[t] - beat1[t]);
            add(1, taken[t] - queued[t]);
            add(2, moved[t] - taken[t]);
            add(3, released[t] - moved[t]);
            add(4, $realtime - released[t]);
            add(5, period);
            add(6, $realtime + period - beat1[t]);
          end
          beat1[t] = -1.0;
        end
      end
    end
    if (measured()) begin
      cycles++;
      on_channel += $countones(outstanding);
      unused += $countones(free);
      idle += (!head_valid && free != '0);
    end
  end

  final begin
    string steps [STEPS] = '{"beat 1 to enqueue", "enqueue to core read", "core read to return pointer",
                             "return pointer to release", "release to command", "command to pins",
                             "beat 1 to reuse"};
    if (cycles > 0 && reuses > 0) begin
      $display("tags of channel %0d over %0d cycles: %0.2f on the channel, %0.2f returning, %0.2f free; no request with a free tag in %0.1f%% of cycles",
               CHANNEL, cycles, real'(on_channel) / cycles, OUTSTANDING - real'(on_channel + unused) / cycles,
               real'(unused) / cycles, 100.0 * real'(idle) / cycles);
      for (int s = 0; s < STEPS; s++) begin
        $display("tags of channel %0d: %-28s %6.2f ns mean, %6.2f min, %6.2f max over %0d reuses", CHANNEL, steps[s],
                 sum[s] / reuses, low[s], high[s], reuses);
      end
    end
  end

endmodule

bind rdc_top rdc_latency_monitor u_latency_monitor (
  .clk_core     (clk_core),
  .core_rst_n   (core_rst_n),
  .ch_off       (ch_off),
  .fill_valid   (fill_valid),
  .fill_take    (fill_take),
  .fill_slot    (fill_slot),
  .fill_half    (fill_half),
  .release_valid(release_valid),
  .release_slot (release_slot),
  .rsp_valid    (rsp_valid),
  .rsp_ready    (rsp_ready)
);

bind rdc_top rdc_tag_monitor #(.CHANNEL(0)) u_tag_monitor0 (
  .clk_ch       (u_chan0.clk_ch),
  .clk_core     (u_chan0.clk_core),
  .accept1      (u_chan0.u_track.accept1),
  .done_valid   (u_chan0.u_track.done_valid),
  .done_tag     (u_chan0.u_track.done_tag),
  .read         (u_chan0.u_done.read),
  .head         (u_chan0.u_done.head),
  .a_move       (u_chan0.u_done.a_move),
  .release_valid(u_chan0.u_done.release_valid),
  .release_tag  (u_chan0.u_done.release_tag),
  .send         (u_chan0.u_cmd.send),
  .tag_onehot   (u_chan0.u_cmd.tag_onehot),
  .head_valid   (u_chan0.head_valid),
  .outstanding  (u_chan0.u_track.outstanding),
  .free         (u_chan0.free)
);

bind rdc_top rdc_tag_monitor #(.CHANNEL(1)) u_tag_monitor1 (
  .clk_ch       (u_chan1.clk_ch),
  .clk_core     (u_chan1.clk_core),
  .accept1      (u_chan1.u_track.accept1),
  .done_valid   (u_chan1.u_track.done_valid),
  .done_tag     (u_chan1.u_track.done_tag),
  .read         (u_chan1.u_done.read),
  .head         (u_chan1.u_done.head),
  .a_move       (u_chan1.u_done.a_move),
  .release_valid(u_chan1.u_done.release_valid),
  .release_tag  (u_chan1.u_done.release_tag),
  .send         (u_chan1.u_cmd.send),
  .tag_onehot   (u_chan1.u_cmd.tag_onehot),
  .head_valid   (u_chan1.head_valid),
  .outstanding  (u_chan1.u_track.outstanding),
  .free         (u_chan1.free)
);

bind rdc_top rdc_tag_monitor #(.CHANNEL(2)) u_tag_monitor2 (
  .clk_ch       (u_chan2.clk_ch),
  .clk_core     (u_chan2.clk_core),
  .accept1      (u_chan2.u_track.accept1),
  .done_valid   (u_chan2.u_track.done_valid),
  .done_tag     (u_chan2.u_track.done_tag),
  .read         (u_chan2.u_done.read),
  .head         (u_chan2.u_done.head),
  .a_move       (u_chan2.u_done.a_move),
  .release_valid(u_chan2.u_done.release_valid),
  .release_tag  (u_chan2.u_done.release_tag),
  .send         (u_chan2.u_cmd.send),
  .tag_onehot   (u_chan2.u_cmd.tag_onehot),
  .head_valid   (u_chan2.head_valid),
  .outstanding  (u_chan2.u_track.outstanding),
  .free         (u_chan2.free)
);

bind rdc_top rdc_tag_monitor #(.CHANNEL(3)) u_tag_monitor3 (
  .clk_ch       (u_chan3.clk_ch),
  .clk_core     (u_chan3.clk_core),
  .accept1      (u_chan3.u_track.accept1),
  .done_valid   (u_chan3.u_track.done_valid),
  .done_tag     (u_chan3.u_track.done_tag),
  .read         (u_chan3.u_done.read),
  .head         (u_chan3.u_done.head),
  .a_move       (u_chan3.u_done.a_move),
  .release_valid(u_chan3.u_done.release_valid),
  .release_tag  (u_chan3.u_done.release_tag),
  .send         (u_chan3.u_cmd.send),
  .tag_onehot   (u_chan3.u_cmd.tag_onehot),
  .head_valid   (u_chan3.head_valid),
  .outstanding  (u_chan3.u_track.outstanding),
  .free         (u_chan3.free)
);
