// Packet decoder

module zrx_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        early_sop,
  input  logic        set_staged,
  input  logic        set_replaced,
  input  logic        chest_frame_error,
  output logic        sop_accept,
  output logic        set_take,
  output logic        loop_enable,
  output logic        tracking,
  output logic        timing_open,
  output logic        packet_active,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        comb_valid,
  input  logic        comb_on_time,
  input  logic        comb_sop,
  input  logic [15:0] comb_i,
  input  logic [15:0] comb_q,
  input  logic [23:0] carrier_phase,
  input  logic [15:0] timing_fraction,
  input  logic        cfg_rx_enable,
  input  logic        cfg_capture_arm,
  input  logic [4:0]  cfg_burst_length,
  input  logic [3:0]  cfg_soft_shift,
  input  logic [14:0] cfg_scrambler_seed,
  input  logic [15:0] cfg_capture_trigger,
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  input  logic [6:0]  fifo_level,
  input  logic        fifo_flush
);

  logic        pulse_take;
  logic        pulse_first;
  logic        burst_first;
  logic        burst_last;
  logic        bit_second;
  logic        decoder_clear;
  logic        decoder_restart;
  logic        acs_clear;
  logic        jobs_clear;
  logic        psdu_last_valid;
  logic [13:0] psdu_last_step;

  logic        step_valid;
  logic [4:0]  step_soft0;
  logic [4:0]  step_soft1;
  logic        decision_valid;
  logic [63:0] decision_word;

  logic        bank0_enable;
  logic        bank0_write;
  logic [7:0]  bank0_address;
  logic [63:0] bank0_read_data;
  logic        bank1_enable;
  logic        bank1_write;
  logic [7:0]  bank1_address;
  logic [63:0] bank1_read_data;
  logic [63:0] bank_write_data;

  logic        phr_bits_valid;
  logic [18:0] phr_bits;
  logic        phr_done;
  logic [12:0] phr_header;
  logic        phr_corrected;
  logic        phr_error;
  logic        octet_valid;
  logic [7:0]  octet;
  logic        octet_ready;
  logic        decode_done;

  logic        close_valid;
  logic [31:0] close_status;
  logic        no_set_valid;
  logic [31:0] no_set_status;
  logic        capture_hit;
  logic        close_drop;
  logic        decode_discard;
  logic        phr_discard;
  logic        phr_order_wait;
  logic        octet_hold;
  logic        packet_stop;
  logic        close_dropped;
  logic        closing;
  logic        tail_active;
  logic        status_taken;
  logic [7:0]  replaced_count;
  logic        frame_error_seen;

  // Sequence the packets
  zrx_rx_ctrl u_rx_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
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
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_capture_arm     (cfg_capture_arm),
    .cfg_burst_length    (cfg_burst_length),
    .cfg_capture_trigger (cfg_capture_trigger),
    .in_valid            (in_valid),
    .in_sop              (in_sop),
    .comb_valid          (comb_valid),
    .comb_on_time        (comb_on_time),
    .comb_sop            (comb_sop),
    .pulse_take          (pulse_take),
    .pulse_first         (pulse_first),
    .burst_first         (burst_first),
    .burst_last          (burst_last),
    .bit_second          (bit_second),
    .decoder_clear       (decoder_clear),
    .decoder_restart     (decoder_restart),
    .jobs_clear          (jobs_clear),
    .psdu_last_valid     (psdu_last_valid),
    .psdu_last_step      (psdu_last_step),
    .phr_done            (phr_done),
    .phr_error           (phr_error),
    .phr_corrected       (phr_corrected),
    .phr_length          (phr_header[11:2]),
    .decode_done         (decode_done),
    .close_valid         (close_valid),
    .close_status        (close_status),
    .no_set_valid        (no_set_valid),
    .no_set_status       (no_set_status),
    .capture_hit         (capture_hit),
    .close_drop          (close_drop),
    .decode_discard      (decode_discard),
    .phr_discard         (phr_discard),
    .phr_order_wait      (phr_order_wait),
    .octet_hold          (octet_hold),
    .packet_stop         (packet_stop),
    .close_dropped       (close_dropped),
    .closing             (closing),
    .fifo_flush          (fifo_flush),
    .tail_active         (tail_active),
    .status_taken        (status_taken),
    .replaced_count      (replaced_count),
    .frame_error_seen    (frame_error_seen)
  );

  // Despread the pulses into soft bits
  zrx_despreader u_despreader (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .clear              (decoder_clear),
    .pulse_take         (pulse_take),
    .pulse_first        (pulse_first),
    .burst_first        (burst_first),
    .burst_last         (burst_last),
    .bit_second         (bit_second),
    .comb_i             (comb_i),
    .cfg_soft_shift     (cfg_soft_shift),
    .cfg_scrambler_seed (cfg_scrambler_seed),
    .step_valid         (step_valid),
    .step_soft0         (step_soft0),
    .step_soft1         (step_soft1)
  );

  // Decode the trellis, restarting at each packet's first pulse
  assign acs_clear = decoder_clear | decoder_restart;

  zrx_viterbi_acs u_viterbi_acs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .clear          (acs_clear),
    .step_valid     (step_valid),
    .step_soft0     (step_soft0),
    .step_soft1     (step_soft1),
    .decision_valid (decision_valid),
    .decision_word  (decision_word)
  );

  zrx_viterbi_traceback u_viterbi_traceback (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .clear           (decoder_clear),
    .restart         (decoder_restart),
    .jobs_clear      (jobs_clear),
    .tail_open       (tail_active),
    .decision_valid  (decision_valid),
    .decision_word   (decision_word),
    .psdu_last_valid (psdu_last_valid),
    .psdu_last_step  (psdu_last_step),
    .bank0_enable    (bank0_enable),
    .bank0_write     (bank0_write),
    .bank0_address   (bank0_address),
    .bank0_read_data (bank0_read_data),
    .bank1_enable    (bank1_enable),
    .bank1_write     (bank1_write),
    .bank1_address   (bank1_address),
    .bank1_read_data (bank1_read_data),
    .bank_write_data (bank_write_data),
    .phr_valid       (phr_bits_valid),
    .phr_bits        (phr_bits),
    .octet_valid     (octet_valid),
    .octet           (octet),
    .octet_ready     (octet_ready),
    .decode_done     (decode_done)
  );

  // Keep the survivors in two banks
  zrx_ram_256x64 u_tb_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank_write_data),
    .read_data  (bank0_read_data)
  );

  zrx_ram_256x64 u_tb_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank_write_data),
    .read_data  (bank1_read_data)
  );

  // Check the PHR
  zrx_phr_check u_phr_check (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (decoder_clear),
    .bits_valid   (phr_bits_valid),
    .bits         (phr_bits),
    .result_valid (phr_done),
    .header       (phr_header),
    .corrected    (phr_corrected),
    .error        (phr_error)
  );

  // Write the FIFO words
  zrx_psdu_out u_psdu_out (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .packet_active    (packet_active),
    .tail_active      (tail_active),
    .packet_stop      (packet_stop),
    .closing          (closing),
    .phr_valid        (phr_done),
    .phr_error        (phr_error),
    .phr_header       (phr_header),
    .octet_valid      (octet_valid),
    .octet            (octet),
    .octet_ready      (octet_ready),
    .close_valid      (close_valid),
    .close_status     (close_status),
    .no_set_valid     (no_set_valid),
    .no_set_status    (no_set_status),
    .close_drop       (close_drop),
    .decode_discard   (decode_discard),
    .phr_discard      (phr_discard),
    .phr_order_wait   (phr_order_wait),
    .octet_hold       (octet_hold),
    .capture_hit      (capture_hit),
    .carrier_phase    (carrier_phase),
    .timing_fraction  (timing_fraction),
    .comb_valid       (comb_valid),
    .comb_on_time     (comb_on_time),
    .comb_i           (comb_i),
    .comb_q           (comb_q),
    .replaced_count   (replaced_count),
    .frame_error_seen (frame_error_seen),
    .close_dropped    (close_dropped),
    .status_taken     (status_taken),
    .fifo_level       (fifo_level),
    .fifo_flush       (fifo_flush),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data)
  );

endmodule
