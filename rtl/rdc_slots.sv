module rdc_slots (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            alloc_valid,
  input  logic [7:0]      alloc_slot,
  input  logic [1:0]      alloc_flush,

  input  logic [3:0]      fill_take,
  input  logic [3:0][7:0] fill_slot,
  input  logic [3:0]      fill_half,
  input  logic [3:0][1:0] fill_status,
  input  logic [3:0]      ch_off,

  input  logic            release_valid,
  input  logic [7:0]      release_slot,

  output logic [255:0]    free,
  output logic [255:0]    ready,
  output logic [255:0]    poison,
  output logic            slot_busy,
  output logic [3:0]      pair_busy
);

  logic [255:0] free_q;
  logic [255:0] done0;
  logic [255:0] done1;
  logic [255:0] poison_q;

  logic [255:0]      alloc_hit;
  logic [255:0]      release_hit;
  logic [3:0][127:0] fill_hit;

  rdc_decode #(.WIDTH(8)) u_alloc (
    .valid(alloc_valid),
    .index(alloc_slot),
    .hit  (alloc_hit)
  );

  rdc_decode #(.WIDTH(8)) u_release (
    .valid(release_valid),
    .index(release_slot),
    .hit  (release_hit)
  );

  // stream n fills only half n[0] of the slots with slot[1] = n[1]
  for (genvar n = 0; n < 4; n++) begin : gen_stream
    rdc_decode #(.WIDTH(7)) u_fill (
      .valid(fill_take[n] & (fill_slot[n][1] == n[1]) & (fill_half[n] == n[0])),
      .index({fill_slot[n][7:2], fill_slot[n][0]}),
      .hit  (fill_hit[n])
    );
  end

  // per-slot state; a channel that is off completes every pending fragment on it,
  // in every cycle while it stays off
  for (genvar s = 0; s < 256; s++) begin : gen_slot
    localparam int SIDE = (s >> 1) & 1;
    localparam int ROW  = ((s >> 2) << 1) | (s & 1);

    logic fill0;
    logic fill1;
    logic bad0;
    logic bad1;
    logic flush0;
    logic flush1;

    assign fill0  = fill_hit[2*SIDE][ROW];
    assign fill1  = fill_hit[2*SIDE+1][ROW];
    assign bad0   = fill0 & (fill_status[2*SIDE] != 2'd0);
    assign bad1   = fill1 & (fill_status[2*SIDE+1] != 2'd0);
    assign flush0 = ch_off[2*SIDE];
    assign flush1 = ch_off[2*SIDE+1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q[s] <= 1'b1;
      end else if (alloc_hit[s]) begin
        free_q[s] <= 1'b0;
      end else if (release_hit[s]) begin
        free_q[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_hit[s]) begin
        done0[s]    <= alloc_flush[0];
        done1[s]    <= alloc_flush[1];
        poison_q[s] <= |alloc_flush;
      end else begin
        done0[s]    <= done0[s] | fill0 | flush0;
        done1[s]    <= done1[s] | fill1 | flush1;
        poison_q[s] <= poison_q[s] | bad0 | bad1 | (flush0 & ~done0[s]) | (flush1 & ~done1[s]);
      end
    end
  end

  assign free   = free_q;
  assign ready  = ~free_q & done0 & done1;
  assign poison = poison_q;

  // gate requests
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    logic [63:0] pair_free;

    for (genvar i = 0; i < 64; i++) begin : gen_bit
      assign pair_free[i] = free_q[4*i+p];
    end

    assign pair_busy[p] = ~&pair_free;
  end

  assign slot_busy = ~&free_q;

endmodule
