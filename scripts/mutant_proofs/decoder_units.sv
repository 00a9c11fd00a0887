// Proof units in the decoder

// Traceback with its octet and PHR bits compared only in valid cycles
// Outside these cycles octet and phr_bits read as zero. The probe outputs show internal registers to the harness's
// lemmas and are not compared.
module zrx_viterbi_traceback_valid (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        decision_valid,
  input  logic [63:0] decision_word,
  input  logic        psdu_last_valid,
  input  logic [13:0] psdu_last_step,
  output logic        bank0_enable,
  output logic        bank0_write,
  output logic [7:0]  bank0_address,
  input  logic [63:0] bank0_read_data,
  output logic        bank1_enable,
  output logic        bank1_write,
  output logic [7:0]  bank1_address,
  input  logic [63:0] bank1_read_data,
  output logic [63:0] bank_write_data,
  output logic        phr_valid,
  output logic [18:0] valid_phr_bits,
  output logic        octet_valid,
  output logic [7:0]  valid_octet,
  input  logic        octet_ready,
  output logic        decode_done,
  output logic [255:0] probe_buffer,
  output logic [6:0]   probe_skip_left,
  output logic [8:0]   probe_emit_left,
  output logic [1:0]   probe_job_kind,
  output logic [5:0]   probe_job_octets,
  output logic [5:0]   probe_octets_left,
  output logic         probe_job_active,
  output logic         probe_word_valid,
  output logic         probe_draining,
  output logic [8:0]   probe_final_reads,
  output logic [5:0]   probe_final_octets,
  output logic         probe_start_final,
  output logic [13:0]  probe_periodic_step,
  output logic [255:0] probe_shared,
  output logic         probe_reading,
  output logic [8:0]   probe_reads_left,
  output logic         probe_read_pending,
  output logic         probe_final_request,
  output logic [13:0]  probe_write_step,
  output logic         probe_phr_request,
  output logic         probe_periodic_request,
  output logic [8:0]   probe_read_address
);

  logic [18:0] phr_bits;
  logic [7:0]  octet;

  zrx_viterbi_traceback u_viterbi_traceback (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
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
    .phr_valid       (phr_valid),
    .phr_bits        (phr_bits),
    .octet_valid     (octet_valid),
    .octet           (octet),
    .octet_ready     (octet_ready),
    .decode_done     (decode_done)
  );

  assign valid_phr_bits = phr_valid ? phr_bits : '0;
  assign valid_octet    = octet_valid ? octet : '0;

  assign probe_buffer       = u_viterbi_traceback.buffer;
  assign probe_skip_left    = u_viterbi_traceback.skip_left;
  assign probe_emit_left    = u_viterbi_traceback.emit_left;
  assign probe_job_kind     = u_viterbi_traceback.job_kind;
  assign probe_job_octets   = u_viterbi_traceback.job_octets;
  assign probe_octets_left  = u_viterbi_traceback.octets_left;
  assign probe_job_active   = u_viterbi_traceback.job_active;
  assign probe_word_valid   = u_viterbi_traceback.word_valid;
  assign probe_draining     = u_viterbi_traceback.draining;
  assign probe_final_reads  = u_viterbi_traceback.final_reads;
  assign probe_final_octets = u_viterbi_traceback.final_octets;
  assign probe_start_final  = u_viterbi_traceback.start_final;
  assign probe_periodic_step = u_viterbi_traceback.periodic_step;
  assign probe_reading      = u_viterbi_traceback.reading;
  assign probe_reads_left   = u_viterbi_traceback.reads_left;
  assign probe_read_pending = u_viterbi_traceback.read_pending;
  assign probe_final_request = u_viterbi_traceback.final_request;
  assign probe_write_step    = u_viterbi_traceback.write_step;
  assign probe_phr_request   = u_viterbi_traceback.phr_request;
  assign probe_periodic_request = u_viterbi_traceback.periodic_request;
  assign probe_read_address = u_viterbi_traceback.read_address;
  assign probe_shared = {
    u_viterbi_traceback.write_step, u_viterbi_traceback.periodic_step, u_viterbi_traceback.phr_request,
    u_viterbi_traceback.periodic_request, u_viterbi_traceback.final_request, u_viterbi_traceback.final_reads,
    u_viterbi_traceback.final_octets, u_viterbi_traceback.job_active, u_viterbi_traceback.job_kind,
    u_viterbi_traceback.job_octets, u_viterbi_traceback.reading, u_viterbi_traceback.read_address,
    u_viterbi_traceback.reads_left, u_viterbi_traceback.read_pending, u_viterbi_traceback.read_bank,
    u_viterbi_traceback.word_valid, u_viterbi_traceback.word, u_viterbi_traceback.state,
    u_viterbi_traceback.emit_left, u_viterbi_traceback.draining, u_viterbi_traceback.octets_left,
    u_viterbi_traceback.phr_valid, u_viterbi_traceback.decode_done};

endmodule
