module rdc_chan_track #(
  parameter  int OUTSTANDING = 48,
  localparam int TAG_BITS = $clog2(OUTSTANDING)
) (
  input  logic                     clk_ch,
  input  logic                     ch_reset_n,
  input  logic                     ch_hold,
  input  logic                     alloc,
  input  logic [OUTSTANDING-1:0]   alloc_onehot,
  input  logic [7:0]               alloc_slot,
  input  logic                     alloc_half,
  output logic [OUTSTANDING-1:0]   free,
  input  logic                     cmd_valid,
  input  logic [6:0]               cmd_tag,
  input  logic                     rd_valid,
  input  logic [6:0]               rd_tag,
  input  logic                     rd_beat,
  input  logic                     rd_error,
  output logic [OUTSTANDING-1:0]   write_low,
  output logic [OUTSTANDING-1:0]   write_high,
  input  logic [7:0]               timeout,
  input  logic                     timeout_enabled,
  output logic                     tick,
  output logic                     enqueue,
  output logic [TAG_BITS-1:0]      enqueue_tag,
  output logic [1:0]               enqueue_status,
  input  logic                     release_valid,
  input  logic [TAG_BITS-1:0]      release_tag,
  output logic [9*OUTSTANDING-1:0] meta,
  output logic [15:0]              stat_timeout_gray,
  output logic [15:0]              stat_error_gray,
  output logic [15:0]              stat_late_gray,
  output logic [15:0]              stat_unexp_gray
);

  logic                   rd_valid_q;
  logic [6:0]             rd_tag_q;
  logic                   rd_beat_q;
  logic                   rd_error_q;
  logic                   recent_valid;
  logic [6:0]             recent_tag;
  logic                   fresh;
  logic [3:0]             prescale;

  // per-tag state
  logic [OUTSTANDING-1:0] outstanding;
  logic [OUTSTANDING-1:0] got0;
  logic [OUTSTANDING-1:0] error0;
  logic [OUTSTANDING-1:0] late;
  logic [OUTSTANDING-1:0] orphan;
  logic [OUTSTANDING-1:0] held;
  logic [OUTSTANDING-1:0] pending;
  logic [OUTSTANDING-1:0] uncounted;
  logic [7:0]             age [OUTSTANDING];

  logic [OUTSTANDING-1:0] allocated;
  logic [OUTSTANDING-1:0] hit;
  logic [OUTSTANDING-1:0] accept0;
  logic [OUTSTANDING-1:0] accept1;
  logic [OUTSTANDING-1:0] finish;
  logic [OUTSTANDING-1:0] late_hit;
  logic [OUTSTANDING-1:0] known;
  logic [OUTSTANDING-1:0] expired;
  logic [OUTSTANDING-1:0] released;
  logic [OUTSTANDING-1:0] queued;

  logic                   done_valid;
  logic [TAG_BITS-1:0]    done_tag;
  logic                   done_error;
  logic                   late_event;
  logic                   unexp_event;

  logic [OUTSTANDING-1:0] pick_candidates;
  logic [OUTSTANDING-1:0] pick_first;
  logic [OUTSTANDING-1:0] pick_onehot;
  logic                   pick_ok;
  logic                   pick_take;
  logic [TAG_BITS-1:0]    pick_index;
  logic [OUTSTANDING-1:0] count_candidates;
  logic [OUTSTANDING-1:0] count_first;
  logic [OUTSTANDING-1:0] count_onehot;
  logic                   count_ok;

  // read port registers
  always_ff @(posedge clk_ch) begin
    rd_tag_q <= rd_tag;
    rd_beat_q <= rd_beat;
    rd_error_q <= rd_error;
    recent_tag <= cmd_tag;
  end

  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      rd_valid_q <= 1'b0;
      recent_valid <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
      recent_valid <= cmd_valid;
    end
  end

  // A beat that reached the pins before or with its command is unexpected,
  // although the tag is already marked outstanding here.
  assign fresh = (cmd_valid & (rd_tag_q == cmd_tag)) | (recent_valid & (rd_tag_q == recent_tag));

  // beat classification
  always_comb begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      hit[i] = rd_valid_q & ~fresh & (rd_tag_q == 7'(i));
    end
  end

  assign allocated = alloc ? alloc_onehot : '0;
  assign accept0 = hit & ~{OUTSTANDING{rd_beat_q}} & outstanding & ~orphan & ~late & ~got0;
  assign accept1 = hit & {OUTSTANDING{rd_beat_q}} & outstanding & ~orphan & ~late & got0;
  assign finish = hit & {OUTSTANDING{rd_beat_q}} & outstanding & (orphan | late);
  assign late_hit = hit & outstanding & ~orphan & late;
  assign known = hit & outstanding & (orphan | late | (rd_beat_q ? got0 : ~got0));
  assign write_low = accept0;
  assign write_high = accept1;

  // timeouts
  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      prescale <= '0;
      tick <= 1'b0;
    end else begin
      prescale <= prescale + 1'b1;
      tick <= &prescale;
    end
  end

  always_comb begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      expired[i] = timeout_enabled & ~ch_hold & outstanding[i] & ~late[i] & ~orphan[i] & ~accept1[i] & (age[i] >= timeout);
    end
  end

  always_ff @(posedge clk_ch) begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (allocated[i]) begin
        age[i] <= '0;
      end else if (tick && outstanding[i] && !late[i] && !orphan[i] && age[i] != 8'hff) begin
        age[i] <= age[i] + 1'b1;
      end
    end
  end

  // tag state
  always_comb begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      released[i] = release_valid & (release_tag == TAG_BITS'(i));
    end
  end

  assign queued = pick_take ? pick_onehot : '0;

  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      outstanding <= '0;
      got0 <= '0;
      error0 <= '0;
      late <= '0;
      orphan <= '0;
      held <= '0;
      pending <= '0;
      uncounted <= '0;
    end else begin
      outstanding <= allocated | (outstanding & ~accept1 & ~finish);
      got0 <= ~allocated & (got0 | accept0);
      error0 <= ~allocated & (error0 | (accept0 & {OUTSTANDING{rd_error_q}}));
      late <= ~allocated & (late | expired);
      orphan <= (orphan | {OUTSTANDING{ch_hold}}) & outstanding & ~accept1 & ~finish;
      held <= ~{OUTSTANDING{ch_hold}} & ~released & (held | accept1 | expired);
      pending <= ~{OUTSTANDING{ch_hold}} & ~queued & (pending | expired);
      uncounted <= ~count_onehot & (uncounted | expired);
    end
  end

  // A timed-out tag is reused only after its timeout has been counted, so
  // the counter sees every timeout once even when many expire together.
  assign free = ~outstanding & ~held & ~uncounted;

  // table by tag
  always_ff @(posedge clk_ch) begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (allocated[i]) begin
        meta[9*i +: 9] <= {alloc_slot, alloc_half};
      end
    end
  end

  // completion of beat 1
  always_ff @(posedge clk_ch) begin
    done_tag <= rd_tag_q[TAG_BITS-1:0];
    done_error <= rd_error_q | |(accept1 & error0);
  end

  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      done_valid <= 1'b0;
      late_event <= 1'b0;
      unexp_event <= 1'b0;
    end else begin
      done_valid <= ~ch_hold & |accept1;
      late_event <= |late_hit;
      unexp_event <= rd_valid_q & ~|known;
    end
  end

  // timed-out tags queue behind completions
  assign pick_candidates = pending & ~pick_onehot;

  rdc_chan_first #(
    .WIDTH(OUTSTANDING)
  ) u_pick_first (
    .request(pick_candidates),
    .grant  (pick_first)
  );

  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n || ch_hold) begin
      pick_onehot <= '0;
      pick_ok <= 1'b0;
    end else if (pick_take || !pick_ok) begin
      pick_onehot <= pick_first;
      pick_ok <= |pick_candidates;
    end
  end

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (pick_onehot[i]) begin
        pick_index = pick_index | TAG_BITS'(i);
      end
    end
  end

  assign pick_take = ~ch_hold & ~done_valid & pick_ok;
  assign enqueue = ~ch_hold & (done_valid | pick_ok);
  assign enqueue_tag = done_valid ? done_tag : pick_index;
  assign enqueue_status = done_valid ? {1'b0, done_error} : 2'd2;

  // timeouts are counted one a cycle
  assign count_candidates = uncounted & ~count_onehot;

  rdc_chan_first #(
    .WIDTH(OUTSTANDING)
  ) u_count_first (
    .request(count_candidates),
    .grant  (count_first)
  );

  always_ff @(posedge clk_ch) begin
    if (!ch_reset_n) begin
      count_onehot <= '0;
      count_ok <= 1'b0;
    end else begin
      count_onehot <= count_first;
      count_ok <= |count_candidates;
    end
  end

  // event counts
  rdc_chan_count u_timeout_count (
    .clk  (clk_ch),
    .rst_n(ch_reset_n),
    .step (count_ok),
    .gray (stat_timeout_gray)
  );

  rdc_chan_count u_error_count (
    .clk  (clk_ch),
    .rst_n(ch_reset_n),
    .step (~ch_hold & done_valid & done_error),
    .gray (stat_error_gray)
  );

  rdc_chan_count u_late_count (
    .clk  (clk_ch),
    .rst_n(ch_reset_n),
    .step (late_event),
    .gray (stat_late_gray)
  );

  rdc_chan_count u_unexp_count (
    .clk  (clk_ch),
    .rst_n(ch_reset_n),
    .step (unexp_event),
    .gray (stat_unexp_gray)
  );

endmodule
