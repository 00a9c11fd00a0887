// Proof units around loop path modules

// Input register with its sample compared only in valid cycles
// Outside these cycles in_i and in_q read as zero, and every other output is compared as it is.
module zrx_sample_in_valid (
  input  logic       clk,
  input  logic       rst,
  input  logic       sample_valid,
  input  logic       sample_sop,
  input  logic [7:0] sample_i,
  input  logic [7:0] sample_q,
  input  logic       sop_accept,
  output logic       early_sop,
  output logic       in_valid,
  output logic       in_sop,
  output logic [7:0] valid_i,
  output logic [7:0] valid_q
);

  logic [7:0] in_i;
  logic [7:0] in_q;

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

  assign valid_i = in_valid ? in_i : '0;
  assign valid_q = in_valid ? in_q : '0;

endmodule

// Timing NCO, Farrow and delay line, wired as in zrx_loop_path
// The derotator outputs and the timing loop filter are cut and become free inputs.
module zrx_timing_to_line (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              sop_accept,
  input  logic              product_sop,
  input  logic              derot_valid,
  input  logic              derot_sop,
  input  logic [9:0]        derot_i,
  input  logic [9:0]        derot_q,
  input  logic [15:0]       cfg_timing_freq,
  input  logic [15:0]       cfg_mu_init,
  input  logic [15:0]       filter_out,
  output logic [15:0]       timing_fraction,
  output logic              farrow_sop,
  output logic [6:0]        write_row,
  output logic              mark_active,
  output logic [5:0]        mark_age,
  output logic              mark_forward,
  output logic [64:0][19:0] row_data,
  output logic              line_valid,
  output logic              line_sop,
  output logic              line_on_time
);

  logic [9:0] row_mu;
  logic       row_on_time;
  logic       row_wrap;
  logic       row_wrap_forward;
  logic       farrow_valid;
  logic       farrow_on_time;
  logic       farrow_wrap;
  logic       farrow_wrap_forward;
  logic [9:0] farrow_i;
  logic [9:0] farrow_q;

  zrx_timing_nco u_timing_nco (
    .clk              (clk),
    .rst              (rst),
    .sop_accept       (sop_accept),
    .product_sop      (product_sop),
    .derot_valid      (derot_valid),
    .derot_sop        (derot_sop),
    .cfg_timing_freq  (cfg_timing_freq),
    .cfg_mu_init      (cfg_mu_init),
    .filter_out       (filter_out),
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

endmodule
