// Decoder rules assumed by the traceback proof

// The ACS issues at most one decision in any four cycles
module acs_rate_harness (
  input logic clk,
  input logic rst
);

  logic       decision_valid;
  logic [2:0] history = '0;
  logic       phase = 1'b0;
  logic       first = 1'b1;

  // The ACS's other inputs stay open, so the solver drives them freely at every step
  zrx_viterbi_acs u_viterbi_acs (
    .clk            (clk),
    .rst            (rst),
    .decision_valid (decision_valid)
  );

  always @($global_clock) begin
    phase <= ~phase;
    if (phase) begin
      first <= 1'b0;
    end
  end

  always @(posedge clk) begin
    history <= {history[1:0], decision_valid};
  end

  always @* begin
    assume (clk == phase);
    if (first) begin
      assume (rst);
    end else begin
      assert (!(decision_valid && history != 3'd0));
    end
  end

endmodule

// The first PHR's length lands before the traceback writes step 38
// The decisions come at least four cycles apart, and no length is loaded before the first PHR's. Every decision in the
// PHR traceback's reads holds one read back, so at most 11 decisions follow the one at step 24.
module first_phr_harness (
  input logic clk,
  input logic rst,
  input logic clear,
  input logic decision_valid,
  input logic psdu_last_valid
);

  localparam logic [1:0] JOB_PHR = 2'd0;

  logic        phr_valid;
  logic        job_active;
  logic [1:0]  job_kind;
  logic        reading;
  logic [8:0]  reads_left;
  logic [8:0]  emit_left;
  logic [8:0]  read_address;
  logic        read_pending;
  logic        word_valid;
  logic        draining;
  logic        phr_request;
  logic        periodic_request;
  logic        final_request;
  logic [13:0] write_step;
  logic [13:0] periodic_step;
  logic [2:0]  phr_delay = '0;
  logic        slot_passed = 1'b0;
  logic [13:0] write_count = '0;
  logic [2:0]  gap = 3'd4;
  logic        hit = 1'b0;
  logic [5:0]  cycles = '0;
  logic [5:0]  after;
  logic        phase = 1'b0;
  logic        first = 1'b1;

  // The traceback's other inputs stay open, so the solver drives them freely at every step
  zrx_viterbi_traceback_valid u_viterbi_traceback (
    .clk                    (clk),
    .rst                    (rst),
    .clear                  (clear),
    .decision_valid         (decision_valid),
    .psdu_last_valid        (psdu_last_valid),
    .phr_valid              (phr_valid),
    .probe_job_active       (job_active),
    .probe_job_kind         (job_kind),
    .probe_reading          (reading),
    .probe_reads_left       (reads_left),
    .probe_emit_left        (emit_left),
    .probe_read_address     (read_address),
    .probe_read_pending     (read_pending),
    .probe_word_valid       (word_valid),
    .probe_draining         (draining),
    .probe_phr_request      (phr_request),
    .probe_periodic_request (periodic_request),
    .probe_final_request    (final_request),
    .probe_write_step       (write_step),
    .probe_periodic_step    (periodic_step)
  );

  always @($global_clock) begin
    phase <= ~phase;
    if (phase) begin
      first <= 1'b0;
    end
  end

  // Count the cycles since the last decision, up to 4, and those since the decision at step 24
  always @(posedge clk) begin
    gap <= decision_valid ? 3'd1 : (gap == 3'd4) ? gap : gap + 3'd1;
    if (rst | clear) begin
      phr_delay   <= '0;
      slot_passed <= 1'b0;
      write_count <= '0;
      hit         <= 1'b0;
      cycles      <= '0;
    end else begin
      phr_delay   <= {phr_delay[1:0], phr_valid};
      slot_passed <= slot_passed | phr_delay[2];
      write_count <= write_count + {13'd0, decision_valid};
      if (decision_valid && write_count == 14'd24) begin
        hit <= 1'b1;
      end
      if (hit || (decision_valid && write_count == 14'd24)) begin
        cycles <= (cycles == 6'd63) ? cycles : cycles + 6'd1;
      end
    end
  end

  assign after = cycles - 6'(write_count - 14'd25);

  always @* begin
    assume (clk == phase);
    assume (!decision_valid || gap == 3'd4);
    if (first) begin
      assume (rst);
    end else begin
      if (!slot_passed && !phr_delay[2]) begin
        assume (!psdu_last_valid);
      end
      if (!slot_passed) begin
        assert (write_count <= 14'd37);

        // Lemmas: a PHR traceback alone since the clear, its reads and the decisions that hold them back
        assert (write_step == write_count && periodic_step == 14'd280);
        assert (!periodic_request && !final_request && !draining);
        assert (!job_active || job_kind == JOB_PHR);
        if (!hit) begin
          assert (write_count <= 14'd24 && !phr_request && !job_active && !phr_valid && phr_delay == 3'd0);
          assert (cycles == 6'd0 && !reading && !read_pending && !word_valid);
        end else begin
          assert (write_count >= 14'd25 && write_count <= 14'd40 && cycles <= 6'd50);
          assert (!phr_request || (cycles == 6'd1 && !job_active));
          assert ({write_count - 14'd25, 2'd0} + {11'd0, gap} <= {8'd0, cycles} + 14'd4);
          assert (gap != 3'd0 && gap <= 3'd4);
          if (job_active) begin
            assert ({1'b0, emit_left} == {1'b0, reads_left} + {9'd0, read_pending} + {9'd0, word_valid});
            assert (emit_left != 9'd0 && emit_left <= 9'd25 && reading == (reads_left != 9'd0));
          end else begin
            assert (!reading && !read_pending && !word_valid);
          end
          if (reading) begin
            assert (job_active && {3'd0, after} + {3'd0, reads_left} == 9'd27);
            assert (read_address == reads_left - 9'd1);
          end else if (job_active) begin
            assert (reads_left == 9'd0 && after <= 6'd28 && after >= 6'd27);
            assert (after == 6'd27 || !read_pending);
            assert (read_pending || word_valid);
          end
          if (phr_valid) begin
            assert (after <= 6'd29 && !job_active);
          end
          if (phr_delay[0]) begin
            assert (after <= 6'd30 && !job_active);
          end
          if (phr_delay[1]) begin
            assert (after <= 6'd31 && !job_active);
          end
          if (phr_delay[2]) begin
            assert (after <= 6'd32 && !job_active);
          end
          if (cycles != 6'd1) begin
            assert (job_active || phr_valid || phr_delay != 3'd0);
          end
        end
      end
    end
  end

endmodule

// The packet sequencer loads the PSDU length as the traceback proof assumes
// The PHR bits' valid, the decode end and every sequencer input are free.
module length_rule_harness (
  input logic        clk,
  input logic        rst,
  input logic        bits_valid,
  input logic        decode_done
);

  logic        decoder_clear;
  logic        psdu_last_valid;
  logic [13:0] psdu_last_step;
  logic        phr_done;
  logic [12:0] phr_header;
  logic        phr_corrected;
  logic        phr_error;
  logic        cleared = 1'b1;
  logic [2:0]  phr_delay = '0;
  logic        slot_passed = 1'b0;
  logic        loaded = 1'b0;
  logic        done_valid = 1'b0;
  logic        held_valid = 1'b0;
  logic [13:0] held_step = '0;
  logic        changed;
  logic        first_slot;
  logic        phase = 1'b0;
  logic        first = 1'b1;

  // The other inputs stay open, so the solver drives them freely at every step
  zrx_phr_check u_phr_check (
    .clk          (clk),
    .rst          (rst),
    .clear        (decoder_clear),
    .bits_valid   (bits_valid),
    .result_valid (phr_done),
    .header       (phr_header),
    .corrected    (phr_corrected),
    .error        (phr_error)
  );

  zrx_rx_ctrl u_rx_ctrl (
    .clk             (clk),
    .rst             (rst),
    .decoder_clear   (decoder_clear),
    .psdu_last_valid (psdu_last_valid),
    .psdu_last_step  (psdu_last_step),
    .phr_done        (phr_done),
    .phr_error       (phr_error),
    .phr_corrected   (phr_corrected),
    .phr_length      (phr_header[11:2]),
    .decode_done     (decode_done)
  );

  always @($global_clock) begin
    phase <= ~phase;
    if (phase) begin
      first <= 1'b0;
    end
  end

  // Follow the PHR check's stages and the loads as the traceback proof's harness does
  always @(posedge clk) begin
    cleared    <= rst | decoder_clear;
    held_valid <= psdu_last_valid;
    held_step  <= psdu_last_step;
    done_valid <= decode_done & psdu_last_valid & ~rst & ~decoder_clear;
    if (rst | decoder_clear) begin
      phr_delay   <= '0;
      slot_passed <= 1'b0;
      loaded      <= 1'b0;
    end else begin
      phr_delay   <= {phr_delay[1:0], bits_valid};
      slot_passed <= slot_passed | phr_delay[2];
      loaded      <= loaded | (changed & psdu_last_valid);
    end
  end

  assign changed    = (psdu_last_valid != held_valid) | (psdu_last_step != held_step);
  assign first_slot = phr_delay[2] & ~slot_passed;

  always @* begin
    assume (clk == phase);
    if (first) begin
      assume (rst);
    end else begin
      if (cleared) begin
        assert (!psdu_last_valid && psdu_last_step == 14'd0);
      end else if (!phr_delay[2]) begin
        assert (!changed);
      end
      if (!cleared && changed) begin
        assert (psdu_last_step[2:0] == 3'd6);
        assert (psdu_last_valid ? psdu_last_step >= 14'd38 : decoder_clear);
      end
      if (changed && !cleared && !loaded) begin
        assert (first_slot);
      end
      if (done_valid) begin
        assert (decoder_clear);
      end
    end
  end

endmodule
