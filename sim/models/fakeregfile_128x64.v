module fakeregfile_128x64 (
  input              rclk,
  input              wclk,
  input              ren_in,
  input  [6:0]      raddr_in,
  output reg [63:0] rdata_out,
  input              wen_in,
  input  [6:0]      waddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in
);

  reg [63:0] mem [0:127];
  integer i;

  // power-up contents are random
  initial begin
    for (i = 0; i < 128; i = i + 1)
      mem[i] = {$urandom, $urandom};
  end

  // a read of the word being written on the same edge is undefined in the
  // macro; the model returns the stored word inverted so that a missing
  // forward shows up as wrong data
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= ~mem[raddr_in];
      else
        rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule
