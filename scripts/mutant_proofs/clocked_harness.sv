// Miter harness for a unit with one clock

module harness (
  input logic clk,
  input logic rst
);

  logic trigger;
  logic phase = 1'b0;
  logic first = 1'b1;

  // The miter's other inputs stay open, so the solver drives them freely at every step
  miter u_miter (
    .in_clk  (clk),
    .in_rst  (rst),
    .trigger (trigger)
  );

  // Toggle the clock at every solver step, rising in step 1
  always @($global_clock) begin
    phase <= ~phase;
    if (phase) begin
      first <= 1'b0;
    end
  end

  // Reset in the first cycle, then compare every output
  always @* begin
    assume (clk == phase);
    if (first) begin
      assume (rst);
    end else begin
      assert (!trigger);
    end
  end

endmodule
