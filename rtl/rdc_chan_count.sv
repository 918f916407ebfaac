module rdc_chan_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  output logic [15:0] gray
);

  logic [15:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      gray <= '0;
    end else begin
      count <= count + 16'(step);
      gray <= count ^ (count >> 1);
    end
  end

endmodule
