// Line buffer, 64 x 64, one read and one write port

module pcl_sram_line (
  input  logic        clk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (re),
    .wen_in   (we),
    .raddr_in (raddr),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
