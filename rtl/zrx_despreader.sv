// Pulse despreader

module zrx_despreader (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        pulse_take,
  input  logic        pulse_first,
  input  logic        burst_first,
  input  logic        burst_last,
  input  logic        bit_second,
  input  logic [15:0] comb_i,
  input  logic [3:0]  cfg_soft_shift,
  input  logic [14:0] cfg_scrambler_seed,
  output logic        step_valid,
  output logic [4:0]  step_soft0,
  output logic [4:0]  step_soft1
);

  logic [14:0] scrambler;
  logic [14:0] scrambler_now;
  logic        polarity;

  logic        take_q;
  logic        first_q;
  logic        last_q;
  logic        second_q;
  logic        polarity_q;
  logic [15:0] value_q;

  logic [21:0] base;
  logic [21:0] addend;
  logic [21:0] sum;
  logic [21:0] accumulator;

  logic        total_valid;
  logic        total_second;
  logic [21:0] total;

  logic [21:0] bias;
  logic        biased_valid;
  logic        biased_second;
  logic [21:0] biased;

  logic [21:0] shifted;
  logic        in_range;
  logic [4:0]  clamped;
  logic        soft_valid;
  logic        soft_second;
  logic [4:0]  soft_bit;
  logic [4:0]  first_soft;

  logic        accumulator_enable;
  logic        accumulator_clock;
  logic        total_enable;
  logic        total_clock;
  logic        biased_enable;
  logic        biased_clock;
  logic        step_enable;
  logic        step_clock;

  // Step the polarity scrambler, loaded with the seed at the SOP row
  assign scrambler_now = pulse_first ? cfg_scrambler_seed : scrambler;
  assign polarity      = scrambler_now[14] ^ scrambler_now[13];

  always_ff @(posedge clk) begin
    if (rst) begin
      scrambler <= '0;
    end else if (pulse_take) begin
      scrambler <= {scrambler_now[13:0], polarity};
    end
  end

  // Register the pulse
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      take_q     <= 1'b0;
      first_q    <= 1'b0;
      last_q     <= 1'b0;
      second_q   <= 1'b0;
      polarity_q <= 1'b0;
      value_q    <= '0;
    end else begin
      take_q     <= pulse_take;
      first_q    <= burst_first;
      last_q     <= burst_last;
      second_q   <= bit_second;
      polarity_q <= polarity;
      value_q    <= comb_i;
    end
  end

  // Accumulate the burst with the pulse polarity
  assign base   = first_q ? 22'd0 : accumulator;
  assign addend = {{6{value_q[15]}}, value_q} ^ {22{polarity_q}};
  assign sum    = base + addend + {21'd0, polarity_q};

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= take_q & last_q;
    end
  end

  // Clock the accumulator only on pulses
  assign accumulator_enable = rst | clear | take_q;

  zrx_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (rst | clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= sum;
    end
  end

  // Clock the burst total only on the last pulse of a burst
  assign total_enable = rst | clear | (take_q & last_q);

  zrx_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_enable),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    if (rst | clear) begin
      total        <= '0;
      total_second <= 1'b0;
    end else begin
      total        <= sum;
      total_second <= second_q;
    end
  end

  // Add the rounding bias
  assign bias = (cfg_soft_shift == 4'd0) ? 22'd0 : (22'd1 << (cfg_soft_shift - 4'd1));

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      biased_valid <= 1'b0;
    end else begin
      biased_valid <= total_valid;
    end
  end

  // Clock the biased total only when a total arrives
  assign biased_enable = rst | clear | total_valid;

  zrx_clock_gate u_biased_gate (
    .clk         (clk),
    .enable      (biased_enable),
    .test_enable (scan_en),
    .gated_clk   (biased_clock)
  );

  always_ff @(posedge biased_clock) begin
    if (rst | clear) begin
      biased        <= '0;
      biased_second <= 1'b0;
    end else begin
      biased        <= total + bias;
      biased_second <= total_second;
    end
  end

  // Shift and clamp to a 5-bit soft bit
  assign shifted  = $signed(biased) >>> cfg_soft_shift;
  assign in_range = (shifted[21:4] == {18{shifted[21]}});
  assign clamped  = in_range ? shifted[4:0] : {shifted[21], {4{~shifted[21]}}};

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      soft_valid  <= 1'b0;
      soft_second <= 1'b0;
      soft_bit    <= '0;
    end else begin
      soft_valid <= biased_valid;
      if (biased_valid) begin
        soft_bit    <= clamped;
        soft_second <= biased_second;
      end
    end
  end

  // Pair the soft bits of c0 and c1 into a trellis step
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      first_soft <= '0;
      step_valid <= 1'b0;
    end else begin
      step_valid <= soft_valid & soft_second;
      if (soft_valid & ~soft_second) begin
        first_soft <= soft_bit;
      end
    end
  end

  // Clock the step's soft bits only when the second one arrives
  assign step_enable = rst | clear | (soft_valid & soft_second);

  zrx_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (rst | clear) begin
      step_soft0 <= '0;
      step_soft1 <= '0;
    end else begin
      step_soft0 <= first_soft;
      step_soft1 <= soft_bit;
    end
  end

endmodule
