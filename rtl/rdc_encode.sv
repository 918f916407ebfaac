module rdc_encode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]         onehot,
  output logic [$clog2(WIDTH)-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({$clog2(WIDTH){onehot[i]}} & i[$clog2(WIDTH)-1:0]);
    end
  end

endmodule
