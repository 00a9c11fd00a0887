// Carrier NCO

module zrx_carrier_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        sop_accept,
  input  logic        follow,
  input  logic [23:0] follow_phase,
  input  logic [23:0] start_phase,
  input  logic [23:0] start_freq,
  input  logic [23:0] filter_out,
  output logic [23:0] carrier_phase,
  output logic [9:0]  phasor_cos,
  output logic [9:0]  phasor_sin
);

  localparam logic [8:0] COS_START = zrx_sine_table::sine_value(7'd127);
  localparam logic [8:0] SIN_START = zrx_sine_table::sine_value(7'd0);

  logic [23:0] carrier_ctrl;
  logic [23:0] packet_freq;
  logic [23:0] phase_next;
  logic [23:0] load_phase;
  logic [9:0]  cos_next;
  logic [9:0]  sin_next;
  logic [9:0]  load_cos;
  logic [9:0]  load_sin;

  // Step the phase by the packet's and the tracked frequency, or take the newest set's reference between packets
  // The follow select comes from registers, so the late SOP still only selects between finished phasors.
  assign phase_next = follow ? follow_phase : (carrier_phase + packet_freq + carrier_ctrl);

  // Take the phase that the estimate's reference has reached, with this cycle's step
  assign load_phase = in_valid ? (start_phase + start_freq) : start_phase;

  // Look up the phasors of the next and of the loaded phase
  // Both lookups run in parallel, so that the late SOP only selects between finished phasors.
  zrx_phasor u_next_phasor (
    .phase      (phase_next),
    .phasor_cos (cos_next),
    .phasor_sin (sin_next)
  );

  zrx_phasor u_load_phasor (
    .phase      (load_phase),
    .phasor_cos (load_cos),
    .phasor_sin (load_sin)
  );

  // Advance the phase and its phasor together on valid samples, and follow the newest set in every cycle between packets
  // The phasor register always holds the table entry of the phase register.
  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_phase <= '0;
      phasor_cos    <= {1'b0, COS_START};
      phasor_sin    <= {1'b0, SIN_START};
    end else if (sop_accept) begin
      carrier_phase <= load_phase;
      phasor_cos    <= load_cos;
      phasor_sin    <= load_sin;
    end else if (in_valid | follow) begin
      carrier_phase <= phase_next;
      phasor_cos    <= cos_next;
      phasor_sin    <= sin_next;
    end
  end

  // Hold the packet's frequency from its SOP on
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_freq <= '0;
    end else if (sop_accept) begin
      packet_freq <= start_freq;
    end
  end

  // Copy the loop filter output into the control register
  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_ctrl <= '0;
    end else if (sop_accept) begin
      carrier_ctrl <= '0;
    end else begin
      carrier_ctrl <= filter_out;
    end
  end

endmodule
