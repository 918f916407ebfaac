module rdc_pick (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [255:0]      ready,
  input  logic [255:0]      poison,
  output logic              release_valid,
  output logic [7:0]        release_slot,

  output logic              rd_valid,
  output logic [7:0]        rd_slot,
  input  logic              rd_go,
  input  logic [7:0][255:0] bank_rdata,

  output logic              tag_ren,
  output logic [6:0]        tag_raddr,
  input  logic [47:0]       tag_rdata,

  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [511:0]      rsp_data,
  output logic [15:0]       rsp_tag,
  output logic [3:0]        rsp_opcode,
  output logic [1:0]        rsp_lines,
  output logic [1:0]        rsp_index,
  output logic              rsp_poison,

  output logic              busy
);

  localparam int ENTRY = 512 + 24 + 1;

  // stage 1: group of sixteen slots
  logic [15:0] group_any;
  logic [15:0] group_mask;
  logic [15:0] above;
  logic [15:0] high_vec;
  logic [15:0] high_first;
  logic        high_any;
  logic [15:0] low_vec;
  logic [15:0] low_first;
  logic        low_any;
  logic [15:0] select;
  logic        s1_valid;
  logic [15:0] s1_group;
  logic        s1_take;

  // stage 2: finished slots of the held group
  logic [15:0] s2_group;
  logic [15:0] s2_ready;
  logic [15:0] s2_poison;
  logic [15:0] s2_first;
  logic        s2_busy;
  logic [3:0]  s2_index;
  logic [3:0]  s2_group_index;
  logic [15:0] load_ready;
  logic [15:0] load_poison;
  logic [15:0] held;
  logic        emit;
  logic        s2_last;

  // bank and tag reads
  logic        rd_valid_q;
  logic [7:0]  rd_slot_q;
  logic        rd_poison_q;
  logic        fetch_valid;
  logic [1:0]  fetch_pair;
  logic        fetch_poison;
  logic [2:0]  credit;

  // response queue and register
  logic [ENTRY-1:0] queue [4];
  logic [2:0]       queue_head;
  logic [2:0]       queue_tail;
  logic             queue_any;
  logic             rsp_load;
  logic [ENTRY-1:0] fetch_entry;
  logic [ENTRY-1:0] rsp_q;
  logic             rsp_valid_q;

  for (genvar g = 0; g < 16; g++) begin : gen_group
    assign group_any[g] = |ready[16*g +: 16];
  end

  // stage 1 skips the groups held in both stages, so a slot is never taken twice
  assign group_mask = (s2_busy ? s2_group : 16'd0) | (s1_valid ? s1_group : 16'd0);

  always_comb begin
    above = '0;
    for (int g = 1; g < 16; g++) begin
      above[g] = above[g-1] | s1_group[g-1];
    end
  end

  assign low_vec  = group_any & ~group_mask;
  assign high_vec = low_vec & above;
  assign low_any  = |low_vec;
  assign high_any = |high_vec;

  rdc_ffs #(.WIDTH(16)) u_high (
    .vec  (high_vec),
    .first(high_first)
  );

  rdc_ffs #(.WIDTH(16)) u_low (
    .vec  (low_vec),
    .first(low_first)
  );

  assign select = high_any ? high_first : low_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_group <= '0;
    end else if (s1_take || !s1_valid) begin
      s1_valid <= low_any;
      if (low_any) begin
        s1_group <= select;
      end
    end
  end

  // stage 2 emits one slot a cycle and takes the next group with its last one
  rdc_ffs #(.WIDTH(16)) u_slot (
    .vec  (s2_ready),
    .first(s2_first)
  );

  rdc_encode #(.WIDTH(16)) u_slot_index (
    .onehot(s2_first),
    .index (s2_index)
  );

  rdc_encode #(.WIDTH(16)) u_group_index (
    .onehot(s2_group),
    .index (s2_group_index)
  );

  // the slot in the read register is finished but not yet released
  always_comb begin
    held = '0;
    held[rd_slot_q[3:0]] = rd_valid_q & s1_group[rd_slot_q[7:4]];
  end

  always_comb begin
    load_ready  = '0;
    load_poison = '0;
    for (int g = 0; g < 16; g++) begin
      load_ready  = load_ready | ({16{s1_group[g]}} & ready[16*g +: 16]);
      load_poison = load_poison | ({16{s1_group[g]}} & poison[16*g +: 16]);
    end
  end

  assign emit    = s2_busy & (credit != 3'd0) & (~rd_valid_q | rd_go);
  assign s2_last = ~|(s2_ready & ~s2_first);
  assign s1_take = s1_valid & (~s2_busy | (emit & s2_last));

  // s2_busy is a registered copy of |s2_ready, kept off the stage 1 path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_ready <= '0;
      s2_busy  <= 1'b0;
    end else if (s1_take) begin
      s2_ready <= load_ready & ~held;
      s2_busy  <= |(load_ready & ~held);
    end else if (emit) begin
      s2_ready <= s2_ready & ~s2_first;
      s2_busy  <= ~s2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_take) begin
      s2_group  <= s1_group;
      s2_poison <= load_poison;
    end
  end

  // read register; the slot is released on the edge that reads its pair and tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else if (emit) begin
      rd_valid_q <= 1'b1;
    end else if (rd_go) begin
      rd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      rd_slot_q   <= {s2_group_index, s2_index};
      rd_poison_q <= |(s2_first & s2_poison);
    end
  end

  assign rd_valid      = rd_valid_q;
  assign rd_slot       = rd_slot_q;
  assign release_valid = rd_go;
  assign release_slot  = rd_slot_q;
  assign tag_ren       = rd_go;
  assign tag_raddr     = rd_slot_q[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= rd_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_go) begin
      fetch_pair   <= rd_slot_q[1:0];
      fetch_poison <= rd_poison_q;
    end
  end

  always_comb begin
    fetch_entry[511:256] = bank_rdata[2*fetch_pair+1];
    fetch_entry[255:0]   = bank_rdata[2*fetch_pair];
    fetch_entry[535:512] = fetch_pair[0] ? tag_rdata[47:24] : tag_rdata[23:0];
    fetch_entry[536]     = fetch_poison;
  end

  // a line is emitted only against a free queue entry, counting the lines in the
  // read register and the fetch stage, so the queue never refuses one
  assign queue_any = queue_head != queue_tail;
  assign rsp_load  = queue_any & (~rsp_valid_q | rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit     <= 3'd4;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      credit <= credit + {2'd0, rsp_load} - {2'd0, emit};
      if (fetch_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (rsp_load) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      queue[queue_tail[1:0]] <= fetch_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= queue_any | (rsp_valid_q & ~rsp_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      rsp_q <= queue[queue_head[1:0]];
    end
  end

  assign rsp_valid  = rsp_valid_q & rst_n;
  assign rsp_data   = rsp_q[511:0];
  assign rsp_tag    = rsp_q[535:520];
  assign rsp_opcode = rsp_q[519:516];
  assign rsp_lines  = rsp_q[515:514];
  assign rsp_index  = rsp_q[513:512];
  assign rsp_poison = rsp_q[536];

  assign busy = s1_valid | s2_busy | rd_valid_q | fetch_valid | queue_any | rsp_valid_q;

endmodule
