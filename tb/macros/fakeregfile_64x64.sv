module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0] raddr_in,
  input  logic ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0] waddr_in,
  input  logic wen_in,
  input  logic [63:0] wmask_in,
  input  logic rclk,
  input  logic wclk
);

  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read of the word written in the same cycle returns the old contents
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
