module rdc_chan_first #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  localparam int LEVELS = $clog2(WIDTH);

  // prefix or of the lower requests, in log depth
  logic [WIDTH-1:0] below [LEVELS+1];

  assign below[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign below[level+1] = below[level] | (below[level] << (1 << level));
  end

  assign grant = request & ~(below[LEVELS] << 1);

endmodule
