// Arm outcomes around resets

module arm_reset_harness #(
  parameter int TARGET = 0,
  parameter int CORE_RISES_MIN = 0,
  parameter int CORE_RISES_MAX = 0,
  parameter int RESETS = 0,
  parameter int LOST_ONLY = 0
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        write_valid,
  input logic [7:0]  write_address,
  input logic [31:0] write_data,
  input logic [7:0]  read_address,
  input logic [6:0]  drop_words_add,
  input logic        drop_packet_event,
  input logic        rx_error_event,
  input logic        packet_active,
  input logic        early_sop
);

  // The runner makes the reset controller's synchronized core request a port of the controller (yosys expose), since
  // the specification starts the fabric side's hold when that signal rises
  logic         fabric_sees_request;

  logic         core_rst;
  logic         core_hold;
  logic         core_peer_reset;
  logic         fabric_rst;
  logic         fabric_hold;
  logic         fabric_reset_acked;
  logic         fabric_core_reset;
  logic         fab_in_ready;
  logic         register_write;
  logic [31:0]  read_data;
  logic [124:0] settings;
  logic         settings_written;
  logic         capture_arm;
  logic         input_wait;
  logic         cfg_capture_arm;

  // Reset control, registers and crossing as the top wires them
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
    .fabric_core_reset (fabric_core_reset),
    .fabric_sees_core_request (fabric_sees_request)
  );

  // Take a register write only while the port is ready, as the stream interface does. Its other reason for a low
  // ready, a waiting read response, only removes writes, which the free write_valid already covers.
  assign fab_in_ready = ~fabric_rst & ~input_wait;
  assign register_write = write_valid & fab_in_ready;

  zrx_config_regs u_config_regs (
    .clk               (fabric_clk),
    .scan_en           (1'b0),
    .rst               (fabric_rst),
    .write_enable      (register_write),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_address      (read_address),
    .read_data         (read_data),
    .settings          (settings),
    .settings_written  (settings_written),
    .capture_arm       (capture_arm),
    .core_reset_event  (fabric_core_reset),
    .drop_words_add    (drop_words_add),
    .drop_packet_event (drop_packet_event),
    .rx_error_event    (rx_error_event)
  );

  zrx_config_cdc u_config_cdc (
    .scan_en             (1'b0),
    .fabric_clk          (fabric_clk),
    .fabric_rst          (fabric_rst),
    .fabric_hold         (fabric_hold),
    .fabric_reset_acked  (fabric_reset_acked),
    .settings            (settings),
    .settings_written    (settings_written),
    .capture_arm         (capture_arm),
    .core_reset_seen     (fabric_core_reset),
    .input_wait          (input_wait),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .core_hold           (core_hold),
    .core_peer_reset     (core_peer_reset),
    .packet_active       (packet_active),
    .early_sop           (early_sop),
    .cfg_rx_enable       (),
    .cfg_capture_arm     (cfg_capture_arm),
    .cfg_carrier_freq    (),
    .cfg_timing_freq     (),
    .cfg_mu_init         (),
    .cfg_carrier_kp      (),
    .cfg_carrier_ki      (),
    .cfg_timing_kp       (),
    .cfg_timing_ki       (),
    .cfg_combine_shift   (),
    .cfg_soft_shift      (),
    .cfg_burst_length    (),
    .cfg_finger_count    (),
    .cfg_scrambler_seed  (),
    .cfg_capture_trigger ()
  );

  // Values of the previous step, which a clock edge in this step samples
  logic       first = 1'b1;
  logic       core_clk_last = 1'b0;
  logic       fabric_clk_last = 1'b0;
  logic       core_rst_n_last = 1'b0;
  logic       fabric_rst_n_last = 1'b0;
  logic       core_rst_last = 1'b0;
  logic       fabric_rst_last = 1'b0;
  logic       fabric_hold_last = 1'b0;
  logic       arm_write_last = 1'b0;
  logic       fab_in_ready_last = 1'b0;

  logic       core_rise;
  logic       fabric_rise;
  logic       arm_write;
  logic       arm_taken;
  logic       window;
  logic       lost_taken;
  logic       good_taken;
  logic       pulse;

  // An arm counts as applied where zrx_rx_ctrl takes it, so not after an edge that also raises core_rst
  assign core_rise   = core_clk & ~core_clk_last & ~first;
  assign fabric_rise = fabric_clk & ~fabric_clk_last & ~first;
  assign arm_write   = register_write & (write_address == 8'h00) & write_data[1];
  assign arm_taken   = fabric_rise & arm_write_last;
  assign pulse       = core_rise & cfg_capture_arm & ~core_rst;

  always @($global_clock) begin
    first             <= 1'b0;
    core_clk_last     <= core_clk;
    fabric_clk_last   <= fabric_clk;
    core_rst_n_last   <= core_rst_n;
    fabric_rst_n_last <= fabric_rst_n;
    core_rst_last     <= core_rst;
    fabric_rst_last   <= fabric_rst;
    fabric_hold_last  <= fabric_hold;
    arm_write_last    <= arm_write;
    fab_in_ready_last <= fab_in_ready;
  end

  // Power on with both reset ports asserted until each synchronizer has passed its reset, three rises of each clock
  // that sample the port low. The state before that is free. Afterwards each port, once asserted, is held for two
  // rises of its clock that sample it low.
  logic       power_on = 1'b1;
  logic [1:0] core_low_rises = 2'd0;
  logic [1:0] fabric_low_rises = 2'd0;
  logic [1:0] core_held;
  logic [1:0] fabric_held;
  logic       power_on_held;

  assign core_held     = core_low_rises + {1'b0, core_rise & ~core_rst_n_last & (core_low_rises != 2'd3)};
  assign fabric_held   = fabric_low_rises + {1'b0, fabric_rise & ~fabric_rst_n_last & (fabric_low_rises != 2'd3)};
  assign power_on_held = (core_held == 2'd3) & (fabric_held == 2'd3);

  always @($global_clock) begin
    core_low_rises   <= core_rst_n ? 2'd0 : core_held;
    fabric_low_rises <= fabric_rst_n ? 2'd0 : fabric_held;
    if (power_on_held) begin
      power_on <= 1'b0;
    end
  end

  always @* begin
    if (power_on && !power_on_held) begin
      assume (!core_rst_n);
      assume (!fabric_rst_n);
    end
    if (!core_rst_n_last && core_held < 2'd2) begin
      assume (!core_rst_n);
    end
    if (!fabric_rst_n_last && fabric_held < 2'd2) begin
      assume (!fabric_rst_n);
    end
  end

  // Restrict the reset ports when asked. A reset is over once its port has been released with the domain seen in
  // reset, and both domains are out of reset and hold. With RESETS 1 each port is asserted at most once until every
  // reset is over, power-on counting for both, and with RESETS 2 a port is asserted only when every reset is over.
  logic core_used = 1'b1;
  logic fabric_used = 1'b1;
  logic core_pending = 1'b1;
  logic fabric_pending = 1'b1;
  logic quiet;
  logic core_fall;
  logic fabric_fall;

  assign quiet       = ~core_hold & ~fabric_hold & core_rst_n_last & fabric_rst_n_last & ~core_pending & ~fabric_pending;
  assign core_fall   = core_rst_n_last & ~core_rst_n & ~power_on;
  assign fabric_fall = fabric_rst_n_last & ~fabric_rst_n & ~power_on;

  always @($global_clock) begin
    if (!core_rst_n) begin
      core_pending <= 1'b1;
    end else if (core_rst) begin
      core_pending <= 1'b0;
    end
    if (!fabric_rst_n) begin
      fabric_pending <= 1'b1;
    end else if (fabric_rst) begin
      fabric_pending <= 1'b0;
    end
    if (power_on) begin
      core_used   <= 1'b1;
      fabric_used <= 1'b1;
    end else if (quiet && core_rst_n && fabric_rst_n) begin
      core_used   <= 1'b0;
      fabric_used <= 1'b0;
    end else begin
      if (core_fall) begin
        core_used <= 1'b1;
      end
      if (fabric_fall) begin
        fabric_used <= 1'b1;
      end
    end
  end

  always @* begin
    if (RESETS == 1 && core_fall) begin
      assume (!core_used);
    end
    if (RESETS == 1 && fabric_fall) begin
      assume (!fabric_used);
    end
    if (RESETS == 2 && (core_fall || fabric_fall)) begin
      assume (quiet && !core_used && !fabric_used);
    end
  end

  // Bound the core rises in each fabric period when asked, a rise that meets the fabric rise counting for the new
  // period. A bound of 0 leaves that side free.
  logic       fabric_started = 1'b0;
  logic [2:0] period_rises = 3'd0;
  logic [2:0] period_count;

  assign period_count = (fabric_rise ? 3'd0 : period_rises) + {2'd0, core_rise};

  always @($global_clock) begin
    period_rises <= (period_count == 3'd7) ? 3'd7 : period_count;
    if (fabric_rise) begin
      fabric_started <= 1'b1;
    end
  end

  always @* begin
    if (CORE_RISES_MIN != 0 && fabric_rise && fabric_started) begin
      assume (period_rises >= CORE_RISES_MIN);
    end
    if (CORE_RISES_MAX != 0) begin
      assume (period_count <= CORE_RISES_MAX);
    end
  end

  // Open the window of lost arms when the core reset port is asserted. Once the core reset has been seen after the
  // port was released and the fabric side has seen the core's request, the first fabric edge that samples the hold low
  // starts the settling span, and a later hold, of either kind, puts the window back before its last edge. The window
  // closes at the first fabric edge that samples both the hold and the core reset low, since the core leaves its
  // reset only after the hold for it has ended.
  // A fabric reset that the core domain meets once it is out of its own reset ends the need for a settling span: the
  // core then takes the default configuration of that fabric reset as its reference, as the fabric side sends it, so
  // after a core reset that ends inside the core side's hold for a fabric reset, fab_in_ready returns with the fabric
  // reset's release (doc/interface.rst, Output stream). It is noted at a core rise that finds the core out of reset
  // and in that hold, the edge at which zrx_config_cdc takes the default as known.
  logic ended_in_fabric_hold = 1'b0;
  logic core_peer_reset_last = 1'b0;
  logic core_window = 1'b1;
  logic reset_seen = 1'b0;
  logic request_seen = 1'b0;
  logic hold_ended = 1'b0;
  logic sees_request_last = 1'b0;
  logic hold_ending;
  logic window_closing;
  logic span_edge;

  assign window = core_window | ~core_rst_n;
  assign hold_ending = fabric_rise & request_seen & ~fabric_hold_last;
  assign window_closing = core_window & core_rst_n & fabric_rise & reset_seen & ~fabric_hold_last & ~core_rst_last;
  // A span edge samples the hold low: an edge that samples a later hold high is in that hold, where the specification
  // keeps fab_in_ready high. It is taken in an open window only (core_window, not the port), since the notes of an
  // ended window are cleared one step after the core reset port falls, and that step's edge is no span edge.
  assign span_edge = core_window & fabric_rise & ~fabric_hold_last & (hold_ended | hold_ending) & ~ended_in_fabric_hold &
                     ~power_on;

  always @($global_clock) begin
    core_peer_reset_last <= core_peer_reset;
    if (!core_rst_n) begin
      ended_in_fabric_hold <= 1'b0;
    end else if (core_rise && reset_seen && !core_rst_last && core_peer_reset_last) begin
      ended_in_fabric_hold <= 1'b1;
    end
  end

  always @($global_clock) begin
    sees_request_last <= fabric_sees_request;
    if (!core_rst_n) begin
      core_window  <= 1'b1;
      reset_seen   <= 1'b0;
      request_seen <= 1'b0;
      hold_ended   <= 1'b0;
    end else begin
      if (core_rst) begin
        reset_seen <= 1'b1;
      end
      if (fabric_rise && reset_seen && sees_request_last) begin
        request_seen <= 1'b1;
      end
      if (fabric_rise && reset_seen && fabric_hold_last) begin
        hold_ended <= 1'b0;
      end else if (hold_ending) begin
        hold_ended <= 1'b1;
      end
      if (window_closing) begin
        core_window <= 1'b0;
      end
    end
  end

  // Sort each taken arm. An arm from the start of a core reset up to the last edge of the fabric hold is lost, and an
  // arm in the settling span, which the port must not take, counts as good.
  assign lost_taken = arm_taken & window & ~window_closing & ~(hold_ended | hold_ending);
  assign good_taken = arm_taken & ~lost_taken;

  // Count the good arms that have not yet armed the core. A reset that reaches the core domain, its own or the
  // fabric's, loses every arm taken before it.
  logic [2:0] credit = 3'd0;
  logic       core_hold_last = 1'b1;

  always @($global_clock) begin
    core_hold_last <= core_hold;
    if (core_hold && !core_hold_last) begin
      credit <= {2'd0, good_taken};
    end else if (good_taken && !pulse && credit != 3'd7) begin
      credit <= credit + 3'd1;
    end else if (pulse && !good_taken && credit != 3'd0) begin
      credit <= credit - 3'd1;
    end
  end

  // Note when the core side has been reset after power-on
  logic core_reset_done = 1'b0;

  always @($global_clock) begin
    if (core_rise && core_rst_last && !power_on) begin
      core_reset_done <= 1'b1;
    end
  end

  // Targets that a trace must reach, each ending with a good arm applied, so that the proof is not vacuous
  logic lost_seen = 1'b0;
  logic last_edge_taken = 1'b0;
  logic last_edge_seen = 1'b0;
  logic fabric_reset_in_window = 1'b0;
  logic after_fabric_reset_seen = 1'b0;

  always @($global_clock) begin
    if (lost_taken && !power_on) begin
      lost_seen <= 1'b1;
    end
    if (fabric_rise) begin
      last_edge_taken <= lost_taken & fabric_hold_last & ~power_on;
      if (last_edge_taken && !fabric_hold_last) begin
        last_edge_seen <= 1'b1;
      end
    end
    if (!window) begin
      fabric_reset_in_window <= 1'b0;
    end else if (fabric_rise && fabric_rst_last && core_rst_n_last) begin
      fabric_reset_in_window <= 1'b1;
    end
    if (lost_taken && fabric_reset_in_window && fabric_hold_last && !fabric_rst_last) begin
      after_fabric_reset_seen <= 1'b1;
    end
  end

  // Allow only lost arms when asked, and no reset after the window of a lost arm has closed, for a short trace
  always @* begin
    if (LOST_ONLY != 0) begin
      assume (!good_taken);
      if (lost_seen && !core_window) begin
        assume (core_rst_n && fabric_rst_n);
      end
    end
  end

  // The property, or one target
  always @* begin
    if (TARGET == 0 && core_reset_done && pulse) begin
      assert (credit != 3'd0);
    end
    if (TARGET == 4 && span_edge) begin
      assert (!fab_in_ready_last);
    end
    if (TARGET == 1) begin
      assert (!(pulse && credit != 3'd0 && lost_seen && core_reset_done));
    end
    if (TARGET == 2) begin
      assert (!(pulse && credit != 3'd0 && last_edge_seen && core_reset_done));
    end
    if (TARGET == 3) begin
      assert (!(pulse && credit != 3'd0 && after_fabric_reset_seen && core_reset_done));
    end
  end

endmodule
