// Carrier phasor lookup

module zrx_phasor (
  input  logic [23:0] phase,
  output logic [9:0]  phasor_cos,
  output logic [9:0]  phasor_sin
);

  logic [1:0] quadrant;
  logic [6:0] index;
  logic [6:0] cos_index;
  logic [6:0] sin_index;
  logic [8:0] cos_magnitude;
  logic [8:0] sin_magnitude;
  logic       cos_negative;
  logic       sin_negative;

  // Fold the phase onto the quarter wave
  assign quadrant = phase[23:22];
  assign index = phase[21:15];
  assign cos_index = quadrant[0] ? index : ~index;
  assign sin_index = quadrant[0] ? ~index : index;
  assign cos_negative = quadrant[1] ^ quadrant[0];
  assign sin_negative = quadrant[1];

  // Look up both magnitudes
  assign cos_magnitude = zrx_sine_table::sine_value(cos_index);
  assign sin_magnitude = zrx_sine_table::sine_value(sin_index);

  // Restore the signs of the quadrant
  assign phasor_cos = cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  assign phasor_sin = sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};

endmodule
