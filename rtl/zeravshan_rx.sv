// Zeravshan-RX coherent data receiver

module zeravshan_rx #(
  parameter int NUM_FINGERS = 7
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         sample_valid,
  input  logic         sample_sop,
  input  logic [7:0]   sample_i,
  input  logic [7:0]   sample_q,
  input  logic         chest_valid,
  input  logic         chest_last,
  input  logic [63:0]  chest_data,
  output logic         chest_ready,
  input  logic         fab_in_valid,
  input  logic         fab_in_last,
  input  logic [31:0]  fab_in_data,
  output logic         fab_in_ready,
  output logic         fab_out_valid,
  output logic         fab_out_last,
  output logic [31:0]  fab_out_data,
  input  logic         fab_out_ready,
  input  logic [191:0] rng_corr_in,
  output logic [191:0] rng_corr_out,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst;
  logic core_hold;
  logic core_peer_reset;
  logic core_reset_request;
  logic fabric_rst;
  logic fabric_hold;
  logic fabric_reset_acked;
  logic fabric_core_reset;

  // Loop path and decoder
  logic        early_sop;
  logic        sop_accept;
  logic        loop_enable;
  logic        tracking;
  logic        timing_open;
  logic        follow;
  logic        packet_active;
  logic        in_valid;
  logic        in_sop;
  logic        comb_valid;
  logic        comb_on_time;
  logic        comb_sop;
  logic [15:0] comb_i;
  logic [15:0] comb_q;
  logic [23:0] carrier_phase;
  logic [15:0] timing_fraction;
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic [6:0]  fifo_level;
  logic        fifo_flush;

  // Core configuration
  logic        cfg_rx_enable;
  logic        cfg_capture_arm;
  logic [23:0] cfg_carrier_freq;
  logic [15:0] cfg_timing_freq;
  logic [15:0] cfg_mu_init;
  logic [4:0]  cfg_carrier_kp;
  logic [4:0]  cfg_carrier_ki;
  logic [4:0]  cfg_timing_kp;
  logic [4:0]  cfg_timing_ki;
  logic [3:0]  cfg_combine_shift;
  logic [3:0]  cfg_soft_shift;
  logic [4:0]  cfg_burst_length;
  logic [3:0]  cfg_finger_count;
  logic [14:0] cfg_scrambler_seed;
  logic [15:0] cfg_capture_trigger;

  // Estimate banks and fingers
  logic                         chest_frame_error;
  logic                         estimate_done;
  logic [1:0]                   bank_full;
  logic                         scan_take;
  logic                         take_bank;
  logic                         scan_release;
  logic                         scan_read;
  logic                         scan_bank;
  logic [7:0]                   scan_address;
  logic [1:0]                   bank_enable;
  logic [1:0]                   bank_write;
  logic [1:0][7:0]              bank_address;
  logic [31:0]                  bank_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                  bank0_read_data;
  logic [31:0]                  bank1_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         set_staged;
  logic                         set_replaced;
  logic                         set_take;
  logic [NUM_FINGERS-1:0][5:0]  set_delay;
  logic [NUM_FINGERS-1:0][11:0] set_tap_i;
  logic [NUM_FINGERS-1:0][11:0] set_tap_q;
  logic                         set_stage;
  logic                         set_building;
  logic                         stage_bank;
  logic                         estimate_end;
  logic                         end_bank;
  logic [15:0]                  side_cfo;
  logic [15:0]                  side_ref;
  logic [23:0]                  start_phase;
  logic [23:0]                  start_freq;
  logic [23:0]                  follow_phase;

  // Fabric side
  logic         fifo_read_valid;
  logic [63:0]  fifo_read_data;
  logic         fifo_read_take;
  logic [6:0]   fifo_drop_words;
  logic         register_write;
  logic [7:0]   register_write_address;
  logic [31:0]  register_write_data;
  logic [7:0]   register_read_address;
  logic [31:0]  register_read_data;
  logic [124:0] settings;
  logic         settings_written;
  logic         capture_arm;
  logic         input_wait;
  logic         drop_packet_event;
  logic         rx_error_event;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  zrx_reset_ctrl u_reset_ctrl (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .core_rst          (core_rst),
    .core_hold         (core_hold),
    .core_peer_reset   (core_peer_reset),
    .core_reset_request (core_reset_request),
    .fabric_rst        (fabric_rst),
    .fabric_hold       (fabric_hold),
    .fabric_reset_acked (fabric_reset_acked),
    .fabric_core_reset (fabric_core_reset)
  );

  zrx_loop_path #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_loop_path (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .sample_valid      (sample_valid),
    .sample_sop        (sample_sop),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .early_sop         (early_sop),
    .sop_accept        (sop_accept),
    .set_delay         (set_delay),
    .set_tap_i         (set_tap_i),
    .set_tap_q         (set_tap_q),
    .start_phase       (start_phase),
    .start_freq        (start_freq),
    .follow            (follow),
    .follow_phase      (follow_phase),
    .timing_open       (timing_open),
    .cfg_timing_freq   (cfg_timing_freq),
    .cfg_mu_init       (cfg_mu_init),
    .cfg_carrier_kp    (cfg_carrier_kp),
    .cfg_carrier_ki    (cfg_carrier_ki),
    .cfg_timing_kp     (cfg_timing_kp),
    .cfg_timing_ki     (cfg_timing_ki),
    .cfg_combine_shift (cfg_combine_shift),
    .loop_enable       (loop_enable),
    .in_valid          (in_valid),
    .in_sop            (in_sop),
    .comb_valid        (comb_valid),
    .comb_on_time      (comb_on_time),
    .comb_sop          (comb_sop),
    .comb_i            (comb_i),
    .comb_q            (comb_q),
    .carrier_phase     (carrier_phase),
    .timing_fraction   (timing_fraction)
  );

  zrx_decoder u_decoder (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .rst                 (core_rst),
    .early_sop           (early_sop),
    .set_staged          (set_staged),
    .set_replaced        (set_replaced),
    .chest_frame_error   (chest_frame_error),
    .sop_accept          (sop_accept),
    .set_take            (set_take),
    .loop_enable         (loop_enable),
    .tracking            (tracking),
    .timing_open         (timing_open),
    .packet_active       (packet_active),
    .in_valid            (in_valid),
    .in_sop              (in_sop),
    .comb_valid          (comb_valid),
    .comb_on_time        (comb_on_time),
    .comb_sop            (comb_sop),
    .comb_i              (comb_i),
    .comb_q              (comb_q),
    .carrier_phase       (carrier_phase),
    .timing_fraction     (timing_fraction),
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_capture_arm     (cfg_capture_arm),
    .cfg_burst_length    (cfg_burst_length),
    .cfg_soft_shift      (cfg_soft_shift),
    .cfg_scrambler_seed  (cfg_scrambler_seed),
    .cfg_capture_trigger (cfg_capture_trigger),
    .fifo_write          (fifo_write),
    .fifo_data           (fifo_data),
    .fifo_level          (fifo_level),
    .fifo_flush          (fifo_flush)
  );

  zrx_chest_if u_chest_if (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst               (core_rst),
    .chest_valid       (chest_valid),
    .chest_last        (chest_last),
    .chest_data        (chest_data),
    .chest_ready       (chest_ready),
    .chest_frame_error (chest_frame_error),
    .estimate_done     (estimate_done),
    .estimate_end      (estimate_end),
    .end_bank          (end_bank),
    .side_cfo          (side_cfo),
    .side_ref          (side_ref),
    .bank_full         (bank_full),
    .scan_take         (scan_take),
    .take_bank         (take_bank),
    .scan_release      (scan_release),
    .scan_read         (scan_read),
    .scan_bank         (scan_bank),
    .scan_address      (scan_address),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data)
  );

  zrx_ram_256x32 u_chest_bank0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank0_read_data)
  );

  zrx_ram_256x32 u_chest_bank1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank1_read_data)
  );

  zrx_finger_alloc #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_finger_alloc (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .rst              (core_rst),
    .estimate_done    (estimate_done),
    .bank_full        (bank_full),
    .scan_take        (scan_take),
    .take_bank        (take_bank),
    .scan_release     (scan_release),
    .scan_read        (scan_read),
    .scan_bank        (scan_bank),
    .scan_address     (scan_address),
    .bank0_read_data  (bank0_read_data[23:0]),
    .bank1_read_data  (bank1_read_data[23:0]),
    .cfg_finger_count (cfg_finger_count),
    .set_take         (set_take),
    .set_staged       (set_staged),
    .set_replaced     (set_replaced),
    .set_stage        (set_stage),
    .set_building     (set_building),
    .stage_bank       (stage_bank),
    .set_delay        (set_delay),
    .set_tap_i        (set_tap_i),
    .set_tap_q        (set_tap_q)
  );

  // Between packets the carrier NCO follows the newest set: the one being built, otherwise the staged one
  assign follow = ~tracking & (set_building | set_staged);

  // Carrier phase reference of the estimates and of the staged set
  zrx_phase_ref u_phase_ref (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .rst              (core_rst),
    .in_valid         (in_valid),
    .cfg_carrier_freq (cfg_carrier_freq),
    .estimate_end     (estimate_end),
    .end_bank         (end_bank),
    .side_cfo         (side_cfo),
    .side_ref         (side_ref),
    .set_stage        (set_stage),
    .stage_bank       (stage_bank),
    .set_building     (set_building),
    .follow_phase     (follow_phase),
    .start_phase      (start_phase),
    .start_freq       (start_freq)
  );

  zrx_out_fifo u_out_fifo (
    .scan_en    (scan_en),
    .write_clk  (core_clk),
    .write_hold (core_hold),
    .write_keep (core_reset_request),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .fifo_level (fifo_level),
    .fifo_flush (fifo_flush),
    .read_clk   (fabric_clk),
    .read_rst   (fabric_rst),
    .read_hold  (fabric_hold),
    .read_valid (fifo_read_valid),
    .read_data  (fifo_read_data),
    .read_take  (fifo_read_take),
    .drop_words (fifo_drop_words)
  );

  zrx_fabric_if u_fabric_if (
    .clk               (fabric_clk),
    .scan_en           (scan_en),
    .rst               (fabric_rst),
    .core_reset_seen   (fabric_core_reset),
    .input_wait        (input_wait),
    .fab_in_valid      (fab_in_valid),
    .fab_in_last       (fab_in_last),
    .fab_in_data       (fab_in_data),
    .fab_in_ready      (fab_in_ready),
    .fab_out_valid     (fab_out_valid),
    .fab_out_last      (fab_out_last),
    .fab_out_data      (fab_out_data),
    .fab_out_ready     (fab_out_ready),
    .fifo_valid        (fifo_read_valid),
    .fifo_data         (fifo_read_data),
    .fifo_take         (fifo_read_take),
    .write_enable      (register_write),
    .write_address     (register_write_address),
    .write_data        (register_write_data),
    .read_address      (register_read_address),
    .read_data         (register_read_data),
    .drop_packet_event (drop_packet_event),
    .rx_error_event    (rx_error_event)
  );

  zrx_config_regs #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_config_regs (
    .clk               (fabric_clk),
    .scan_en           (scan_en),
    .rst               (fabric_rst),
    .write_enable      (register_write),
    .write_address     (register_write_address),
    .write_data        (register_write_data),
    .read_address      (register_read_address),
    .read_data         (register_read_data),
    .settings          (settings),
    .settings_written  (settings_written),
    .capture_arm       (capture_arm),
    .core_reset_event  (fabric_core_reset),
    .drop_words_add    (fifo_drop_words),
    .drop_packet_event (drop_packet_event),
    .rx_error_event    (rx_error_event)
  );

  zrx_config_cdc #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_config_cdc (
    .scan_en             (scan_en),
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
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_capture_arm     (cfg_capture_arm),
    .cfg_carrier_freq    (cfg_carrier_freq),
    .cfg_timing_freq     (cfg_timing_freq),
    .cfg_mu_init         (cfg_mu_init),
    .cfg_carrier_kp      (cfg_carrier_kp),
    .cfg_carrier_ki      (cfg_carrier_ki),
    .cfg_timing_kp       (cfg_timing_kp),
    .cfg_timing_ki       (cfg_timing_ki),
    .cfg_combine_shift   (cfg_combine_shift),
    .cfg_soft_shift      (cfg_soft_shift),
    .cfg_burst_length    (cfg_burst_length),
    .cfg_finger_count    (cfg_finger_count),
    .cfg_scrambler_seed  (cfg_scrambler_seed),
    .cfg_capture_trigger (cfg_capture_trigger)
  );

  zrx_feedthrough u_feedthrough (
    .clk          (core_clk),
    .rst          (core_rst),
    .rng_corr_in  (rng_corr_in),
    .rng_corr_out (rng_corr_out)
  );

endmodule
