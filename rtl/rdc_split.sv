module rdc_split (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [45:6]      req_addr,
  input  logic [1:0]       req_lines,
  input  logic [15:0]      req_tag,
  input  logic [3:0]       req_opcode,

  input  logic [3:0]       ch_off,
  input  logic [3:0]       ch_enable,
  input  logic [255:0]     free,

  output logic             alloc_valid,
  output logic [7:0]       alloc_slot,
  output logic [1:0]       alloc_flush,

  output logic             tag_wen,
  output logic [6:0]       tag_waddr,
  output logic [47:0]      tag_wdata,
  output logic [47:0]      tag_wmask,

  output logic [3:0]       issue_valid,
  input  logic [3:0]       issue_ready,
  output logic [3:0][7:0]  issue_slot,
  output logic [3:0][38:0] issue_addr,
  output logic [3:0][1:0]  issue_kind,
  input  logic [3:0]       open_part,

  output logic             busy,
  output logic [3:0]       issue_pending
);

  // request skid buffer, the head entry feeds the line sequencer
  logic [45:6] head_addr;
  logic [1:0]  head_lines;
  logic [15:0] head_tag;
  logic [3:0]  head_opcode;
  logic [45:6] spare_addr;
  logic [1:0]  spare_lines;
  logic [15:0] spare_tag;
  logic [3:0]  spare_opcode;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready_q;
  logic        accept;
  logic        pop;
  logic        take_spare;
  logic        take_request;

  // line sequencer
  logic        head_valid;
  logic [1:0]  line;
  logic [45:8] upper_inc;
  logic        carry;
  logic [7:6]  line_low;
  logic [45:8] line_upper;
  logic        pool;
  logic        last_line;
  logic        advance;

  // slot candidates, one per pool
  logic [1:0][15:0] group_oh;
  logic [1:0][7:0]  group_free;
  logic [1:0][15:0] next_oh;
  logic [1:0]       cand_valid;
  logic [1:0][7:0]  cand_slot;
  logic [1:0]       consume;

  // fragment issue registers, one per partition
  logic [3:0]       off;
  logic [3:0]       room;
  logic [3:0]       iv_valid;
  logic [3:0]       iv_take;
  logic [3:0]       iv_load;
  logic [3:0]       iv_fill;
  logic [3:0][7:0]  iv_slot;
  logic [3:0][38:0] iv_addr;
  logic [3:0][1:0]  iv_kind;

  // allocation register
  logic        alloc_valid_q;
  logic [7:0]  alloc_slot_q;
  logic [1:0]  alloc_flush_q;
  logic [23:0] alloc_entry_q;

  // ready falls in the first cycle of a reset, before the flops clear
  assign req_ready = ready_q & open & rst_n;
  assign accept    = req_valid & req_ready;

  assign head_valid = count != 2'd0;
  assign last_line  = line == head_lines;
  assign pop        = advance & last_line;

  // the upper address bits of line i come from a copy incremented a cycle ahead,
  // which line 0 never needs
  assign {carry, line_low} = {1'b0, head_addr[7:6]} + {1'b0, line};
  assign line_upper        = carry ? upper_inc : head_addr[45:8];
  assign pool              = line_low[6];

  always_comb begin
    count_next = count;
    if (accept && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !accept) begin
      count_next = count - 2'd1;
    end
  end

  assign take_spare   = pop & (count == 2'd2);
  assign take_request = accept & ((count == 2'd0) | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= 2'd0;
      ready_q <= 1'b0;
      line    <= 2'd0;
    end else begin
      count   <= count_next;
      ready_q <= count_next != 2'd2;
      if (pop) begin
        line <= 2'd0;
      end else if (advance) begin
        line <= line + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_spare) begin
      head_addr   <= spare_addr;
      head_lines  <= spare_lines;
      head_tag    <= spare_tag;
      head_opcode <= spare_opcode;
    end else if (take_request) begin
      head_addr   <= req_addr;
      head_lines  <= req_lines;
      head_tag    <= req_tag;
      head_opcode <= req_opcode;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !take_request) begin
      spare_addr   <= req_addr;
      spare_lines  <= req_lines;
      spare_tag    <= req_tag;
      spare_opcode <= req_opcode;
    end
  end

  always_ff @(posedge clk) begin
    upper_inc <= head_addr[45:8] + 38'd1;
  end

  // a pool keeps a snapshot of the free slots of one group of eight and takes the
  // first of them; the next group is chosen a cycle ahead from the free vector
  for (genvar p = 0; p < 2; p++) begin : gen_pool
    logic [127:0] pool_free;
    logic [15:0]  group_any;
    logic [15:0]  next_vec;
    logic [15:0]  next_first;
    logic [7:0]   take_first;
    logic         take_any;
    logic [2:0]   take_index;
    logic [3:0]   group_index;
    logic [7:0]   snapshot;
    logic         refill;

    for (genvar i = 0; i < 128; i++) begin : gen_bit
      assign pool_free[i] = free[{i[6:1], p[0], i[0]}];
    end

    for (genvar g = 0; g < 16; g++) begin : gen_group
      assign group_any[g] = |pool_free[8*g +: 8];
    end

    assign next_vec = group_any & ~group_oh[p] & ~next_oh[p];
    assign take_any = |group_free[p];

    rdc_ffs #(.WIDTH(16)) u_next (
      .vec  (next_vec),
      .first(next_first)
    );

    rdc_ffs #(.WIDTH(8)) u_take (
      .vec  (group_free[p]),
      .first(take_first)
    );

    rdc_encode #(.WIDTH(8)) u_take_index (
      .onehot(take_first),
      .index (take_index)
    );

    rdc_encode #(.WIDTH(16)) u_group_index (
      .onehot(group_oh[p]),
      .index (group_index)
    );

    always_comb begin
      snapshot = '0;
      for (int g = 0; g < 16; g++) begin
        snapshot = snapshot | ({8{next_oh[p][g]}} & pool_free[8*g +: 8]);
      end
    end

    assign cand_valid[p] = take_any;
    assign cand_slot[p]  = {group_index, take_index[2:1], p[0], take_index[0]};
    assign consume[p]    = advance & (pool == p[0]);
    assign refill        = !take_any || (consume[p] && !(|(group_free[p] & ~take_first)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_oh[p]   <= '0;
        group_free[p] <= '0;
        next_oh[p]    <= '0;
      end else if (refill) begin
        group_oh[p]   <= next_oh[p];
        group_free[p] <= snapshot;
        next_oh[p]    <= next_first;
      end else begin
        if (consume[p]) begin
          group_free[p] <= group_free[p] & ~take_first;
        end
        if (!(|next_oh[p])) begin
          next_oh[p] <= next_first;
        end
      end
    end
  end

  // line advance
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      off[k]         = ch_off[k] | ~ch_enable[k];
      issue_valid[k] = iv_valid[k] & open_part[k] & ~ch_off[k];
      iv_take[k]     = issue_valid[k] & issue_ready[k];
      room[k]        = off[k] | ~iv_valid[k] | iv_take[k];
    end
  end

  assign advance = head_valid & (pool ? cand_valid[1] & room[3] & room[2] : cand_valid[0] & room[1] & room[0]);

  // a fragment for a channel that is off or disabled is completed at allocation
  for (genvar k = 0; k < 4; k++) begin : gen_issue
    assign iv_load[k] = advance & (pool == k[1]) & ~off[k];
    assign iv_fill[k] = head_valid & (pool == k[1]) & (~iv_valid[k] | iv_take[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        iv_valid[k] <= 1'b0;
      end else begin
        iv_valid[k] <= ~ch_off[k] & (iv_load[k] | (iv_valid[k] & ~iv_take[k]));
      end
    end

    always_ff @(posedge clk) begin
      if (iv_fill[k]) begin
        iv_slot[k] <= pool ? cand_slot[1] : cand_slot[0];
        iv_addr[k] <= {line_upper, line_low[7]};
        iv_kind[k] <= head_opcode[1:0];
      end
    end
  end

  assign issue_slot    = iv_slot;
  assign issue_addr    = iv_addr;
  assign issue_kind    = iv_kind;
  assign issue_pending = iv_valid;

  // allocation and tag write, one cycle after the advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      alloc_slot_q  <= pool ? cand_slot[1] : cand_slot[0];
      alloc_flush_q <= pool ? off[3:2] : off[1:0];
      alloc_entry_q <= {head_tag, head_opcode, head_lines, line};
    end
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_slot  = alloc_slot_q;
  assign alloc_flush = alloc_flush_q;

  assign tag_wen   = alloc_valid_q;
  assign tag_waddr = alloc_slot_q[7:1];
  assign tag_wdata = {alloc_entry_q, alloc_entry_q};
  assign tag_wmask = alloc_slot_q[0] ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};

  assign busy = head_valid | (|iv_valid) | alloc_valid_q;

endmodule
