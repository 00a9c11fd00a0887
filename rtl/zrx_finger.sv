// Rake finger

module zrx_finger (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               sop_accept,
  input  logic [5:0]         set_delay,
  input  logic [11:0]        set_tap_i,
  input  logic [11:0]        set_tap_q,
  input  logic               farrow_sop,
  input  logic [6:0]         write_row,
  input  logic               mark_active,
  input  logic [5:0]         mark_age,
  input  logic               mark_forward,
  input  logic [64:0][19:0]  row_data,
  output logic [22:0]        product_i,
  output logic [22:0]        product_q
);

  logic [5:0]         staged_delay;
  logic [11:0]        staged_tap_i;
  logic [11:0]        staged_tap_q;
  logic [5:0]         delay;
  logic [11:0]        tap_i;
  logic [11:0]        tap_q;
  logic [5:0]         delay_now;
  logic               adjust;
  logic [6:0]         effective_delay;
  logic [7:0]         row_difference;
  logic [6:0]         select_row;
  logic [64:0]        select_onehot;
  logic               select_sop;
  logic [19:0]        selected;
  logic [19:0]        select_data;
  logic signed [9:0]  xi;
  logic signed [9:0]  xq;
  logic signed [5:0]  hi_high;
  logic signed [6:0]  hi_low;
  logic signed [5:0]  hq_high;
  logic signed [6:0]  hq_low;
  logic signed [17:0] partial_i_high;
  logic signed [17:0] partial_i_low;
  logic signed [17:0] partial_q_high;
  logic signed [17:0] partial_q_low;
  logic               apply_enable;
  logic               apply_clock;
  logic               stage_enable;
  logic               stage_clock;

  // Latch the staged set when its SOP is accepted, clocked only then and in reset
  assign stage_enable = rst | sop_accept;

  zrx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      staged_delay <= '0;
      staged_tap_i <= '0;
      staged_tap_q <= '0;
    end else begin
      staged_delay <= set_delay;
      staged_tap_i <= set_tap_i;
      staged_tap_q <= set_tap_q;
    end
  end

  // Clock the applied delay and taps only on the two SOP rows and in reset
  assign apply_enable = rst | farrow_sop | select_sop;

  zrx_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_enable),
    .test_enable (scan_en),
    .gated_clk   (apply_clock)
  );

  // Apply the delay from the SOP row on
  assign delay_now = farrow_sop ? staged_delay : delay;

  always_ff @(posedge apply_clock) begin
    if (rst) begin
      delay <= '0;
    end else if (farrow_sop) begin
      delay <= staged_delay;
    end
  end

  // Find the effective delay around a wrap
  // A forward wrap duplicates a grid point and a backward wrap skips one, so older rows sit one further or nearer.
  assign adjust = mark_active & (mark_age < delay_now);

  always_comb begin
    effective_delay = {1'b0, delay_now};
    if (adjust & mark_forward) begin
      effective_delay = {1'b0, delay_now} + 7'd1;
    end else if (adjust & ~mark_forward) begin
      effective_delay = {1'b0, delay_now} - 7'd1;
    end
  end

  // Step back the effective delay modulo 65
  assign row_difference = {1'b0, write_row} - {1'b0, effective_delay};
  assign select_row = row_difference[7] ? 7'(row_difference + 8'd65) : row_difference[6:0];

  // Decode the row select a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      select_onehot <= '0;
      select_sop    <= 1'b0;
    end else begin
      select_onehot <= 65'd1 << select_row;
      select_sop    <= farrow_sop;
    end
  end

  // Apply the taps from the SOP row on
  always_ff @(posedge apply_clock) begin
    if (rst) begin
      tap_i <= '0;
      tap_q <= '0;
    end else if (select_sop) begin
      tap_i <= staged_tap_i;
      tap_q <= staged_tap_q;
    end
  end

  // Select the row
  always_comb begin
    selected = '0;
    for (int r = 0; r < 65; r++) begin
      selected = selected | (row_data[r] & {20{select_onehot[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_data <= '0;
    end else begin
      select_data <= selected;
    end
  end

  // Split each tap into a signed high and an unsigned low part
  assign xi = select_data[9:0];
  assign xq = select_data[19:10];
  assign hi_high = tap_i[11:6];
  assign hi_low = {1'b0, tap_i[5:0]};
  assign hq_high = tap_q[11:6];
  assign hq_low = {1'b0, tap_q[5:0]};

  // Multiply by the conjugate tap in two parts
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_i_high <= '0;
      partial_i_low  <= '0;
      partial_q_high <= '0;
      partial_q_low  <= '0;
    end else begin
      partial_i_high <= xi * hi_high + xq * hq_high;
      partial_i_low  <= xi * hi_low + xq * hq_low;
      partial_q_high <= xq * hi_high - xi * hq_high;
      partial_q_low  <= xq * hi_low - xi * hq_low;
    end
  end

  // Join the parts at full precision
  always_ff @(posedge clk) begin
    if (rst) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= 23'(partial_i_high * 23'sd64 + 23'(partial_i_low));
      product_q <= 23'(partial_q_high * 23'sd64 + 23'(partial_q_low));
    end
  end

endmodule
