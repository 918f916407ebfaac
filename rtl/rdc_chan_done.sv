module rdc_chan_done #(
  parameter  int OUTSTANDING = 48,
  localparam int TAG_BITS = $clog2(OUTSTANDING)
) (
  input  logic                       clk_ch,
  input  logic                       ch_hold,
  input  logic                       enqueue,
  input  logic [TAG_BITS-1:0]        enqueue_tag,
  input  logic [1:0]                 enqueue_status,
  output logic                       release_valid,
  output logic [TAG_BITS-1:0]        release_tag,
  output logic                       wake,
  input  logic [256*OUTSTANDING-1:0] store,
  input  logic [9*OUTSTANDING-1:0]   meta,
  input  logic                       clk_core,
  input  logic                       core_hold,
  output logic                       core_busy,
  output logic                       fill_valid,
  input  logic                       fill_ready,
  output logic [7:0]                 fill_slot,
  output logic                       fill_half,
  output logic [1:0]                 fill_status,
  output logic [255:0]               fill_data
);

  localparam int BITS = $clog2(OUTSTANDING);
  localparam int DEPTH = 1 << BITS;
  localparam int GROUPS = (OUTSTANDING + 15) / 16;

  logic [TAG_BITS+1:0]      entries [DEPTH];
  logic [BITS:0]            write_ptr;
  logic [BITS:0]            write_next;
  logic [BITS:0]            write_gray;
  logic [BITS:0]            write_sync;
  logic [BITS-1:0]          free_ptr;
  logic [BITS:0]            free_next;
  logic [BITS:0]            free_gray;
  logic [BITS:0]            return_ptr;
  logic [BITS:0]            return_next;
  logic [BITS:0]            return_gray;
  logic [BITS:0]            return_sync;
  logic [TAG_BITS-1:0]      even_tag;
  logic [TAG_BITS-1:0]      odd_tag;

  logic [BITS:0]            read_ptr;
  logic [BITS:0]            read_next;
  logic [BITS:0]            read_gray;
  logic [TAG_BITS+1:0]      head;
  logic                     read;

  logic                     a_valid;
  logic [15:0]              a_index;
  logic [GROUPS-1:0]        a_group;
  logic [1:0]               a_status;
  logic                     a_open;
  logic                     a_move;

  logic                     c_valid;
  logic [GROUPS-1:0][255:0] c_data;
  logic [GROUPS-1:0][8:0]   c_meta;
  logic [GROUPS-1:0]        c_group;
  logic [1:0]               c_status;
  logic                     c_open;
  logic [GROUPS-1:0][255:0] c_data_mux;
  logic [GROUPS-1:0][8:0]   c_meta_mux;
  logic [255:0]             pick_data;
  logic [8:0]               pick_meta;

  logic                     skid_valid;
  logic [255:0]             skid_data;
  logic [8:0]               skid_meta;
  logic [1:0]               skid_status;
  logic                     take;

  // queue write
  assign write_next = write_ptr + 1'b1;

  always_ff @(posedge clk_ch) begin
    if (enqueue) begin
      entries[write_ptr[BITS-1:0]] <= {enqueue_tag, enqueue_status};
    end
  end

  always_ff @(posedge clk_ch) begin
    if (ch_hold) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (enqueue) begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  rdc_sync #(
    .WIDTH(BITS + 1)
  ) u_return_sync (
    .clk(clk_ch),
    .d  (return_gray),
    .q  (return_sync)
  );

  // Tags are released in queue order as the read pointer comes back. The
  // entries at free_ptr and free_ptr + 1 lie in opposite halves (even and
  // odd), both are read a cycle ahead, and the release takes whichever one
  // is current, so a tag can be released in every cycle.
  always_ff @(posedge clk_ch) begin
    even_tag <= entries[{free_next[BITS-1:1], 1'b0}][TAG_BITS+1:2];
    odd_tag <= entries[{free_ptr[BITS-1:1], 1'b1}][TAG_BITS+1:2];
  end

  assign release_valid = ~ch_hold & (free_gray != return_sync);
  assign release_tag = free_ptr[0] ? odd_tag : even_tag;

  always_ff @(posedge clk_ch) begin
    if (ch_hold) begin
      free_ptr <= '0;
      free_next <= (BITS+1)'(1);
      free_gray <= '0;
    end else if (release_valid) begin
      free_ptr <= free_next[BITS-1:0];
      free_next <= free_next + 1'b1;
      free_gray <= free_next ^ (free_next >> 1);
    end
  end

  always_ff @(posedge clk_ch) begin
    if (ch_hold) begin
      wake <= 1'b0;
    end else begin
      wake <= write_gray != return_sync;
    end
  end

  // queue read
  rdc_sync #(
    .WIDTH(BITS + 1)
  ) u_write_sync (
    .clk(clk_core),
    .d  (write_gray),
    .q  (write_sync)
  );

  assign c_open = ~c_valid | ~skid_valid;
  assign a_open = ~a_valid | c_open;
  assign a_move = a_valid & c_open;
  assign read = ~core_hold & a_open & (read_gray != write_sync);
  assign head = entries[read_ptr[BITS-1:0]];
  assign read_next = read_ptr + 1'b1;
  assign return_next = return_ptr + 1'b1;

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_ptr <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // stage a: queue head, tag decoded
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      a_valid <= 1'b0;
    end else if (a_open) begin
      a_valid <= read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read) begin
      a_status <= head[1:0];
      for (int j = 0; j < 16; j++) begin
        a_index[j] <= head[5:2] == 4'(j);
      end
      for (int g = 0; g < GROUPS; g++) begin
        a_group[g] <= head[TAG_BITS+1:6] == (TAG_BITS-4)'(g);
      end
    end
  end

  // stage c: store read, one result per group of 16 tags
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      c_data_mux[g] = '0;
      c_meta_mux[g] = '0;
      for (int j = 0; j < 16; j++) begin
        if (16 * g + j < OUTSTANDING) begin
          c_data_mux[g] = c_data_mux[g] | ({256{a_index[j]}} & store[256*(16*g+j) +: 256]);
          c_meta_mux[g] = c_meta_mux[g] | ({9{a_index[j]}} & meta[9*(16*g+j) +: 9]);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      c_valid <= 1'b0;
    end else if (c_open) begin
      c_valid <= a_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (a_move) begin
      c_data <= c_data_mux;
      c_meta <= c_meta_mux;
      c_group <= a_group;
      c_status <= a_status;
    end
  end

  // The store entry is in clk_core flops once stage c has it, so the read
  // pointer goes back to the channel side and the tag can be freed.
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      return_ptr <= '0;
      return_gray <= '0;
    end else if (a_move) begin
      return_ptr <= return_next;
      return_gray <= return_next ^ (return_next >> 1);
    end
  end

  always_comb begin
    pick_data = '0;
    pick_meta = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_data = pick_data | ({256{c_group[g]}} & c_data[g]);
      pick_meta = pick_meta | ({9{c_group[g]}} & c_meta[g]);
    end
  end

  // Two-entry skid buffer. fill_ready only steers the output register, and
  // stage c sees the registered skid_valid as its ready.
  assign take = fill_ready | ~fill_valid;

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      fill_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (take) begin
      fill_valid <= skid_valid | c_valid;
      skid_valid <= 1'b0;
    end else if (c_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!skid_valid) begin
      skid_data <= pick_data;
      skid_meta <= pick_meta;
      skid_status <= c_status;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      if (skid_valid) begin
        fill_data <= skid_data;
        {fill_slot, fill_half} <= skid_meta;
        fill_status <= skid_status;
      end else begin
        fill_data <= pick_data;
        {fill_slot, fill_half} <= pick_meta;
        fill_status <= c_status;
      end
    end
  end

  assign core_busy = a_valid | c_valid | skid_valid | fill_valid | (read_gray != write_sync);

endmodule
