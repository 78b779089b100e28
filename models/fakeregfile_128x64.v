// Simulation model of the 128x64 register file with the pins of its Liberty and LEF views.
// Read data is registered on rclk and is unknown after a cycle without ren_in; a read of the
// word being written returns the old word.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};

endmodule
