module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (wen),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (ren),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  // every write is a whole row
  fakeregfile_128x64 u_macro (
    .wclk     (write_clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
