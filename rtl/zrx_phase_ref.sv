// Carrier phase reference of each estimate

module zrx_phase_ref (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [23:0] cfg_carrier_freq,
  input  logic        estimate_end,
  input  logic        end_bank,
  input  logic [15:0] side_cfo,
  input  logic [15:0] side_ref,
  input  logic        set_stage,
  input  logic        stage_bank,
  input  logic        set_building,
  output logic [23:0] follow_phase,
  output logic [23:0] start_phase,
  output logic [23:0] start_freq
);

  logic [1:0][23:0] phase;
  logic [1:0][15:0] cfo;
  logic [1:0][23:0] step;
  logic [1:0][23:0] phase_next;
  logic [23:0]      staged_phase;
  logic [15:0]      staged_cfo;
  logic [23:0]      staged_step;
  logic [1:0]       cfo_enable;
  logic [1:0]       cfo_clock;
  logic             staged_cfo_enable;
  logic             staged_cfo_clock;

  // Add each offset to the programmed carrier frequency
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      step[bank] = cfg_carrier_freq + {{8{cfo[bank][15]}}, cfo[bank]};
      phase_next[bank] = in_valid ? phase[bank] + step[bank] : phase[bank];
    end
  end

  assign staged_step = cfg_carrier_freq + {{8{staged_cfo[15]}}, staged_cfo};

  // Load a bank's reference at the end of its estimate, advance it on valid samples otherwise
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (estimate_end & (end_bank == bank[0])) begin
          phase[bank] <= {side_ref, 8'h00};
        end else begin
          phase[bank] <= phase_next[bank];
        end
      end
    end
  end

  // Clock each bank's offset only at the end of its estimate
  for (genvar bank = 0; bank < 2; bank++) begin : g_cfo
    logic [15:0] bank_cfo;

    assign cfo_enable[bank] = rst | (estimate_end & (end_bank == 1'(bank)));

    zrx_clock_gate u_cfo_gate (
      .clk         (clk),
      .enable      (cfo_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (cfo_clock[bank])
    );

    always_ff @(posedge cfo_clock[bank]) begin
      if (rst) begin
        bank_cfo <= '0;
      end else begin
        bank_cfo <= side_cfo;
      end
    end

    assign cfo[bank] = bank_cfo;
  end

  // Take the reference of the bank whose set is staged, then advance it on valid samples
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_phase <= '0;
    end else if (set_stage) begin
      staged_phase <= phase_next[stage_bank];
    end else if (in_valid) begin
      staged_phase <= staged_phase + staged_step;
    end
  end

  // Clock the staged offset only when a set is staged
  assign staged_cfo_enable = rst | set_stage;

  zrx_clock_gate u_staged_cfo_gate (
    .clk         (clk),
    .enable      (staged_cfo_enable),
    .test_enable (scan_en),
    .gated_clk   (staged_cfo_clock)
  );

  always_ff @(posedge staged_cfo_clock) begin
    if (rst) begin
      staged_cfo <= '0;
    end else begin
      staged_cfo <= cfo[stage_bank];
    end
  end

  assign start_phase = staged_phase;
  assign start_freq  = staged_step;

  // Give the newest set's reference as it stands: the bank whose set is being built, otherwise the staged set, which
  // continues that bank's reference without a step
  // The register value, not the next one, keeps the bank's adders out of the phasor lookup's path. The carrier NCO then
  // lags the reference by one sample's step while it follows, and the SOP load still takes the next value.
  assign follow_phase = set_building ? phase[stage_bank] : staged_phase;

endmodule
