// Receive packet control

module zrx_rx_ctrl (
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
  input  logic        cfg_rx_enable,
  input  logic        cfg_capture_arm,
  input  logic [4:0]  cfg_burst_length,
  input  logic [15:0] cfg_capture_trigger,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        comb_valid,
  input  logic        comb_on_time,
  input  logic        comb_sop,
  output logic        pulse_take,
  output logic        pulse_first,
  output logic        burst_first,
  output logic        burst_last,
  output logic        bit_second,
  output logic        decoder_clear,
  output logic        decoder_restart,
  output logic        jobs_clear,
  output logic        decode_hold,
  output logic        psdu_last_valid,
  output logic [13:0] psdu_last_step,
  input  logic        phr_done,
  input  logic        phr_error,
  input  logic        phr_corrected,
  input  logic [9:0]  phr_length,
  input  logic        decode_done,
  output logic        close_valid,
  output logic [31:0] close_status,
  output logic        no_set_valid,
  output logic [31:0] no_set_status,
  output logic        capture_hit,
  output logic        decode_capture,
  output logic        packet_stop,
  output logic        close_dropped,
  input  logic        closing,
  output logic        tail_active,
  input  logic        status_taken,
  output logic [7:0]  replaced_count,
  output logic        frame_error_seen
);

  logic        sop_skip;
  logic        sop_q;
  logic        row_sop;
  logic [3:0]  rows_pending;
  logic        own_row;
  logic        receiving;
  logic [4:0]  burst_end;
  logic [4:0]  burst_position;
  logic        half;
  logic [13:0] step;
  logic        last_pulse;
  logic        length_zero;
  logic        last_passed;
  logic        phr_end;
  logic        psdu_end;
  logic        progress_end;
  logic        abort;
  logic        packet_clear;
  logic        packet_started;
  logic        tail_capture;
  logic [31:0] tail_status;
  logic        tail_close;
  logic        front_close;
  logic [31:0] front_status;
  logic        close_wait;
  logic        front_now;
  logic        front_hold;
  logic        held_valid;
  logic [31:0] held_status;
  logic        held_release;
  logic        tail_enable;
  logic        tail_clock;
  logic        held_enable;
  logic        held_clock;
  logic        close_enable;
  logic        close_clock;
  logic        no_set_enable;
  logic        no_set_clock;
  logic [4:0]  packet_number;
  logic        corrected_seen;
  logic        capture_armed;
  logic        capture_packet;
  logic [31:0] abort_status;
  logic [31:0] end_status;
  logic        trigger_start;
  logic        trigger_counting;
  logic [15:0] sample_index;
  logic [15:0] index_now;
  logic        trigger_match;
  logic        length_enable;
  logic        length_clock;

  // Accept or skip a SOP at the port
  assign sop_accept = early_sop & cfg_rx_enable & set_staged;
  assign set_take   = sop_accept;
  assign sop_skip   = early_sop & cfg_rx_enable & ~set_staged;

  // Find the SOP row of the current packet behind those of aborted ones
  assign row_sop = comb_valid & comb_sop;
  assign own_row = row_sop & (rows_pending == 4'd1) & ~sop_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_pending <= '0;
      sop_q        <= 1'b0;
    end else begin
      sop_q <= sop_accept;
      if (sop_accept & ~row_sop) begin
        rows_pending <= rows_pending + 4'd1;
      end else if (~sop_accept & row_sop & (rows_pending != 4'd0)) begin
        rows_pending <= rows_pending - 4'd1;
      end
    end
  end

  // Mark the pulses of the packet.
  // loop_enable drops in the SOP cycle itself, because the loops clear at that edge.
  assign loop_enable = ~sop_accept & (own_row | receiving);
  assign pulse_take  = comb_valid & comb_on_time & loop_enable;
  assign pulse_first = own_row;
  assign burst_first = (burst_position == 5'd0);
  assign burst_last  = (burst_position == burst_end);
  assign bit_second  = half;
  assign last_pulse  = psdu_last_valid & (step == psdu_last_step) & half & burst_last;

  // A packet tracks from the edge at which its SOP is accepted until loop tracking ends for it
  assign tracking = receiving | (rows_pending != 4'd0);

  // End the packet in progress on a PHR error, an empty PSDU or its last pulse.
  // A PHR check that comes after the last pulse, behind the previous packet's decoding, ends it at once.
  assign length_zero  = (phr_length == 10'd0);
  assign last_passed  = psdu_last_valid & (step > psdu_last_step);
  assign phr_end      = packet_active & ~sop_q & phr_done & (phr_error | length_zero);
  assign psdu_end     = packet_active & ~sop_q & ((pulse_take & last_pulse) | last_passed);
  assign progress_end = phr_end | psdu_end;
  assign abort        = sop_accept & packet_active & ~progress_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active  <= 1'b0;
      receiving      <= 1'b0;
      packet_clear   <= 1'b0;
      packet_started <= 1'b0;
      packet_stop    <= 1'b0;
    end else begin
      packet_active  <= sop_accept | (packet_active & ~progress_end);
      receiving      <= ~sop_accept & ~progress_end & (own_row | receiving);
      packet_clear   <= sop_accept;
      packet_started <= ~sop_accept & (own_row | packet_started);
      packet_stop    <= abort | progress_end;
    end
  end

  // Restart the decoder front at the first pulse of a packet, and clear it when a started packet is aborted.
  // The previous packet's last steps have left the despreader and the ACS by the first pulse, so its decoding goes on.
  always_ff @(posedge clk) begin
    if (rst) begin
      decoder_clear   <= 1'b0;
      decoder_restart <= 1'b0;
      jobs_clear      <= 1'b0;
    end else begin
      decoder_clear   <= abort & packet_started;
      decoder_restart <= own_row;
      jobs_clear      <= abort & packet_started & ~tail_active;
    end
  end

  // Count pulses into bursts, coded bits and trellis steps
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_end      <= '0;
      burst_position <= '0;
      half           <= 1'b0;
      step           <= '0;
    end else begin
      burst_end <= cfg_burst_length - 5'd1;
      if (packet_clear) begin
        burst_position <= '0;
        half           <= 1'b0;
        step           <= '0;
      end else if (pulse_take) begin
        if (burst_last) begin
          burst_position <= '0;
          half           <= ~half;
          if (half) begin
            step <= step + 14'd1;
          end
        end else begin
          burst_position <= burst_position + 5'd1;
        end
      end
    end
  end

  // Take the PSDU length from the checked PHR, clocked only at a clear or a check result
  assign length_enable = rst | packet_clear | (phr_done & packet_active & ~sop_q);

  zrx_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_enable),
    .test_enable (scan_en),
    .gated_clk   (length_clock)
  );

  always_ff @(posedge length_clock) begin
    if (rst) begin
      psdu_last_valid <= 1'b0;
      psdu_last_step  <= '0;
      corrected_seen  <= 1'b0;
    end else if (packet_clear) begin
      psdu_last_valid <= 1'b0;
      psdu_last_step  <= '0;
      corrected_seen  <= 1'b0;
    end else begin
      psdu_last_valid <= ~phr_error & ~length_zero;
      psdu_last_step  <= 14'd30 + {1'b0, phr_length, 3'd0};
      corrected_seen  <= phr_corrected;
    end
  end

  // Number the packets and arm the capture for the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_number  <= '0;
      capture_armed  <= 1'b0;
      capture_packet <= 1'b0;
    end else begin
      if (sop_accept) begin
        packet_number  <= packet_number + 5'd1;
        capture_packet <= capture_armed;
      end
      capture_armed <= cfg_capture_arm | (capture_armed & ~sop_accept);
    end
  end

  // Form the status words of an abort and of a packet that ends with its PHR
  assign abort_status = {packet_number, 11'd0, 8'd0, 1'b0, capture_packet, 3'b000, 1'b1, 1'b0, corrected_seen};
  assign end_status   = {packet_number, 11'd0, 8'd0, 1'b0, capture_packet, 3'b000, 1'b0, phr_done & phr_error,
                         phr_done ? (phr_corrected & ~phr_error) : corrected_seen};

  // Keep a packet with a PSDU as the decoding tail from its last pulse until its last octet has left
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_active <= 1'b0;
    end else begin
      tail_active <= psdu_end | (tail_active & ~decode_done);
    end
  end

  // Clock the tail's status only when a packet becomes the tail
  assign tail_enable = rst | psdu_end;

  zrx_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    if (rst) begin
      tail_capture <= 1'b0;
      tail_status  <= '0;
    end else begin
      tail_capture <= capture_packet;
      tail_status  <= end_status;
    end
  end

  assign decode_capture = tail_active ? tail_capture : capture_packet;

  // Close the tail first. A close of the packet in progress that comes while the tail or its close is still open waits
  // in a holding register, so that status words leave in packet order. A second one in that time is dropped and counted.
  assign tail_close   = tail_active & decode_done;
  assign front_close  = abort | phr_end;
  assign front_status = abort ? abort_status : end_status;
  assign close_wait   = tail_active | close_valid | closing;
  assign held_release = held_valid & ~close_wait;
  assign front_now    = front_close & ~close_wait & ~held_valid;
  assign front_hold   = front_close & ~front_now & (held_release | ~held_valid);
  assign decode_hold  = close_wait | held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid    <= 1'b0;
      close_dropped <= 1'b0;
      close_valid   <= 1'b0;
      no_set_valid  <= 1'b0;
    end else begin
      held_valid    <= front_hold | (held_valid & ~held_release);
      close_dropped <= front_close & ~front_now & ~front_hold;
      close_valid   <= tail_close | front_now | held_release;
      no_set_valid  <= sop_skip;
    end
  end

  // Clock the held close only when a close is held
  assign held_enable = rst | front_hold;

  zrx_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (rst) begin
      held_status <= '0;
    end else begin
      held_status <= front_status;
    end
  end

  // Clock the close status only when a close goes out
  assign close_enable = rst | tail_close | front_now | held_release;

  zrx_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_enable),
    .test_enable (scan_en),
    .gated_clk   (close_clock)
  );

  always_ff @(posedge close_clock) begin
    if (rst) begin
      close_status <= '0;
    end else if (tail_close) begin
      close_status <= tail_status;
    end else if (front_now) begin
      close_status <= front_status;
    end else begin
      close_status <= held_status;
    end
  end

  // Clock the no_set status only at a skipped SOP
  assign no_set_enable = rst | sop_skip;

  zrx_clock_gate u_no_set_gate (
    .clk         (clk),
    .enable      (no_set_enable),
    .test_enable (scan_en),
    .gated_clk   (no_set_clock)
  );

  always_ff @(posedge no_set_clock) begin
    if (rst) begin
      no_set_status <= '0;
    end else begin
      no_set_status <= {packet_number, 11'd0, 8'd0, 4'b0000, 1'b1, 3'b000};
    end
  end

  // Count valid samples from the SOP sample to the capture trigger
  assign trigger_start = sop_q & in_valid & in_sop;
  assign index_now     = trigger_start ? 16'd0 : sample_index;
  assign trigger_match = in_valid & (trigger_start | trigger_counting) & (index_now == cfg_capture_trigger);
  assign capture_hit   = trigger_match & capture_packet;

  // Open the timing loop once 77 valid samples from the SOP sample on have entered S0 when a pulse row is at the
  // combiner output (row 64 at full rate, 13 cycles behind S0), so that every finger reads rows from the SOP row on.
  // After the PHR check the count may wrap, and the loop stays open.
  assign timing_open = (sample_index >= 16'd77) | psdu_last_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_counting <= 1'b0;
      sample_index     <= '0;
    end else begin
      trigger_counting <= (trigger_start | trigger_counting) & ~trigger_match & ~progress_end & ~sop_accept;
      if (in_valid) begin
        sample_index <= index_now + 16'd1;
      end
    end
  end

  // Gather replaced sets and framing errors for the next status word
  always_ff @(posedge clk) begin
    if (rst) begin
      replaced_count   <= '0;
      frame_error_seen <= 1'b0;
    end else begin
      if (status_taken) begin
        replaced_count <= {7'd0, set_replaced};
      end else if (set_replaced & (replaced_count != 8'hff)) begin
        replaced_count <= replaced_count + 8'd1;
      end
      frame_error_seen <= chest_frame_error | (frame_error_seen & ~status_taken);
    end
  end

endmodule
