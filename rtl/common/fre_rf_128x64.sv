// Release FIFO register-file wrapper
module fre_rf_128x64 #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             wen,
  input  logic [6:0]       waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic             ren,
  input  logic [6:0]       raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [63:0] macro_rdata;

  // write whole words only, the bits above WIDTH held low
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (64'(wdata)),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  assign rdata = macro_rdata[WIDTH-1:0];

  if (WIDTH < 64) begin : g_spare
    logic unused_rdata;
    assign unused_rdata = ^macro_rdata[63:WIDTH];
  end

endmodule
