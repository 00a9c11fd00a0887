// Output FIFO register file model for the gating proofs

// Two words, addressed by the lowest address bit, as in the bank models.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] mem [2];

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in[0]] <= (mem[waddr_in[0]] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read on the other clock
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in[0]];
    end
  end

endmodule
