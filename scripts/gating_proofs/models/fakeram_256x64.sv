// Survivor bank model for the gating proofs

// Two words, addressed by the lowest address bit. The proofs compare when a macro acts, which the depth does not change,
// and the full array would only slow the solver.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [2];

  // Read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in[0]];
      if (we_in) begin
        mem[addr_in[0]] <= wd_in;
      end
    end
  end

endmodule
