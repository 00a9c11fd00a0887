// Timing error detector

module zrx_timing_detector (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        loop_enable,
  input  logic        timing_open,
  input  logic        comb_valid,
  input  logic        comb_on_time,
  input  logic        comb_sop,
  input  logic [15:0] comb_i,
  output logic        timing_error_valid,
  output logic [17:0] timing_error
);

  logic        pulse;
  logic        last_negative;
  logic [15:0] mid_value;
  logic        mid_seen;
  logic        pulse_apply;
  logic        pulse_zero;
  logic        pulse_negate;
  logic [15:0] pulse_mid;
  logic        mid_enable;
  logic        mid_clock;

  assign pulse = comb_valid & comb_on_time;

  // Track the last pulse sign and whether a mid-pulse row followed it
  always_ff @(posedge clk) begin
    if (rst) begin
      last_negative <= 1'b0;
      mid_seen      <= 1'b0;
    end else if (pulse) begin
      last_negative <= comb_i[15];
      mid_seen      <= 1'b0;
    end else if (comb_valid) begin
      mid_seen <= 1'b1;
    end
  end

  // Clock the mid-pulse value only on mid-pulse rows and in reset
  assign mid_enable = rst | (comb_valid & ~comb_on_time);

  zrx_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (mid_enable),
    .test_enable (scan_en),
    .gated_clk   (mid_clock)
  );

  // Keep the latest mid-pulse row
  always_ff @(posedge mid_clock) begin
    if (rst) begin
      mid_value <= '0;
    end else begin
      mid_value <= comb_i;
    end
  end

  // Weigh the mid-pulse row by the change of pulse sign
  // The sign difference is -2, 0 or +2, so the error is zero, or twice the mid-pulse value with a sign.
  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_apply  <= 1'b0;
      pulse_zero   <= 1'b1;
      pulse_negate <= 1'b0;
      pulse_mid    <= '0;
    end else begin
      pulse_apply  <= pulse & loop_enable & timing_open;
      pulse_zero   <= comb_sop | ~mid_seen | (last_negative == comb_i[15]);
      pulse_negate <= last_negative;
      pulse_mid    <= mid_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timing_error_valid <= 1'b0;
      timing_error       <= '0;
    end else begin
      timing_error_valid <= pulse_apply;
      if (pulse_zero) begin
        timing_error <= '0;
      end else if (pulse_negate) begin
        timing_error <= -18'($signed(pulse_mid)) * 18'sd2;
      end else begin
        timing_error <= 18'($signed(pulse_mid)) * 18'sd2;
      end
    end
  end

endmodule
