module rdc_chan_store #(
  parameter int OUTSTANDING = 48
) (
  input  logic                       clk_ch,
  input  logic                       scan_en,
  input  logic [127:0]               rd_data,
  input  logic [OUTSTANDING-1:0]     write_low,
  input  logic [OUTSTANDING-1:0]     write_high,
  output logic [256*OUTSTANDING-1:0] data
);

  logic [127:0] data_q;

  // read port register
  always_ff @(posedge clk_ch) begin
    data_q <= rd_data;
  end

  // one gated clock per half entry
  for (genvar i = 0; i < OUTSTANDING; i++) begin : g_entry
    logic         clk_low;
    logic         clk_high;
    logic [127:0] low;
    logic [127:0] high;

    rdc_icg u_gate_low (
      .clk    (clk_ch),
      .en     (write_low[i]),
      .test_en(scan_en),
      .gclk   (clk_low)
    );

    rdc_icg u_gate_high (
      .clk    (clk_ch),
      .en     (write_high[i]),
      .test_en(scan_en),
      .gclk   (clk_high)
    );

    always_ff @(posedge clk_low) begin
      low <= data_q;
    end

    always_ff @(posedge clk_high) begin
      high <= data_q;
    end

    assign data[256*i +: 256] = {high, low};
  end

endmodule
