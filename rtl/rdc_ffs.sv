module rdc_ffs #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] vec,
  output logic [WIDTH-1:0] first
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];

  // inclusive prefix or, log depth
  assign prefix[0] = vec;

  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      if (i >= (1 << l)) begin : gen_or
        assign prefix[l+1][i] = prefix[l][i] | prefix[l][i-(1<<l)];
      end else begin : gen_pass
        assign prefix[l+1][i] = prefix[l][i];
      end
    end
  end

  assign first = vec & ~{prefix[LEVELS][WIDTH-2:0], 1'b0};

endmodule
