// Carrier and timing loop path

module zrx_loop_path #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         sample_valid,
  input  logic                         sample_sop,
  input  logic [7:0]                   sample_i,
  input  logic [7:0]                   sample_q,
  output logic                         early_sop,
  input  logic                         sop_accept,
  input  logic [NUM_FINGERS-1:0][5:0]  set_delay,
  input  logic [NUM_FINGERS-1:0][11:0] set_tap_i,
  input  logic [NUM_FINGERS-1:0][11:0] set_tap_q,
  input  logic [23:0]                  start_phase,
  input  logic [23:0]                  start_freq,
  input  logic                         follow,
  input  logic [23:0]                  follow_phase,
  input  logic                         timing_open,
  input  logic [15:0]                  cfg_timing_freq,
  input  logic [15:0]                  cfg_mu_init,
  input  logic [4:0]                   cfg_carrier_kp,
  input  logic [4:0]                   cfg_carrier_ki,
  input  logic [4:0]                   cfg_timing_kp,
  input  logic [4:0]                   cfg_timing_ki,
  input  logic [3:0]                   cfg_combine_shift,
  input  logic                         loop_enable,
  output logic                         in_valid,
  output logic                         in_sop,
  output logic                         comb_valid,
  output logic                         comb_on_time,
  output logic                         comb_sop,
  output logic [15:0]                  comb_i,
  output logic [15:0]                  comb_q,
  output logic [23:0]                  carrier_phase,
  output logic [15:0]                  timing_fraction
);

  // Cycles each stage adds to the loop
  localparam int INPUT_CYCLES = 0;
  localparam int DEROTATOR_CYCLES = 2;
  localparam int FARROW_CYCLES = 4;
  localparam int ROW_CYCLES = 1;
  localparam int SELECT_CYCLES = 1;
  localparam int MULTIPLY_CYCLES = 2;
  localparam int COMBINER_CYCLES = 2;
  localparam int ROUND_CYCLES = 1;
  localparam int DETECTOR_CYCLES = 2;
  localparam int FILTER_CYCLES = 2;
  localparam int CONTROL_CYCLES = 1;
  localparam int ERROR_CYCLES = INPUT_CYCLES + DEROTATOR_CYCLES + FARROW_CYCLES + ROW_CYCLES + SELECT_CYCLES
                                + MULTIPLY_CYCLES + COMBINER_CYCLES + ROUND_CYCLES + DETECTOR_CYCLES;
  localparam int LOOP_LATENCY = ERROR_CYCLES + FILTER_CYCLES + CONTROL_CYCLES;
  localparam int LOOP_LATENCY_BOUND = 22;

  logic [7:0]                   in_i;
  logic [7:0]                   in_q;
  logic [9:0]                   phasor_cos;
  logic [9:0]                   phasor_sin;
  logic                         product_sop;
  logic                         derot_valid;
  logic                         derot_sop;
  logic [9:0]                   derot_i;
  logic [9:0]                   derot_q;
  logic [9:0]                   row_mu;
  logic                         row_on_time;
  logic                         row_wrap;
  logic                         row_wrap_forward;
  logic                         farrow_valid;
  logic                         farrow_sop;
  logic                         farrow_on_time;
  logic                         farrow_wrap;
  logic                         farrow_wrap_forward;
  logic [9:0]                   farrow_i;
  logic [9:0]                   farrow_q;
  logic [6:0]                   write_row;
  logic                         mark_active;
  logic [5:0]                   mark_age;
  logic                         mark_forward;
  logic [64:0][19:0]            row_data;
  logic                         line_valid;
  logic                         line_sop;
  logic                         line_on_time;
  logic [NUM_FINGERS-1:0][22:0] product_i;
  logic [NUM_FINGERS-1:0][22:0] product_q;
  logic                         phase_error_valid;
  logic [16:0]                  phase_error;
  logic                         timing_error_valid;
  logic [17:0]                  timing_error;
  logic [23:0]                  carrier_filter_out;
  logic [15:0]                  timing_filter_out;

  // Input register
  zrx_sample_in u_sample_in (
    .clk          (clk),
    .rst          (rst),
    .sample_valid (sample_valid),
    .sample_sop   (sample_sop),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sop_accept   (sop_accept),
    .early_sop    (early_sop),
    .in_valid     (in_valid),
    .in_sop       (in_sop),
    .in_i         (in_i),
    .in_q         (in_q)
  );

  // Carrier removal
  zrx_carrier_nco u_carrier_nco (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (in_valid),
    .sop_accept       (sop_accept),
    .follow           (follow),
    .follow_phase     (follow_phase),
    .start_phase      (start_phase),
    .start_freq       (start_freq),
    .filter_out       (carrier_filter_out),
    .carrier_phase    (carrier_phase),
    .phasor_cos       (phasor_cos),
    .phasor_sin       (phasor_sin)
  );

  zrx_derotator u_derotator (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_sop      (in_sop),
    .in_i        (in_i),
    .in_q        (in_q),
    .phasor_cos  (phasor_cos),
    .phasor_sin  (phasor_sin),
    .product_sop (product_sop),
    .derot_valid (derot_valid),
    .derot_sop   (derot_sop),
    .derot_i     (derot_i),
    .derot_q     (derot_q)
  );

  // Timing recovery
  zrx_timing_nco u_timing_nco (
    .clk              (clk),
    .rst              (rst),
    .sop_accept       (sop_accept),
    .product_sop      (product_sop),
    .derot_valid      (derot_valid),
    .derot_sop        (derot_sop),
    .cfg_timing_freq  (cfg_timing_freq),
    .cfg_mu_init      (cfg_mu_init),
    .filter_out       (timing_filter_out),
    .timing_fraction  (timing_fraction),
    .row_mu           (row_mu),
    .row_on_time      (row_on_time),
    .row_wrap         (row_wrap),
    .row_wrap_forward (row_wrap_forward)
  );

  zrx_farrow u_farrow (
    .clk                 (clk),
    .rst                 (rst),
    .derot_valid         (derot_valid),
    .derot_sop           (derot_sop),
    .derot_i             (derot_i),
    .derot_q             (derot_q),
    .row_mu              (row_mu),
    .row_on_time         (row_on_time),
    .row_wrap            (row_wrap),
    .row_wrap_forward    (row_wrap_forward),
    .farrow_valid        (farrow_valid),
    .farrow_sop          (farrow_sop),
    .farrow_on_time      (farrow_on_time),
    .farrow_wrap         (farrow_wrap),
    .farrow_wrap_forward (farrow_wrap_forward),
    .farrow_i            (farrow_i),
    .farrow_q            (farrow_q)
  );

  // Rake
  zrx_delay_line u_delay_line (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .farrow_valid        (farrow_valid),
    .farrow_sop          (farrow_sop),
    .farrow_on_time      (farrow_on_time),
    .farrow_wrap         (farrow_wrap),
    .farrow_wrap_forward (farrow_wrap_forward),
    .farrow_i            (farrow_i),
    .farrow_q            (farrow_q),
    .write_row           (write_row),
    .mark_active         (mark_active),
    .mark_age            (mark_age),
    .mark_forward        (mark_forward),
    .row_data            (row_data),
    .line_valid          (line_valid),
    .line_sop            (line_sop),
    .line_on_time        (line_on_time)
  );

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
    zrx_finger u_finger (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .sop_accept   (sop_accept),
      .set_delay    (set_delay[f]),
      .set_tap_i    (set_tap_i[f]),
      .set_tap_q    (set_tap_q[f]),
      .farrow_sop   (farrow_sop),
      .write_row    (write_row),
      .mark_active  (mark_active),
      .mark_age     (mark_age),
      .mark_forward (mark_forward),
      .row_data     (row_data),
      .product_i    (product_i[f]),
      .product_q    (product_q[f])
    );
  end

  zrx_combiner #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_combiner (
    .clk               (clk),
    .rst               (rst),
    .cfg_combine_shift (cfg_combine_shift),
    .line_valid        (line_valid),
    .line_sop          (line_sop),
    .line_on_time      (line_on_time),
    .product_i         (product_i),
    .product_q         (product_q),
    .comb_valid        (comb_valid),
    .comb_on_time      (comb_on_time),
    .comb_sop          (comb_sop),
    .comb_i            (comb_i),
    .comb_q            (comb_q)
  );

  // Detectors and loop filters
  zrx_phase_detector u_phase_detector (
    .clk               (clk),
    .rst               (rst),
    .loop_enable       (loop_enable),
    .comb_valid        (comb_valid),
    .comb_on_time      (comb_on_time),
    .comb_i_sign       (comb_i[15]),
    .comb_q            (comb_q),
    .phase_error_valid (phase_error_valid),
    .phase_error       (phase_error)
  );

  zrx_timing_detector u_timing_detector (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .loop_enable        (loop_enable),
    .timing_open        (timing_open),
    .comb_valid         (comb_valid),
    .comb_on_time       (comb_on_time),
    .comb_sop           (comb_sop),
    .comb_i             (comb_i),
    .timing_error_valid (timing_error_valid),
    .timing_error       (timing_error)
  );

  zrx_loop_filter #(
    .W              (24),
    .ERROR_W        (17),
    .DISCARD_CYCLES (ERROR_CYCLES)
  ) u_carrier_filter (
    .clk         (clk),
    .rst         (rst),
    .sop_accept  (sop_accept),
    .error_valid (phase_error_valid),
    .error       (phase_error),
    .kp          (cfg_carrier_kp),
    .ki          (cfg_carrier_ki),
    .out         (carrier_filter_out)
  );

  zrx_loop_filter #(
    .W              (16),
    .ERROR_W        (18),
    .DISCARD_CYCLES (ERROR_CYCLES)
  ) u_timing_filter (
    .clk         (clk),
    .rst         (rst),
    .sop_accept  (sop_accept),
    .error_valid (timing_error_valid),
    .error       (timing_error),
    .kp          (cfg_timing_kp),
    .ki          (cfg_timing_ki),
    .out         (timing_filter_out)
  );

  // Check the loop latency against the specification's bound
  initial begin
    assert (LOOP_LATENCY <= LOOP_LATENCY_BOUND);
  end

  // Check that a latched set keeps a finger at delay 0
  // Unused fingers carry delay 0 and a zero tap, so some finger has delay 0 whenever the set has a path.
  logic set_has_tap;
  logic set_has_zero_delay;

  always_comb begin
    set_has_tap = 1'b0;
    set_has_zero_delay = 1'b0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      set_has_tap = set_has_tap | (set_tap_i[f] != '0) | (set_tap_q[f] != '0);
      set_has_zero_delay = set_has_zero_delay | (set_delay[f] == '0);
    end
  end

  assert property (@(posedge clk) disable iff (rst) (sop_accept & set_has_tap) |-> set_has_zero_delay);

endmodule
