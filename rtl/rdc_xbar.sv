module rdc_xbar (
  input  logic [3:0]        clk_pair,
  input  logic              rst_n,

  input  logic [3:0]        fill_valid,
  output logic [3:0]        fill_ready,
  input  logic [3:0][7:0]   fill_slot,
  input  logic [3:0][255:0] fill_data,
  output logic [3:0]        fill_take,
  input  logic [3:0]        open_part,
  input  logic [3:0]        ch_off,

  input  logic              rd_valid,
  input  logic [7:0]        rd_slot,
  output logic              rd_go,

  output logic [7:0]        bank_ce,
  output logic [7:0]        bank_we,
  output logic [7:0][5:0]   bank_addr,
  output logic [7:0][255:0] bank_wdata
);

  // write register of bank b = {pair, half}, fed by stream {b[2], b[0]}
  logic [7:0]        wr_valid;
  logic [7:0]        wr_lost;
  logic [7:0][5:0]   wr_addr;
  logic [7:0][255:0] wr_data;
  logic [7:0]        wr_go;
  logic [7:0]        wr_load;
  logic [7:0]        room;
  logic [3:0]        stall;
  logic [3:0]        read;

  // a read takes its pair unless a write there lost the cycle before
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    assign stall[p] = (wr_valid[2*p] & wr_lost[2*p]) | (wr_valid[2*p+1] & wr_lost[2*p+1]);
    assign read[p]  = rd_valid & (rd_slot[1:0] == p[1:0]) & ~stall[p];
  end

  assign rd_go = |read;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    localparam int PAIR   = b >> 1;
    localparam int STREAM = ((b >> 2) << 1) | (b & 1);
    localparam int SELECT = (b >> 1) & 1;

    assign wr_go[b]   = wr_valid[b] & ~read[PAIR];
    assign room[b]    = ~wr_valid[b] | ~read[PAIR];
    assign wr_load[b] = fill_take[STREAM] & (fill_slot[STREAM][0] == SELECT[0]);

    always_ff @(posedge clk_pair[PAIR]) begin
      if (!rst_n) begin
        wr_valid[b] <= 1'b0;
        wr_lost[b]  <= 1'b0;
      end else begin
        wr_valid[b] <= wr_load[b] | (wr_valid[b] & ~wr_go[b]);
        wr_lost[b]  <= wr_valid[b] & ~wr_go[b];
      end
    end

    always_ff @(posedge clk_pair[PAIR]) begin
      if (wr_load[b]) begin
        wr_addr[b] <= fill_slot[STREAM][7:2];
        wr_data[b] <= fill_data[STREAM];
      end
    end

    assign bank_ce[b]    = read[PAIR] | wr_valid[b];
    assign bank_we[b]    = wr_go[b];
    assign bank_addr[b]  = read[PAIR] ? rd_slot[7:2] : wr_addr[b];
    assign bank_wdata[b] = wr_data[b];
  end

  // a stream needs room in both of its write registers, so fill_ready never
  // depends on the partition's own outputs
  for (genvar n = 0; n < 4; n++) begin : gen_stream
    localparam int BANK0 = ((n >> 1) << 2) | (n & 1);
    localparam int BANK1 = BANK0 | 2;

    assign fill_ready[n] = open_part[n] & ~ch_off[n] & room[BANK0] & room[BANK1];
    assign fill_take[n]  = fill_valid[n] & fill_ready[n];
  end

endmodule
