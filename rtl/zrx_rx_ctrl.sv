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
  output logic        close_drop,
  output logic        capture_hit,
  output logic        decode_discard,
  output logic        phr_discard,
  output logic        phr_order_wait,
  output logic        octet_hold,
  output logic        packet_stop,
  output logic        close_dropped,
  input  logic        closing,
  input  logic        fifo_flush,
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
  logic        phr_end;
  logic        psdu_end;
  logic        progress_end;
  logic        abort;
  logic        packet_clear;
  logic        packet_started;
  logic        out_free;
  logic [1:0]  tail_count;
  logic        tail_done;
  logic        tail_capture;
  logic        tail_flushed;
  logic [31:0] tail_status;
  logic        tail_close;
  logic        tail_take;
  logic        tail_load;
  logic        second_active;
  logic        second_done;
  logic        second_take;
  logic        second_capture;
  logic        second_flushed;
  logic [31:0] second_status;
  logic        second_enable;
  logic        second_clock;
  logic        done_first;
  logic        done_second;
  logic        held_ahead;
  logic [1:0]  held_tails;
  logic        close_issue;
  logic [1:0]  order_ahead;
  logic        phr_result;
  logic [1:0]  phr_ahead;
  logic        front_close;
  logic [31:0] front_status;
  logic        close_wait;
  logic        front_now;
  logic        front_hold;
  logic        held_valid;
  logic        held_flushed;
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
  logic        front_flushed;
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

  // End the packet in progress on a PHR error, an empty PSDU or its last pulse
  assign length_zero  = (phr_length == 10'd0);
  assign phr_end      = packet_active & ~sop_q & phr_done & (phr_error | length_zero);
  assign psdu_end     = packet_active & ~sop_q & pulse_take & last_pulse;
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

  // Order the closes of ended packets: up to two decoding tails and one held close, in packet order.
  // A tail closes within 600 cycles of its last pulse, and a later packet's last pulse comes at least 324 cycles after
  // the previous one, so a third tail never forms.
  assign out_free     = ~close_valid & ~closing;
  assign tail_count   = {1'b0, tail_active} + {1'b0, second_active};
  assign done_first   = decode_done & tail_active & ~tail_done;
  assign done_second  = decode_done & tail_done & second_active;
  assign held_ahead   = held_valid & (held_tails == 2'd0);
  assign tail_close   = tail_active & (tail_done | done_first) & ~held_ahead & out_free;
  assign held_release = held_valid & (held_tails == 2'd0) & out_free;
  assign close_issue  = tail_close | held_release;
  assign front_close  = abort | phr_end;
  assign front_status = abort ? abort_status : end_status;
  assign close_wait   = tail_active | ~out_free;
  assign front_now    = front_close & ~close_wait & ~held_valid;
  assign front_hold   = front_close & ~front_now & (held_release | ~held_valid);
  assign octet_hold   = held_ahead;

  // Take a packet that reaches its last pulse as the first tail, or as the second behind a tail that stays
  assign tail_take   = psdu_end & (~tail_active | (tail_close & ~second_active));
  assign second_take = psdu_end & ~tail_take;
  assign tail_load   = tail_take | (tail_close & second_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_active   <= 1'b0;
      tail_done     <= 1'b0;
      second_active <= 1'b0;
      second_done   <= 1'b0;
      held_tails    <= '0;
    end else begin
      tail_active   <= tail_take | (tail_close ? second_active : tail_active);
      second_active <= second_take | (second_active & ~tail_close);
      if (tail_close) begin
        tail_done <= second_active & (second_done | done_second);
      end else begin
        tail_done <= tail_done | done_first;
      end
      if (second_take | tail_close) begin
        second_done <= 1'b0;
      end else begin
        second_done <= second_done | done_second;
      end
      if (front_hold) begin
        held_tails <= tail_count - {1'b0, tail_close};
      end else if (tail_close & (held_tails != 2'd0)) begin
        held_tails <= held_tails - 2'd1;
      end
    end
  end

  // Clock each tail's status only when a packet enters it
  assign tail_enable   = rst | tail_load;
  assign second_enable = rst | second_take;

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
    end else if (tail_take) begin
      tail_capture <= capture_packet;
      tail_status  <= end_status;
    end else begin
      tail_capture <= second_capture;
      tail_status  <= second_status;
    end
  end

  zrx_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    if (rst) begin
      second_capture <= 1'b0;
      second_status  <= '0;
    end else begin
      second_capture <= capture_packet;
      second_status  <= end_status;
    end
  end

  // Mark each packet that a FIFO flush finds in progress, decoding or waiting to close, so that it writes nothing more.
  // A packet whose SOP is accepted in the flush cycle is not marked.
  always_ff @(posedge clk) begin
    if (rst) begin
      front_flushed  <= 1'b0;
      tail_flushed   <= 1'b0;
      second_flushed <= 1'b0;
      held_flushed   <= 1'b0;
    end else begin
      if (sop_accept) begin
        front_flushed <= 1'b0;
      end else if (fifo_flush & packet_active) begin
        front_flushed <= 1'b1;
      end
      if (tail_load) begin
        tail_flushed <= (tail_take ? front_flushed : second_flushed) | fifo_flush;
      end else if (fifo_flush & tail_active) begin
        tail_flushed <= 1'b1;
      end
      if (second_take) begin
        second_flushed <= front_flushed | fifo_flush;
      end else if (fifo_flush & second_active) begin
        second_flushed <= 1'b1;
      end
      if (front_hold) begin
        held_flushed <= front_flushed | fifo_flush;
      end else if (fifo_flush & held_valid) begin
        held_flushed <= 1'b1;
      end
    end
  end

  // Discard the octets of a capture or a flushed packet, and its PHR word, as well as the PHR word of an aborted packet
  assign phr_result     = phr_done & packet_active & ~sop_q;
  assign decode_discard = (tail_active & ~tail_done) ? (tail_capture | tail_flushed)
                        : second_active ? (second_capture | second_flushed)
                        : (capture_packet | front_flushed);
  assign phr_discard    = capture_packet | front_flushed | ~phr_result;

  // Count the closes that must go out before the PHR word of the packet in progress, from its check on
  // A close issued in the cycle of the result still holds the word, since the output sees it a cycle later.
  assign order_ahead = tail_count + {1'b0, held_valid};
  assign phr_order_wait = phr_result ? (order_ahead != 2'd0) : (phr_ahead != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      phr_ahead <= '0;
    end else if (phr_result) begin
      phr_ahead <= order_ahead - {1'b0, close_issue};
    end else if (close_issue & (phr_ahead != 2'd0)) begin
      phr_ahead <= phr_ahead - 2'd1;
    end
  end

  // Issue a close when its turn comes. A close of the packet in progress that comes while an earlier one is open waits
  // in a holding register. A second one in that time is dropped and counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid    <= 1'b0;
      close_dropped <= 1'b0;
      close_valid   <= 1'b0;
      no_set_valid  <= 1'b0;
    end else begin
      held_valid    <= front_hold | (held_valid & ~held_release);
      close_dropped <= front_close & ~front_now & ~front_hold & ~front_flushed & ~fifo_flush;
      close_valid   <= close_issue | front_now;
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
      close_drop   <= 1'b0;
    end else if (tail_close) begin
      close_status <= tail_status;
      close_drop   <= tail_flushed | fifo_flush;
    end else if (front_now) begin
      close_status <= front_status;
      close_drop   <= front_flushed | fifo_flush;
    end else begin
      close_status <= held_status;
      close_drop   <= held_flushed | fifo_flush;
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
  assign capture_hit   = trigger_match & capture_packet & ~front_flushed & ~fifo_flush;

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
