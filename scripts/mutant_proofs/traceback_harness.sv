// Miter harness for the traceback under the decoder's PSDU length rule

module harness (
  input logic        clk,
  input logic        rst,
  input logic        clear,
  input logic        decision_valid,
  input logic        psdu_last_valid,
  input logic [13:0] psdu_last_step,
  input logic        octet_ready
);

  localparam logic [1:0] JOB_PHR      = 2'd0;
  localparam logic [1:0] JOB_PERIODIC = 2'd1;
  localparam logic [1:0] JOB_FINAL    = 2'd2;

  // Outputs of both copies
  logic         gold_bank0_enable;
  logic         gold_bank0_write;
  logic [7:0]   gold_bank0_address;
  logic         gold_bank1_enable;
  logic         gold_bank1_write;
  logic [7:0]   gold_bank1_address;
  logic [63:0]  gold_bank_write_data;
  logic         gold_phr_valid;
  logic [18:0]  gold_phr_bits;
  logic         gold_octet_valid;
  logic [7:0]   gold_octet;
  logic         gold_decode_done;
  logic         mutant_bank0_enable;
  logic         mutant_bank0_write;
  logic [7:0]   mutant_bank0_address;
  logic         mutant_bank1_enable;
  logic         mutant_bank1_write;
  logic [7:0]   mutant_bank1_address;
  logic [63:0]  mutant_bank_write_data;
  logic         mutant_phr_valid;
  logic [18:0]  mutant_phr_bits;
  logic         mutant_octet_valid;
  logic [7:0]   mutant_octet;
  logic         mutant_decode_done;

  // Probes of both copies
  logic [255:0] gold_buffer;
  logic [6:0]   gold_skip;
  logic [8:0]   gold_emit_left;
  logic [1:0]   gold_job_kind;
  logic [5:0]   gold_job_octets;
  logic [5:0]   gold_octets_left;
  logic         gold_job_active;
  logic         gold_word_valid;
  logic         gold_draining;
  logic [8:0]   gold_final_reads;
  logic [5:0]   gold_final_octets;
  logic         gold_start_final;
  logic [13:0]  gold_periodic_step;
  logic [255:0] gold_shared;
  logic         gold_reading;
  logic         gold_periodic_request;
  logic         gold_phr_request;
  logic [13:0]  gold_write_step;
  logic         gold_final_request;
  logic [8:0]   gold_reads_left;
  logic         gold_read_pending;
  logic [255:0] mutant_shared;
  logic [255:0] mutant_buffer;
  logic [6:0]   mutant_skip;
  logic         mutant_job_active;
  logic         mutant_word_valid;

  logic         equal;
  logic         phase = 1'b0;
  logic         first = 1'b1;
  logic         cleared = 1'b1;
  logic [3:0]   phr_delay = '0;
  logic         held_valid = 1'b0;
  logic [13:0]  held_step = '0;
  logic [13:0]  held2_step = '0;
  logic [13:0]  held_periodic = '0;
  logic [13:0]  held2_periodic = '0;
  logic [8:0]   held_reads = '0;
  logic         cleared2 = 1'b1;
  logic [13:0]  write_count = '0;
  logic         changed;
  logic         loaded = 1'b0;
  logic         slot_passed = 1'b0;
  logic         first_slot;
  logic [3:0]   later_delay = '0;
  logic         done_valid = 1'b0;
  logic [8:0]   common = 9'd256;
  logic         gold_push;
  logic         mutant_push;
  logic         taken;
  logic [9:0]   job_bits;
  logic [6:0]   periodic_skip;

  // Compare the unit's outputs here, because the miter's trigger covers the probes as well
  // The bank read data stay open, so the solver drives them freely at every step.
  miter u_miter (
    .in_clk                 (clk),
    .in_rst                 (rst),
    .in_clear               (clear),
    .in_decision_valid      (decision_valid),
    .in_psdu_last_valid     (psdu_last_valid),
    .in_psdu_last_step      (psdu_last_step),
    .in_octet_ready         (octet_ready),
    .gold_bank0_enable      (gold_bank0_enable),
    .gold_bank0_write       (gold_bank0_write),
    .gold_bank0_address     (gold_bank0_address),
    .gold_bank1_enable      (gold_bank1_enable),
    .gold_bank1_write       (gold_bank1_write),
    .gold_bank1_address     (gold_bank1_address),
    .gold_bank_write_data   (gold_bank_write_data),
    .gold_phr_valid         (gold_phr_valid),
    .gold_valid_phr_bits    (gold_phr_bits),
    .gold_octet_valid       (gold_octet_valid),
    .gold_valid_octet       (gold_octet),
    .gold_decode_done       (gold_decode_done),
    .gold_probe_buffer      (gold_buffer),
    .gold_probe_skip_left   (gold_skip),
    .gold_probe_emit_left   (gold_emit_left),
    .gold_probe_job_kind    (gold_job_kind),
    .gold_probe_job_octets  (gold_job_octets),
    .gold_probe_octets_left (gold_octets_left),
    .gold_probe_job_active  (gold_job_active),
    .gold_probe_word_valid  (gold_word_valid),
    .gold_probe_draining    (gold_draining),
    .gold_probe_final_reads (gold_final_reads),
    .gold_probe_final_octets(gold_final_octets),
    .gold_probe_start_final (gold_start_final),
    .gold_probe_periodic_step(gold_periodic_step),
    .gold_probe_shared      (gold_shared),
    .gold_probe_reading     (gold_reading),
    .gold_probe_periodic_request(gold_periodic_request),
    .gold_probe_phr_request (gold_phr_request),
    .gold_probe_write_step  (gold_write_step),
    .gold_probe_final_request(gold_final_request),
    .gold_probe_reads_left  (gold_reads_left),
    .gold_probe_read_pending(gold_read_pending),
    .gate_probe_shared      (mutant_shared),
    .gate_bank0_enable      (mutant_bank0_enable),
    .gate_bank0_write       (mutant_bank0_write),
    .gate_bank0_address     (mutant_bank0_address),
    .gate_bank1_enable      (mutant_bank1_enable),
    .gate_bank1_write       (mutant_bank1_write),
    .gate_bank1_address     (mutant_bank1_address),
    .gate_bank_write_data   (mutant_bank_write_data),
    .gate_phr_valid         (mutant_phr_valid),
    .gate_valid_phr_bits    (mutant_phr_bits),
    .gate_octet_valid       (mutant_octet_valid),
    .gate_valid_octet       (mutant_octet),
    .gate_decode_done       (mutant_decode_done),
    .gate_probe_buffer      (mutant_buffer),
    .gate_probe_skip_left   (mutant_skip),
    .gate_probe_job_active  (mutant_job_active),
    .gate_probe_word_valid  (mutant_word_valid)
  );

  assign equal = gold_bank0_enable == mutant_bank0_enable
               && gold_bank0_write == mutant_bank0_write
               && gold_bank0_address == mutant_bank0_address
               && gold_bank1_enable == mutant_bank1_enable
               && gold_bank1_write == mutant_bank1_write
               && gold_bank1_address == mutant_bank1_address
               && gold_bank_write_data == mutant_bank_write_data
               && gold_phr_valid == mutant_phr_valid
               && gold_phr_bits == mutant_phr_bits
               && gold_octet_valid == mutant_octet_valid
               && gold_octet == mutant_octet
               && gold_decode_done == mutant_decode_done;

  // Toggle the clock at every solver step, rising in step 1
  always @($global_clock) begin
    phase <= ~phase;
    if (phase) begin
      first <= 1'b0;
    end
  end

  // Follow the PHR check's stages, the length loads and the decisions, which a reset or clear starts again
  always @(posedge clk) begin
    cleared    <= rst | clear;
    held_valid <= psdu_last_valid;
    held_step  <= psdu_last_step;
    held2_step <= held_step;
    held_periodic  <= gold_periodic_step;
    held2_periodic <= held_periodic;
    held_reads <= gold_final_reads;
    cleared2   <= cleared;
    done_valid <= gold_decode_done & psdu_last_valid & ~rst & ~clear;
    if (rst | clear) begin
      later_delay <= '0;
    end else begin
      later_delay <= {later_delay[2:0], gold_phr_valid & loaded};
    end
    if (rst | clear) begin
      slot_passed <= 1'b0;
    end else if (phr_delay[2]) begin
      slot_passed <= 1'b1;
    end
    if (rst | clear) begin
      loaded <= 1'b0;
    end else if (changed & psdu_last_valid) begin
      loaded <= 1'b1;
    end
    if (rst | clear) begin
      phr_delay   <= '0;
      write_count <= '0;
    end else begin
      phr_delay   <= {phr_delay[2:0], gold_phr_valid};
      write_count <= write_count + {13'd0, decision_valid};
    end
  end

  assign changed    = (psdu_last_valid != held_valid) | (psdu_last_step != held_step);
  assign first_slot = phr_delay[2] & ~slot_passed;

  // Count the low buffer bits that both copies hold alike
  // Both buffers clear to zeros, a bit shifted into both keeps the count, and an octet taken shifts zeros into both.
  assign gold_push   = gold_job_active & gold_word_valid & (gold_skip == 7'd0);
  assign mutant_push = mutant_job_active & mutant_word_valid & (mutant_skip == 7'd0);
  assign taken       = gold_draining & octet_ready;

  always @(posedge clk) begin
    if (rst | clear) begin
      common <= 9'd256;
    end else if (gold_push & mutant_push) begin
      common <= (common == 9'd256) ? common : common + 9'd1;
    end else if (gold_push | mutant_push) begin
      common <= '0;
    end else if (taken) begin
      common <= (common == 9'd256) ? common : (common < 9'd8) ? 9'd0 : common - 9'd8;
    end
  end

  // Bits a job leaves for its octets, and the mutant's skip count in a periodic job
  assign job_bits      = (gold_job_kind == JOB_PHR) ? 10'd19
                       : (gold_job_octets > 6'd31) ? 10'd256 : {1'b0, gold_job_octets, 3'd0};
  assign periodic_skip = (gold_skip == 7'd64) ? 7'd64
                       : (gold_skip >= 7'd48) ? gold_skip - 7'd16
                       : (gold_skip >= 7'd32) ? gold_skip - 7'd32 : 7'd0;

  // Reset in the first cycle, load the PSDU length only as the decoder does, then compare every output
  // These are the rules that decoder_premises.sv proves. A length is loaded only in the third cycle after the PHR
  // bits, first after the first PHR since the clear, with its last step at 6 modulo 8 and, when valid, at 38 or more.
  // A failed PHR clears the decoder as it loads. The write step stays at or below 37 until the first PHR's load cycle
  // has passed, and a decode end with a valid length clears the decoder in the next cycle.
  always @* begin
    assume (clk == phase);
    if (first) begin
      assume (rst);
    end else begin
      if (cleared) begin
        assume (!psdu_last_valid && psdu_last_step == 14'd0);
      end else if (!phr_delay[2]) begin
        assume (!changed);
      end
      if (!cleared && changed) begin
        assume (psdu_last_step[2:0] == 3'd6);
        assume (psdu_last_valid ? psdu_last_step >= 14'd38 : clear);
      end
      if (changed && !cleared && !loaded) begin
        assume (first_slot);
      end
      if (!slot_passed) begin
        assume (write_count <= 14'd37);
      end
      if (done_valid) begin
        assume (clear);
      end
      outputs_equal: assert (equal);

      // Lemmas: shared registers, skip counts and buffers
      // They make the property inductive over two cycles, and every one of them is proved with it.
      assert (gold_shared == mutant_shared);
      assert (write_count == gold_write_step);
      assert (mutant_skip == ((gold_job_kind == JOB_PERIODIC) ? periodic_skip : gold_skip));
      assert (gold_skip <= ((gold_job_kind == JOB_PERIODIC) ? 7'd64 : 7'd6));
      assert (common <= 9'd256);
      for (int i = 0; i < 256; i++) begin
        if (i < common) begin
          assert (gold_buffer[i] == mutant_buffer[i]);
        end
      end

      // Lemmas: bits left for the PHR and the octets
      if (gold_phr_valid) begin
        assert (common >= 9'd19);
      end
      if (gold_draining) begin
        assert (gold_octets_left != 6'd0);
        assert ({1'b0, common} >= ((gold_octets_left > 6'd31) ? 10'd256 : {1'b0, gold_octets_left, 3'd0}));
      end
      if (gold_job_active && gold_skip != 7'd0) begin
        assert ({1'b0, gold_emit_left} >= {3'd0, gold_skip} + job_bits);
      end
      if (gold_job_active && gold_skip == 7'd0) begin
        assert ({1'b0, common} + {1'b0, gold_emit_left} >= job_bits);
      end

      // Lemmas: job sizes
      assert (gold_periodic_step[2:0] == 3'd0);
      assert (gold_job_kind != 2'd3);
      if (gold_job_active && gold_job_kind == JOB_PHR) begin
        assert (gold_emit_left <= 9'd25 && gold_job_octets == 6'd0);
      end
      if (gold_job_active && gold_job_kind == JOB_PERIODIC) begin
        assert (gold_job_octets == 6'd24);
      end

      // Lemmas: the final traceback's sizes agree when it starts
      assert (psdu_last_step == 14'd0 || psdu_last_step[2:0] == 3'd6);
      if (!cleared) begin
        assert (gold_final_reads == held_step[8:0] + 9'd256 - held_periodic[8:0]);
      end
      if (!cleared && !cleared2) begin
        assert (gold_final_octets == 6'((held_reads - 9'd6) >> 3));
      end
      if (gold_start_final) begin
        assert (held_step == held2_step && held_periodic == held2_periodic && held_step[2:0] == 3'd6);
      end
      if (psdu_last_valid || gold_final_request) begin
        assert (psdu_last_step[2:0] == 3'd6);
      end

      // Lemmas: reads, words and the cycles after a PHR
      if (gold_job_active) begin
        assert ({1'b0, gold_emit_left}
                == {1'b0, gold_reads_left} + {9'd0, gold_read_pending} + {9'd0, gold_word_valid});
        assert (gold_emit_left != 9'd0);
        assert (gold_reading == (gold_reads_left != 9'd0));
      end else begin
        assert (!gold_reading && !gold_read_pending && !gold_word_valid);
      end
      assert (!(gold_job_active && gold_draining));
      if (gold_phr_valid) begin
        assert (!gold_job_active && !gold_draining);
      end
      assert ($onehot0({gold_phr_valid, phr_delay}));
      assert ((later_delay & ~phr_delay) == 4'd0);
      if (phr_delay[0] || phr_delay[1] || phr_delay[2]) begin
        assert (!gold_draining && (!gold_job_active || gold_emit_left >= 9'd6));
      end
      if (phr_delay[0]) begin
        assert (!gold_read_pending && !gold_word_valid);
      end
      if (phr_delay[1]) begin
        assert (!gold_word_valid);
      end

      // Lemmas: before the first load, and after it until the packet ends
      if (!loaded) begin
        assert (later_delay == 4'd0);
        assert (!psdu_last_valid || changed);
      end
      if (!slot_passed && !first_slot) begin
        assert (!psdu_last_valid && psdu_last_step == 14'd0);
      end
      if (!slot_passed) begin
        assert (phr_delay[3] == 1'b0);
        assert (!loaded && gold_periodic_step == 14'd280 && !gold_periodic_request && !gold_final_request);
        assert (!gold_draining && !(gold_job_active && gold_job_kind != JOB_PHR));
        if ((gold_job_active && gold_job_kind == JOB_PHR) || gold_phr_valid || phr_delay != 4'd0) begin
          assert (write_count >= 14'd25 && !gold_phr_request);
        end
        if (gold_phr_valid || phr_delay != 4'd0) begin
          assert (!gold_job_active);
        end
      end
      if (loaded) begin
        assert (psdu_last_valid || clear);
        assert ((phr_delay & ~later_delay & 4'b0111) == 4'd0);
        if (!clear && (gold_phr_valid || (gold_job_active && gold_job_kind == JOB_PHR))) begin
          assert (gold_final_request);
        end
        if (later_delay != 4'd0) begin
          assert (gold_job_active);
        end
        if (!clear && !gold_final_request && !(gold_job_kind == JOB_FINAL && (gold_job_active || gold_draining))
            && !gold_decode_done) begin
          assert (later_delay == 4'd0 && !gold_phr_valid && !gold_phr_request);
          assert (!(gold_job_active && gold_job_kind == JOB_PHR));
          assert (write_count >= 14'd25 && write_count <= psdu_last_step);
        end
      end
    end
  end

endmodule
