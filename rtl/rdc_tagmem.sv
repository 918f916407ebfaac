module rdc_tagmem (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [47:0] wdata,
  input  logic [47:0] wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [47:0] rdata
);

  logic [15:0] rdata_unused;

  // two 24-bit entries a word, the top 16 bits are never written
  fakeregfile_128x64 u_ram (
    .rdata_out({rdata_unused, rdata}),
    .raddr_in (raddr),
    .ren_in   (ren),
    .wdata_in ({16'd0, wdata}),
    .waddr_in (waddr),
    .wen_in   (wen),
    .wmask_in ({16'd0, wmask}),
    .rclk     (rclk),
    .wclk     (wclk)
  );

endmodule
