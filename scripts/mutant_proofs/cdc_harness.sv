// Miter harness for the configuration transfer

module harness #(
  parameter int CORE_RISES = 2
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic fabric_clk,
  input logic fabric_rst_n
);

  logic       core_rst;
  logic       core_hold;
  logic       core_peer_reset;
  logic       fabric_rst;
  logic       fabric_hold;
  logic       fabric_reset_acked;
  logic       fabric_core_reset;
  logic       trigger;
  logic       core_reset_done = 1'b0;
  logic       fabric_reset_done = 1'b0;
  logic       core_last = 1'b0;
  logic       fabric_last = 1'b0;
  logic       fabric_started = 1'b0;
  logic [1:0] core_rises = 2'd0;
  logic       core_rise;
  logic       fabric_rise;

  // One reset controller drives both copies, as in the top
  zrx_reset_ctrl u_reset_ctrl (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .core_rst          (core_rst),
    .core_hold         (core_hold),
    .core_peer_reset   (core_peer_reset),
    .fabric_rst        (fabric_rst),
    .fabric_hold       (fabric_hold),
    .fabric_reset_acked (fabric_reset_acked),
    .fabric_core_reset (fabric_core_reset)
  );

  // The miter's other inputs stay open, so the solver drives them freely at every step, but for scan_en, which
  // functional mode holds low
  miter u_miter (
    .in_scan_en         (1'b0),
    .in_fabric_clk      (fabric_clk),
    .in_fabric_rst      (fabric_rst),
    .in_fabric_hold     (fabric_hold),
    .in_fabric_reset_acked (fabric_reset_acked),
    .in_core_reset_seen (fabric_core_reset),
    .in_core_clk        (core_clk),
    .in_core_rst        (core_rst),
    .in_core_hold       (core_hold),
    .in_core_peer_reset (core_peer_reset),
    .trigger            (trigger)
  );

  // Count the core rises in each fabric period, a rise that meets the fabric rise counting for the new period
  assign core_rise = core_clk & ~core_last;
  assign fabric_rise = fabric_clk & ~fabric_last;

  always @($global_clock) begin
    core_last <= core_clk;
    fabric_last <= fabric_clk;
    if (fabric_rise) begin
      fabric_started <= 1'b1;
      core_rises <= {1'b0, core_rise};
    end else if (core_rise && core_rises != 2'd3) begin
      core_rises <= core_rises + 2'd1;
    end
  end

  // Hold each reset port, once asserted, until two rises of its clock have sampled it low, the minimum width of the
  // port table in doc/interface.rst, as the arm proofs of scripts/reset_proofs do. Without it a port could pulse for
  // one sampling edge, which the specification excludes.
  logic       core_rst_n_last = 1'b1;
  logic       fabric_rst_n_last = 1'b1;
  logic [1:0] core_low_rises = 2'd0;
  logic [1:0] fabric_low_rises = 2'd0;
  logic [1:0] core_held;
  logic [1:0] fabric_held;

  assign core_held   = core_low_rises + {1'b0, core_rise & ~core_rst_n_last & (core_low_rises != 2'd3)};
  assign fabric_held = fabric_low_rises + {1'b0, fabric_rise & ~fabric_rst_n_last & (fabric_low_rises != 2'd3)};

  always @($global_clock) begin
    core_rst_n_last   <= core_rst_n;
    fabric_rst_n_last <= fabric_rst_n;
    core_low_rises    <= core_rst_n ? 2'd0 : core_held;
    fabric_low_rises  <= fabric_rst_n ? 2'd0 : fabric_held;
  end

  always @* begin
    if (!core_rst_n_last && core_held < 2'd2) begin
      assume (!core_rst_n);
    end
    if (!fabric_rst_n_last && fabric_held < 2'd2) begin
      assume (!fabric_rst_n);
    end
  end

  // Note the first edge of each clock that finds its domain in reset
  always @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_done <= 1'b1;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst) begin
      fabric_reset_done <= 1'b1;
    end
  end

  // Require CORE_RISES core rises in every fabric period, hold each reset port until its domain is reset, and compare
  // every output once both are
  // At 1.0 GHz and 400 MHz a fabric period holds two or three core rises. The clocks are otherwise free, so their edges
  // come at any phase and may coincide.
  always @* begin
    if (fabric_rise && fabric_started) begin
      assume (core_rises >= CORE_RISES);
    end
    // and no more than three, as the comment above states: without this bound the core could run at any speed above
    // 2.5 times the fabric's, outside the specification (R30 in doc/design_review.rst)
    if (core_rise && !fabric_rise && fabric_started) begin
      assume (core_rises != 2'd3);
    end
    if (!core_reset_done) begin
      assume (!core_rst_n);
    end
    if (!fabric_reset_done) begin
      assume (!fabric_rst_n);
    end
    if (core_reset_done && fabric_reset_done) begin
      assert (!trigger);
    end
  end

endmodule
