// Configuration transfer into the core domain

module zrx_config_cdc #(
  parameter int NUM_FINGERS = 7
) (
  input  logic         scan_en,
  input  logic         fabric_clk,
  input  logic         fabric_rst,
  input  logic         fabric_hold,
  input  logic         fabric_reset_acked,
  input  logic [124:0] settings,
  input  logic         settings_written,
  input  logic         capture_arm,
  input  logic         core_reset_seen,
  output logic         input_wait,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_hold,
  input  logic         core_peer_reset,
  input  logic         packet_active,
  input  logic         early_sop,
  output logic         cfg_rx_enable,
  output logic         cfg_capture_arm,
  output logic [23:0]  cfg_carrier_freq,
  output logic [15:0]  cfg_timing_freq,
  output logic [15:0]  cfg_mu_init,
  output logic [4:0]   cfg_carrier_kp,
  output logic [4:0]   cfg_carrier_ki,
  output logic [4:0]   cfg_timing_kp,
  output logic [4:0]   cfg_timing_ki,
  output logic [3:0]   cfg_combine_shift,
  output logic [3:0]   cfg_soft_shift,
  output logic [4:0]   cfg_burst_length,
  output logic [3:0]   cfg_finger_count,
  output logic [14:0]  cfg_scrambler_seed,
  output logic [15:0]  cfg_capture_trigger
);

  // Register defaults, packed as the settings bus
  localparam logic [124:0] SETTINGS_DEFAULT = {16'h0000, 15'h7FFF, 4'(NUM_FINGERS), 5'd2, 4'd7, 4'd8,
                                               5'd15, 5'd9, 5'd13, 5'd5, 16'h8000, 16'h0000, 24'h000000, 1'b1};

  // Fabric side
  logic         send_pending;
  logic         arm_pending;
  logic         send_request;
  logic         send_start;
  logic [124:0] send_settings;
  logic         send_toggle;
  logic         fabric_sees_ack;
  logic         reference_open;
  logic         send_enable;
  logic         toggle_clear;
  logic         send_clock;

  // Core side
  logic         core_sees_request;
  logic         core_ack;
  logic         receive;
  logic         apply;
  logic [124:0] received_settings;
  logic         received_new;
  logic         toggle_last;
  logic         toggle_known;
  logic         arm_request;
  logic [124:0] active_settings;
  logic         shadow_enable;
  logic         shadow_clock;
  logic         active_enable;
  logic         active_clock;

  // Cross the request and the acknowledge
  zrx_sync u_request_sync (
    .clk (core_clk),
    .rst (core_hold),
    .d   (send_request),
    .q   (core_sees_request)
  );

  zrx_sync u_ack_sync (
    .clk (fabric_clk),
    .rst (fabric_hold),
    .d   (core_ack),
    .q   (fabric_sees_ack)
  );

  // Start a copy when the last one has completed both phases
  assign send_start = send_pending & ~send_request & ~fabric_sees_ack & ~fabric_hold;

  // Hold the input from the end of the hold for a core reset until the first copy is acknowledged. The core reset
  // is seen without a register, so the span also starts at once when a fabric reset ends the hold.
  assign input_wait = (reference_open | core_reset_seen) & ~fabric_hold;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      reference_open <= 1'b0;
    end else if (core_reset_seen) begin
      reference_open <= 1'b1;
    end else if (fabric_sees_ack) begin
      reference_open <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      send_pending <= 1'b0;
      arm_pending  <= 1'b0;
      send_request <= 1'b0;
    end else if (fabric_hold) begin
      send_pending <= send_pending | send_request | settings_written | core_reset_seen;
      arm_pending  <= arm_pending | capture_arm;
      send_request <= 1'b0;
    end else begin
      // The registers pass an arm one cycle after its write, so an arm that arrives with the start of the first copy
      // after a core reset was written in the hold. It joins that copy, which the core takes only as its reference.
      if (send_start) begin
        send_pending <= settings_written | capture_arm | core_reset_seen;
        arm_pending  <= capture_arm & ~reference_open;
        send_request <= 1'b1;
      end else begin
        send_pending <= send_pending | settings_written | capture_arm | core_reset_seen;
        arm_pending  <= arm_pending | capture_arm;
        if (fabric_sees_ack) begin
          send_request <= 1'b0;
        end
      end
    end
  end

  // Clock the held settings only on a fabric reset and at the start of a copy
  assign send_enable = fabric_rst | send_start;

  zrx_clock_gate u_send_gate (
    .clk         (fabric_clk),
    .enable      (send_enable),
    .test_enable (scan_en),
    .gated_clk   (send_clock)
  );

  // Hold the copy for the core
  always_ff @(posedge send_clock) begin
    if (fabric_rst) begin
      send_settings <= SETTINGS_DEFAULT;
    end else begin
      send_settings <= settings;
    end
  end

  // Hold its arm toggle, and clear it in a fabric reset only once the core has acknowledged the reset, since the core
  // holds its side from then on. Before that a core with a slower clock may still be taking the copy whose request it
  // has seen, and a cleared toggle would differ from the one that it holds. Settings taken then are the defaults, which
  // the reset gives the core anyway.
  assign toggle_clear = fabric_rst & fabric_reset_acked;

  always_ff @(posedge fabric_clk) begin
    if (toggle_clear) begin
      send_toggle <= 1'b0;
    end else if (send_start) begin
      send_toggle <= send_toggle ^ (arm_pending | (capture_arm & reference_open));
    end
  end

  // Take the held copy once the request has settled in the core domain
  assign receive = core_sees_request & ~core_ack;

  // Apply between packets, never in the cycle before a SOP
  assign apply = received_new & ~packet_active & ~early_sop;

  // Receive and apply. A fabric reset leaves the defaults to be applied at the
  // next boundary, with the arm toggle back at 0.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ack        <= 1'b0;
      received_new    <= 1'b0;
      arm_request     <= 1'b0;
      cfg_capture_arm <= 1'b0;
    end else if (core_peer_reset) begin
      core_ack        <= 1'b0;
      received_new    <= 1'b1;
      arm_request     <= 1'b0;
      cfg_capture_arm <= 1'b0;
    end else begin
      core_ack        <= core_sees_request;
      cfg_capture_arm <= apply & arm_request;
      if (receive) begin
        received_new <= 1'b1;
        arm_request  <= (arm_request & ~apply) | (toggle_known & (send_toggle ^ toggle_last));
      end else if (apply) begin
        received_new <= 1'b0;
        arm_request  <= 1'b0;
      end
    end
  end

  // Clock the shadow copy on a reset of either side and on a receive
  assign shadow_enable = core_rst | core_peer_reset | receive;

  zrx_clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  // Take the copy and its arm toggle
  always_ff @(posedge shadow_clock) begin
    if (core_rst) begin
      received_settings <= SETTINGS_DEFAULT;
      toggle_last       <= 1'b0;
      toggle_known      <= 1'b0;
    end else if (core_peer_reset) begin
      received_settings <= SETTINGS_DEFAULT;
      toggle_last       <= 1'b0;
      toggle_known      <= 1'b1;
    end else begin
      received_settings <= send_settings;
      toggle_last       <= send_toggle;
      toggle_known      <= 1'b1;
    end
  end

  // Clock the applied settings on a core reset and while a received copy waits between packets
  // The apply condition also holds off for early_sop, which comes straight from the sample port and settles too late
  // for the gate. The gate leaves that term out and the registers keep their own condition.
  assign active_enable = core_rst | (received_new & ~packet_active & ~core_peer_reset);

  zrx_clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  // Apply the copy between packets, never in a fabric reset
  always_ff @(posedge active_clock) begin
    if (core_rst) begin
      active_settings <= SETTINGS_DEFAULT;
    end else if (apply & ~core_peer_reset) begin
      active_settings <= received_settings;
    end
  end

  // Unpack the applied settings
  assign cfg_rx_enable       = active_settings[0];
  assign cfg_carrier_freq    = active_settings[24:1];
  assign cfg_timing_freq     = active_settings[40:25];
  assign cfg_mu_init         = active_settings[56:41];
  assign cfg_carrier_kp      = active_settings[61:57];
  assign cfg_carrier_ki      = active_settings[66:62];
  assign cfg_timing_kp       = active_settings[71:67];
  assign cfg_timing_ki       = active_settings[76:72];
  assign cfg_combine_shift   = active_settings[80:77];
  assign cfg_soft_shift      = active_settings[84:81];
  assign cfg_burst_length    = active_settings[89:85];
  assign cfg_finger_count    = active_settings[93:90];
  assign cfg_scrambler_seed  = active_settings[108:94];
  assign cfg_capture_trigger = active_settings[124:109];

endmodule
