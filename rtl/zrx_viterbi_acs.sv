// Viterbi add-compare-select

module zrx_viterbi_acs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        step_valid,
  input  logic [4:0]  step_soft0,
  input  logic [4:0]  step_soft1,
  output logic        decision_valid,
  output logic [63:0] decision_word
);

  localparam int         UNITS        = 16;
  localparam logic [9:0] START_METRIC = 10'd200;
  localparam logic [4:0] PSDU_STEP    = 5'd25;
  localparam logic [4:0] COUNT_LIMIT  = 5'd26;

  logic        pending;
  logic [4:0]  pending_soft0;
  logic [4:0]  pending_soft1;
  logic [4:0]  step_count;
  logic        first_step;
  logic        start;

  logic [4:0]  cost0_zero;
  logic [4:0]  cost1_zero;
  logic [5:0]  branch [4];

  logic        select_active;
  logic [1:0]  select_group;
  logic        compare_active;
  logic [1:0]  compare_group;

  logic [9:0]  metric [64];
  logic [9:0]  metric_next [48];
  logic        last_group;
  logic [9:0]  candidate0 [UNITS];
  logic [9:0]  candidate1 [UNITS];
  logic [9:0]  sum0 [UNITS];
  logic [9:0]  sum1 [UNITS];
  logic [9:0]  difference [UNITS];
  logic [UNITS-1:0] decision;
  logic [9:0]  survivor [UNITS];
  logic [47:0] decision_low;

  logic        pending_enable;
  logic        pending_clock;
  logic        branch_enable;
  logic        branch_clock;
  logic        candidate_enable;
  logic        candidate_clock;
  logic        metric_enable;
  logic        metric_clock;
  logic        decision_enable;
  logic        decision_clock;

  // Hold a step until the units are free
  assign start      = pending & ~select_active & (~compare_active | (compare_group == 2'd3));
  assign first_step = (step_count == 5'd0) | (step_count == PSDU_STEP);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      pending    <= 1'b0;
      step_count <= '0;
    end else begin
      if (step_valid) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start & (step_count != COUNT_LIMIT)) begin
        step_count <= step_count + 5'd1;
      end
    end
  end

  // Clock the held soft bits only when a step arrives
  assign pending_enable = rst | clear | step_valid;

  zrx_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (rst | clear) begin
      pending_soft0 <= '0;
      pending_soft1 <= '0;
    end else begin
      pending_soft0 <= step_soft0;
      pending_soft1 <= step_soft1;
    end
  end

  // Form the four branch metrics, the cost of a 0 being 15 - s and of a 1 being s + 16
  assign cost0_zero = {pending_soft0[4], ~pending_soft0[3:0]};
  assign cost1_zero = {pending_soft1[4], ~pending_soft1[3:0]};

  // Clock the branch metrics only when a step starts
  assign branch_enable = rst | clear | start;

  zrx_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable),
    .test_enable (scan_en),
    .gated_clk   (branch_clock)
  );

  always_ff @(posedge branch_clock) begin
    if (rst | clear) begin
      for (int k = 0; k < 4; k++) begin
        branch[k] <= '0;
      end
    end else begin
      branch[0] <= {1'b0, cost0_zero} + {1'b0, cost1_zero};
      branch[1] <= {1'b0, cost0_zero} + {1'b0, ~cost1_zero};
      branch[2] <= {1'b0, ~cost0_zero} + {1'b0, cost1_zero};
      branch[3] <= {1'b0, ~cost0_zero} + {1'b0, ~cost1_zero};
    end
  end

  // Sequence four groups of sixteen states through two stages
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      select_active  <= 1'b0;
      select_group   <= '0;
      compare_active <= 1'b0;
      compare_group  <= '0;
    end else begin
      compare_active <= select_active;
      compare_group  <= select_group;
      if (start) begin
        select_active <= 1'b1;
        select_group  <= 2'd0;
      end else if (select_active) begin
        select_group <= select_group + 2'd1;
        if (select_group == 2'd3) begin
          select_active <= 1'b0;
        end
      end
    end
  end

  // Add the branch metrics to both predecessors of each state in the group
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic       code0;
      logic       code1;
      logic [9:0] metric0;
      logic [9:0] metric1;
      code0   = select_group[1] ^ (^(4'(u) & 4'b1101));
      code1   = select_group[1] ^ select_group[0] ^ (^(4'(u) & 4'b1100));
      metric0 = select_group[0] ? metric[32 + 2 * u] : metric[2 * u];
      metric1 = select_group[0] ? metric[33 + 2 * u] : metric[2 * u + 1];
      sum0[u] = metric0 + {4'd0, branch[{code0, code1}]};
      sum1[u] = metric1 + {4'd0, branch[{~code0, ~code1}]};
    end
  end

  // Clock the candidates only while a group is selected
  assign candidate_enable = rst | clear | select_active;

  zrx_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_enable),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    if (rst | clear) begin
      for (int u = 0; u < UNITS; u++) begin
        candidate0[u] <= '0;
        candidate1[u] <= '0;
      end
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        candidate0[u] <= sum0[u];
        candidate1[u] <= sum1[u];
      end
    end
  end

  // Compare modulo 1024, the p0 candidate winning a tie
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      difference[u] = candidate1[u] - candidate0[u];
      decision[u]   = difference[u][9];
      survivor[u]   = decision[u] ? candidate1[u] : candidate0[u];
    end
  end

  // Flag the last group of a step
  assign last_group = compare_active & (compare_group == 2'd3);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= last_group;
    end
  end

  // Hold the first three groups, each behind its own gate
  for (genvar g = 0; g < 3; g++) begin : g_group
    logic             group_enable;
    logic             group_clock;
    logic [9:0]       group_metric [UNITS];
    logic [UNITS-1:0] group_decision;

    assign group_enable = rst | clear | (compare_active & (compare_group == 2'(g)));

    zrx_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (rst | clear) begin
        for (int u = 0; u < UNITS; u++) begin
          group_metric[u] <= '0;
        end
        group_decision <= '0;
      end else begin
        for (int u = 0; u < UNITS; u++) begin
          group_metric[u] <= survivor[u];
        end
        group_decision <= decision;
      end
    end

    for (genvar u = 0; u < UNITS; u++) begin : g_unit
      assign metric_next[16 * g + u] = group_metric[u];
    end
    assign decision_low[16 * g +: 16] = group_decision;
  end

  // Clock the path metrics only at the end of a step or at a restart
  assign metric_enable = rst | clear | last_group | (start & first_step);

  zrx_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (scan_en),
    .gated_clk   (metric_clock)
  );

  // Restart the metrics at a PHR or PSDU start, or store the new ones
  always_ff @(posedge metric_clock) begin
    if (rst | clear) begin
      for (int s = 0; s < 64; s++) begin
        metric[s] <= '0;
      end
    end else if (start & first_step) begin
      metric[0] <= '0;
      for (int s = 1; s < 64; s++) begin
        metric[s] <= START_METRIC;
      end
    end else begin
      for (int s = 0; s < 48; s++) begin
        metric[s] <= metric_next[s];
      end
      for (int u = 0; u < UNITS; u++) begin
        metric[48 + u] <= survivor[u];
      end
    end
  end

  // Clock the decision word only at the end of a step
  assign decision_enable = rst | clear | last_group;

  zrx_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_enable),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    if (rst | clear) begin
      decision_word <= '0;
    end else begin
      decision_word <= {decision, decision_low};
    end
  end

endmodule
