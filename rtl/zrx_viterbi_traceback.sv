// Viterbi survivor memory and traceback

module zrx_viterbi_traceback (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        restart,
  input  logic        jobs_clear,
  input  logic        tail_open,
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
  output logic [18:0] phr_bits,
  output logic        octet_valid,
  output logic [7:0]  octet,
  input  logic        octet_ready,
  output logic        decode_done
);

  localparam logic [13:0] PHR_LAST     = 14'd24;
  localparam logic [13:0] FIRST_WINDOW = 14'd280;
  localparam logic [13:0] WINDOW_STEP  = 14'd192;

  logic         front_reset;
  logic [13:0]  write_step;
  logic [8:0]   write_address;
  logic [8:0]   base_address;
  logic [13:0]  periodic_step;
  logic         last_valid;
  logic         last_settling;
  logic         last_settled;
  logic [13:0]  last_step;
  logic         last_enable;
  logic         last_clock;
  logic         final_seen;
  logic         final_due;
  logic [8:0]   final_address;
  logic [8:0]   final_job_reads;
  logic [5:0]   final_job_octets;
  logic         final_enable;
  logic         final_clock;
  logic         final_next;
  logic         final_first;
  logic         final_second;
  logic         queued_request;
  logic [8:0]   queued_address;
  logic [8:0]   queued_reads;
  logic [5:0]   queued_octets;
  logic         queued_enable;
  logic         queued_clock;
  logic         base_enable;
  logic         base_clock;
  logic         hit_phr;
  logic         hit_periodic;
  logic         hit_final;
  logic         phr_request;
  logic         periodic_request;
  logic         final_request;

  logic         busy;
  logic         start_periodic;
  logic         start_final;
  logic         start_any;
  logic [8:0]   final_reads;
  logic [5:0]   final_octets;

  logic         job_active;
  logic         job_final;
  logic [5:0]   job_octets;
  logic         reading;
  logic [8:0]   read_address;
  logic [8:0]   reads_left;
  logic         read_blocked;
  logic         read_issue;
  logic         read_pending;
  logic         read_bank;
  logic         read_phr;
  logic         word_valid;
  logic         word_phr;
  logic         job_word;
  logic [63:0]  word;
  logic [5:0]   state;
  logic [8:0]   emit_left;
  logic [6:0]   skip_left;

  logic         phr_reading;
  logic         phr_issue;
  logic [8:0]   phr_address;
  logic [4:0]   phr_reads_left;
  logic         phr_word;
  logic [5:0]   phr_state;
  logic [4:0]   phr_emit_left;
  logic [18:0]  phr_shift;

  logic [255:0] buffer;
  logic         draining;
  logic [5:0]   octets_left;
  logic         octet_taken;

  logic         write_step_enable;
  logic         write_step_clock;
  logic         periodic_enable;
  logic         periodic_clock;
  logic         job_enable;
  logic         job_clock;
  logic         read_enable;
  logic         read_clock;
  logic         word_enable;
  logic         word_clock;
  logic         trace_enable;
  logic         trace_clock;
  logic         buffer_enable;
  logic         buffer_clock;
  logic         phr_read_enable;
  logic         phr_read_clock;
  logic         phr_trace_enable;
  logic         phr_trace_clock;

  // Reset the packet's own steps and requests at its first pulse, or when it is aborted
  assign front_reset = clear | restart;

  // Write each decision word at its address, ahead of any read of that bank.
  // A packet's steps start at address 0, or follow the previous packet's steps while that packet is still being decoded,
  // so that its last traceback reads words that the new packet does not overwrite.
  // The PHR traceback reads ahead of the other jobs, so that its result keeps its schedule behind such a packet.
  assign bank_write_data = decision_word;
  assign phr_reading     = (phr_reads_left != 5'd0);
  assign phr_issue       = phr_reading & ~(decision_valid & (write_address[8] == phr_address[8]));
  assign read_blocked    = decision_valid & (write_address[8] == read_address[8]);
  assign read_issue      = reading & ~read_blocked & ~phr_reading;

  assign bank0_write   = decision_valid & ~write_address[8];
  assign bank1_write   = decision_valid & write_address[8];
  assign bank0_enable  = bank0_write | (phr_issue & ~phr_address[8]) | (read_issue & ~read_address[8]);
  assign bank1_enable  = bank1_write | (phr_issue & phr_address[8]) | (read_issue & read_address[8]);
  assign bank0_address = bank0_write ? write_address[7:0] : phr_reading ? phr_address[7:0] : read_address[7:0];
  assign bank1_address = bank1_write ? write_address[7:0] : phr_reading ? phr_address[7:0] : read_address[7:0];

  // Detect the steps that start a traceback.
  // The final traceback also starts when the PHR check comes after the last step has been written.
  assign hit_phr      = decision_valid & (write_step == PHR_LAST);
  assign hit_final    = decision_valid & last_settled & (write_step == last_step);
  assign hit_periodic = decision_valid & (write_step == periodic_step) & ~hit_final;
  assign final_due    = last_settled & ~final_seen & (hit_final | (write_step > last_step));

  // Start one periodic or final traceback at a time, once the previous octets have left
  assign busy           = job_active | draining;
  assign start_periodic = periodic_request & ~busy;
  assign start_final    = final_request & ~busy & ~periodic_request;
  assign start_any      = start_periodic | start_final;

  // Keep the packet's last step from its PHR check on, also after the next SOP
  always_ff @(posedge clk) begin
    if (rst | front_reset) begin
      last_valid    <= 1'b0;
      last_settling <= 1'b0;
      last_settled  <= 1'b0;
    end else begin
      last_valid    <= last_valid | psdu_last_valid;
      last_settling <= last_valid;
      last_settled  <= last_settling;
    end
  end

  assign last_enable = rst | front_reset | (psdu_last_valid & ~last_valid);

  zrx_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_enable),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    if (rst | front_reset) begin
      last_step <= '0;
    end else begin
      last_step <= psdu_last_step;
    end
  end

  // Size the final traceback from the last step back to the first undecoded step.
  // Both sizes settle in two cycles after the last step is known, ahead of its write, so they are registered.
  always_ff @(posedge clk) begin
    if (rst | front_reset) begin
      final_reads  <= '0;
      final_octets <= '0;
    end else begin
      final_reads  <= last_step[8:0] + 9'd256 - periodic_step[8:0];
      final_octets <= 6'((final_reads - 9'd6) >> 3);
    end
  end

  // Request a traceback at its step
  always_ff @(posedge clk) begin
    if (rst | front_reset) begin
      phr_request      <= 1'b0;
      periodic_request <= 1'b0;
      final_seen       <= 1'b0;
    end else begin
      phr_request <= hit_phr;
      if (hit_periodic) begin
        periodic_request <= 1'b1;
      end else if (start_periodic) begin
        periodic_request <= 1'b0;
      end
      final_seen <= final_seen | final_due;
    end
  end

  // Queue the final requests of up to two packets, kept through the next packet's first steps.
  // A request that finds the first place taken and not leaving waits in the second.
  assign final_next   = final_request & ~start_final;
  assign final_second = final_due & (final_next | (start_final & queued_request));
  assign final_first  = (final_due & ~final_second) | (start_final & queued_request);

  always_ff @(posedge clk) begin
    if (rst | jobs_clear) begin
      final_request  <= 1'b0;
      queued_request <= 1'b0;
    end else begin
      final_request  <= final_first | final_next;
      queued_request <= final_second | (queued_request & ~start_final);
    end
  end

  // Clock the final traceback's start and sizes only when a request takes a place
  assign final_enable  = rst | jobs_clear | final_first;
  assign queued_enable = rst | jobs_clear | final_second;

  zrx_clock_gate u_queued_gate (
    .clk         (clk),
    .enable      (queued_enable),
    .test_enable (scan_en),
    .gated_clk   (queued_clock)
  );

  always_ff @(posedge queued_clock) begin
    if (rst | jobs_clear) begin
      queued_address <= '0;
      queued_reads   <= '0;
      queued_octets  <= '0;
    end else begin
      queued_address <= base_address + last_step[8:0];
      queued_reads   <= final_reads;
      queued_octets  <= final_octets;
    end
  end

  zrx_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_enable),
    .test_enable (scan_en),
    .gated_clk   (final_clock)
  );

  always_ff @(posedge final_clock) begin
    if (rst | jobs_clear) begin
      final_address    <= '0;
      final_job_reads  <= '0;
      final_job_octets <= '0;
    end else if (start_final & queued_request) begin
      final_address    <= queued_address;
      final_job_reads  <= queued_reads;
      final_job_octets <= queued_octets;
    end else begin
      final_address    <= base_address + last_step[8:0];
      final_job_reads  <= final_reads;
      final_job_octets <= final_octets;
    end
  end

  // Clock the write step only on decision words and resets.
  // Behind a packet still being decoded the address runs on and holds in the reset cycle, so the first step takes it.
  assign write_step_enable = rst | front_reset | decision_valid;

  zrx_clock_gate u_write_step_gate (
    .clk         (clk),
    .enable      (write_step_enable),
    .test_enable (scan_en),
    .gated_clk   (write_step_clock)
  );

  always_ff @(posedge write_step_clock) begin
    if (rst) begin
      write_step    <= '0;
      write_address <= '0;
    end else if (front_reset) begin
      write_step <= '0;
      if (~tail_open) begin
        write_address <= '0;
      end
    end else begin
      write_step    <= write_step + 14'd1;
      write_address <= write_address + 9'd1;
    end
  end

  // Take the address of the packet's first step at its reset
  assign base_enable = rst | front_reset;

  zrx_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_enable),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (rst) begin
      base_address <= '0;
    end else begin
      base_address <= tail_open ? write_address : 9'd0;
    end
  end

  // Clock the periodic step only when a periodic traceback starts
  assign periodic_enable = rst | front_reset | start_periodic;

  zrx_clock_gate u_periodic_gate (
    .clk         (clk),
    .enable      (periodic_enable),
    .test_enable (scan_en),
    .gated_clk   (periodic_clock)
  );

  always_ff @(posedge periodic_clock) begin
    if (rst | front_reset) begin
      periodic_step <= FIRST_WINDOW;
    end else begin
      periodic_step <= periodic_step + WINDOW_STEP;
    end
  end

  // Mark the running job
  always_ff @(posedge clk) begin
    if (rst | jobs_clear) begin
      job_active   <= 1'b0;
      read_pending <= 1'b0;
      read_bank    <= 1'b0;
      read_phr     <= 1'b0;
    end else begin
      read_pending <= phr_issue | read_issue;
      read_bank    <= phr_reading ? phr_address[8] : read_address[8];
      read_phr     <= phr_issue;
      if (start_any) begin
        job_active <= 1'b1;
      end else if (job_word & (emit_left == 9'd1)) begin
        job_active <= 1'b0;
      end
    end
  end

  // Clock the job description only when a job starts
  assign job_enable = rst | jobs_clear | start_any;

  zrx_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_enable),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (rst | jobs_clear) begin
      job_final  <= 1'b0;
      job_octets <= '0;
    end else if (start_periodic) begin
      job_final  <= 1'b0;
      job_octets <= 6'd24;
    end else begin
      job_final  <= 1'b1;
      job_octets <= final_job_octets;
    end
  end

  // Issue the reads from the newest step backwards, clocked only at a start or a read
  assign read_enable = rst | jobs_clear | start_any | read_issue;

  zrx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst | jobs_clear) begin
      reading      <= 1'b0;
      read_address <= '0;
      reads_left   <= '0;
    end else if (start_periodic) begin
      reading      <= 1'b1;
      read_address <= base_address + periodic_step[8:0];
      reads_left   <= 9'd256;
    end else if (start_final) begin
      reading      <= 1'b1;
      read_address <= final_address;
      reads_left   <= final_job_reads;
    end else begin
      read_address <= read_address - 9'd1;
      reads_left   <= reads_left - 9'd1;
      if (reads_left == 9'd1) begin
        reading <= 1'b0;
      end
    end
  end

  // Register the word read from the bank, marked as the PHR traceback's or the job's
  always_ff @(posedge clk) begin
    if (rst | jobs_clear) begin
      word_valid <= 1'b0;
      word_phr   <= 1'b0;
    end else begin
      word_valid <= read_pending;
      word_phr   <= read_phr;
    end
  end

  assign job_word = word_valid & ~word_phr;

  // Clock the word only when a read returns
  assign word_enable = rst | jobs_clear | read_pending;

  zrx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (rst | jobs_clear) begin
      word <= '0;
    end else begin
      word <= read_bank ? bank1_read_data : bank0_read_data;
    end
  end

  // Trace one step back per word, skipping the tail or the convergence steps, clocked only at a start or a word
  assign trace_enable = rst | jobs_clear | start_any | job_word;

  zrx_clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (trace_enable),
    .test_enable (scan_en),
    .gated_clk   (trace_clock)
  );

  always_ff @(posedge trace_clock) begin
    if (rst | jobs_clear) begin
      state     <= '0;
      emit_left <= '0;
      skip_left <= '0;
    end else if (start_periodic) begin
      state     <= '0;
      emit_left <= 9'd256;
      skip_left <= 7'd64;
    end else if (start_final) begin
      state     <= '0;
      emit_left <= final_job_reads;
      skip_left <= 7'd6;
    end else begin
      state     <= {state[4:0], word[state]};
      emit_left <= emit_left - 9'd1;
      if (skip_left != 7'd0) begin
        skip_left <= skip_left - 7'd1;
      end
    end
  end

  // Collect the decoded bits, the oldest step ending in bit 0, then release octets in order
  assign octet_valid = draining;
  assign octet       = buffer[7:0];
  assign octet_taken = draining & octet_ready;

  // Clock the buffer only when a bit enters or an octet leaves
  assign buffer_enable = rst | jobs_clear | (job_active & job_word & (skip_left == 7'd0)) | octet_taken;

  zrx_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (rst | jobs_clear) begin
      buffer <= '0;
    end else if (job_active & job_word & (skip_left == 7'd0)) begin
      buffer <= {buffer[254:0], state[5]};
    end else begin
      buffer <= {8'd0, buffer[255:8]};
    end
  end

  // Release the octets in order
  always_ff @(posedge clk) begin
    if (rst | jobs_clear) begin
      draining    <= 1'b0;
      octets_left <= '0;
      decode_done <= 1'b0;
    end else begin
      decode_done <= 1'b0;
      if (job_active & job_word & (emit_left == 9'd1)) begin
        if (job_octets == 6'd0) begin
          decode_done <= job_final;
        end else begin
          draining    <= 1'b1;
          octets_left <= job_octets;
        end
      end else if (octet_taken) begin
        octets_left <= octets_left - 6'd1;
        if (octets_left == 6'd1) begin
          draining    <= 1'b0;
          decode_done <= job_final;
        end
      end
    end
  end

  // Read the PHR's steps from step 24 down, clocked only at its start and its reads
  assign phr_read_enable = rst | front_reset | phr_request | phr_issue;

  zrx_clock_gate u_phr_read_gate (
    .clk         (clk),
    .enable      (phr_read_enable),
    .test_enable (scan_en),
    .gated_clk   (phr_read_clock)
  );

  always_ff @(posedge phr_read_clock) begin
    if (rst | front_reset) begin
      phr_address    <= '0;
      phr_reads_left <= '0;
    end else if (phr_request) begin
      phr_address    <= base_address + PHR_LAST[8:0];
      phr_reads_left <= 5'd25;
    end else begin
      phr_address    <= phr_address - 9'd1;
      phr_reads_left <= phr_reads_left - 5'd1;
    end
  end

  // Trace the PHR back from state 0. The first six words are its tail, whose bits the 19 later ones push out.
  assign phr_word         = word_valid & word_phr & (phr_emit_left != 5'd0);
  assign phr_trace_enable = rst | front_reset | phr_request | phr_word;
  assign phr_bits         = phr_shift;

  zrx_clock_gate u_phr_trace_gate (
    .clk         (clk),
    .enable      (phr_trace_enable),
    .test_enable (scan_en),
    .gated_clk   (phr_trace_clock)
  );

  always_ff @(posedge phr_trace_clock) begin
    if (rst | front_reset) begin
      phr_state     <= '0;
      phr_emit_left <= '0;
      phr_shift     <= '0;
    end else if (phr_request) begin
      phr_state     <= '0;
      phr_emit_left <= 5'd25;
    end else begin
      phr_state     <= {phr_state[4:0], word[phr_state]};
      phr_emit_left <= phr_emit_left - 5'd1;
      phr_shift     <= {phr_shift[17:0], phr_state[5]};
    end
  end

  // Mark the PHR bits complete after the last word
  always_ff @(posedge clk) begin
    if (rst | front_reset) begin
      phr_valid <= 1'b0;
    end else begin
      phr_valid <= phr_word & (phr_emit_left == 5'd1);
    end
  end

endmodule
