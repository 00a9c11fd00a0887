// Clock gate duty probe

module zrx_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint cycles = 0;
  longint open = 0;

  // Count the clock's cycles and those in which the gate passes the edge
  always @(posedge clk) begin
    cycles++;
    if ((enable | test_enable) === 1'b1) begin
      open++;
    end
  end

  // Report the counts of this gate at the end of the run
  final begin
    $display("gate_probe: %m %0d %0d", cycles, open);
  end

endmodule

bind zrx_clock_gate zrx_gate_probe u_gate_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
