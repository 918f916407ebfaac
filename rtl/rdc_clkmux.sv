module rdc_clkmux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk
);

  logic func_sel;

  INVx2_ASAP7_75t_R u_sel_inv (
    .A(scan_mode),
    .Y(func_sel)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(func_sel),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y (clk)
  );

endmodule
