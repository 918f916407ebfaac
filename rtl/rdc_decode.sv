module rdc_decode #(
  parameter int WIDTH = 8
) (
  input  logic                  valid,
  input  logic [WIDTH-1:0]      index,
  output logic [(1<<WIDTH)-1:0] hit
);

  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [(1<<LOW)-1:0]  low;
  logic [(1<<HIGH)-1:0] high;

  // predecode both halves
  always_comb begin
    low = '0;
    low[index[LOW-1:0]] = 1'b1;
    high = '0;
    high[index[WIDTH-1:LOW]] = valid;
  end

  for (genvar i = 0; i < (1 << WIDTH); i++) begin : gen_hit
    assign hit[i] = high[i>>LOW] & low[i%(1<<LOW)];
  end

endmodule
