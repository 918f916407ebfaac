module rdc_chan_issue (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_hold,
  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [7:0]  issue_slot,
  input  logic        issue_half,
  input  logic [38:0] issue_addr,
  input  logic [1:0]  issue_kind,
  output logic        core_busy,
  input  logic        clk_ch,
  input  logic        ch_hold,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_slot,
  output logic        head_half,
  output logic [38:0] head_addr,
  output logic [1:0]  head_kind
);

  localparam int DEPTH = 8;
  localparam int BITS = 3;

  logic             valid_q;
  logic [7:0]       slot_q;
  logic             half_q;
  logic [38:0]      addr_q;
  logic [1:0]       kind_q;
  logic             push;
  logic [49:0]      words [DEPTH];
  logic [BITS:0]    write_ptr;
  logic [BITS:0]    write_next;
  logic [BITS:0]    write_gray;
  logic [BITS:0]    write_sync;
  logic [BITS:0]    read_ptr;
  logic [BITS:0]    read_next;
  logic [BITS:0]    read_gray;
  logic [BITS:0]    read_sync;
  logic [BITS:0]    read_seen;
  logic [BITS:0]    used;
  logic [49:0]      head;

  // port registers
  always_ff @(posedge clk_core) begin
    slot_q <= issue_slot;
    half_q <= issue_half;
    addr_q <= issue_addr;
    kind_q <= issue_kind;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_q <= 1'b0;
      issue_ready <= 1'b0;
    end else begin
      valid_q <= issue_valid & issue_ready;
      issue_ready <= ~core_hold & (used + (BITS+1)'(valid_q) <= (BITS+1)'(DEPTH - 2));
    end
  end

  // write half
  assign push = valid_q & ~core_hold;
  assign write_next = write_ptr + 1'b1;

  always_ff @(posedge clk_core) begin
    if (push) begin
      words[write_ptr[BITS-1:0]] <= {slot_q, half_q, kind_q, addr_q};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  rdc_sync #(
    .WIDTH(BITS + 1)
  ) u_read_sync (
    .clk(clk_core),
    .d  (read_gray),
    .q  (read_sync)
  );

  for (genvar i = 0; i <= BITS; i++) begin : g_read_seen
    assign read_seen[i] = ^read_sync[BITS:i];
  end

  assign used = write_ptr - read_seen;
  assign core_busy = (issue_valid & issue_ready) | valid_q | (write_gray != read_sync);

  // read half
  rdc_sync #(
    .WIDTH(BITS + 1)
  ) u_write_sync (
    .clk(clk_ch),
    .d  (write_gray),
    .q  (write_sync)
  );

  assign head_valid = ~ch_hold & (read_gray != write_sync);
  assign head = words[read_ptr[BITS-1:0]];
  assign head_slot = head[49:42];
  assign head_half = head[41];
  assign head_kind = head[40:39];
  assign head_addr = head[38:0];
  assign read_next = read_ptr + 1'b1;

  always_ff @(posedge clk_ch) begin
    if (ch_hold) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_ptr <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
