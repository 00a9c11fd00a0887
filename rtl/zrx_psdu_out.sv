// Decoder output packing

module zrx_psdu_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        packet_active,
  input  logic        tail_active,
  input  logic        packet_stop,
  output logic        closing,
  input  logic        phr_valid,
  input  logic        phr_error,
  input  logic [12:0] phr_header,
  input  logic        octet_valid,
  input  logic [7:0]  octet,
  output logic        octet_ready,
  input  logic        close_valid,
  input  logic [31:0] close_status,
  input  logic        close_drop,
  input  logic        no_set_valid,
  input  logic [31:0] no_set_status,
  input  logic        decode_discard,
  input  logic        phr_discard,
  input  logic        phr_order_wait,
  input  logic        octet_hold,
  input  logic        capture_hit,
  // Records keep only the upper bits of the NCO registers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] carrier_phase,
  input  logic [15:0] timing_fraction,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        comb_valid,
  input  logic        comb_on_time,
  input  logic [15:0] comb_i,
  input  logic [15:0] comb_q,
  input  logic [7:0]  replaced_count,
  input  logic        frame_error_seen,
  input  logic        close_dropped,
  output logic        status_taken,
  input  logic [6:0]  fifo_level,
  input  logic        fifo_flush,
  output logic        fifo_write,
  output logic [63:0] fifo_data
);

  localparam int         QUEUE_DEPTH   = 5;
  localparam logic [5:0] LAST_RECORD   = 6'd47;
  localparam logic [1:0] TAG_PHR       = 2'b00;
  localparam logic [1:0] TAG_DATA      = 2'b01;
  localparam logic [1:0] TAG_STATUS    = 2'b10;
  localparam logic [1:0] TAG_RECORD    = 2'b11;

  logic        write_q;
  logic [63:0] data_q;
  logic [7:0]  level_sum;
  logic        room_status;
  logic        room_data;
  logic        fifo_empty;

  logic        owner_open;
  logic        owner_overflow;
  logic [10:0] owner_octets;
  logic        owner_drop;
  logic        owner_headless;
  logic        discard;

  logic        phr_behind;
  logic        phr_take;
  logic        phr_wait;
  logic        phr_pending;
  logic [12:0] phr_held;

  logic        word_valid;
  logic        word_is_phr;
  logic [31:0] word_data;
  logic [2:0]  word_octets;
  logic [23:0] pack_data;
  logic [1:0]  pack_count;
  logic        octet_accept;

  logic        closing_valid;
  logic [31:0] closing_status;
  logic        closing_form;
  logic [31:0] formed_status;

  logic [31:0]            queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_ready;
  logic [QUEUE_DEPTH-1:0] queue_open;
  logic [QUEUE_DEPTH-1:0] queue_drop;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  tail_next;
  logic [2:0]  tail_after;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic        queue_full;
  logic        queue_ahead;
  logic        queue_block;
  logic        close_reserved;
  logic [2:0]  close_slot;
  logic        reserve_close;
  logic        close_kept;
  logic        close_lost;
  logic        no_set_held;
  logic [31:0] no_set_word;
  logic        no_set_kept;
  logic        no_set_lost;
  logic [2:0]  close_place;
  logic        head_ready;
  logic        head_drop;
  logic        skip_queue;
  logic        queue_pop;

  logic        capture_wait;
  logic        capture_running;
  logic [5:0]  record_count;
  logic [5:0]  record_count_now;
  logic [5:0]  stamp;
  logic [5:0]  stamp_now;
  logic        capture_stop;
  logic        capture_begin;
  logic        record_now;

  logic        send_record;
  logic        send_queue;
  logic        send_word;
  logic        lose_record;
  logic        lose_word;
  logic        word_blocked;
  logic [31:0] status_extra;
  logic [1:0]  status_lost;
  logic [2:0]  lost_words;
  logic [4:0]  lost_sum;
  logic [3:0]  lost_count;
  logic [3:0]  replaced_field;
  logic [63:0] record_word;

  logic        data_enable;
  logic        data_clock;
  logic        phr_enable;
  logic        phr_clock;
  logic        word_load;
  logic        word_enable;
  logic        word_clock;
  logic        pack_clear;
  logic        pack_enable;
  logic        pack_clock;
  logic        closing_enable;
  logic        closing_clock;
  logic        octets_enable;
  logic        octets_clock;
  logic        no_set_enable;
  logic        no_set_clock;

  // Keep one FIFO slot for a status word
  assign level_sum   = {1'b0, fifo_level} + {7'd0, write_q};
  assign room_status = (level_sum < 8'd64);
  assign room_data   = (level_sum < 8'd63);
  assign fifo_empty  = (fifo_level == 7'd0) & ~write_q;
  assign queue_empty = (queue_count == 3'd0);
  assign queue_full  = (queue_count == 3'(QUEUE_DEPTH));

  // Start the capture at the trigger or once the FIFO has drained and the previous packet has closed, then record every
  // cycle until the packet stops being in progress
  assign capture_stop     = packet_stop | fifo_flush;
  assign capture_begin    = (capture_hit | capture_wait) & fifo_empty & ~closing_valid & ~close_valid & queue_empty
                          & ~no_set_held & ~word_valid & ~phr_wait & ~phr_pending & ~owner_drop & ~fifo_flush
                          & ~tail_active;
  assign record_now       = (capture_running | capture_begin) & ~capture_stop;
  assign record_count_now = capture_begin ? 6'd0 : record_count;
  assign stamp_now        = capture_hit ? 6'd0 : stamp;
  assign record_word      = {TAG_RECORD, carrier_phase[23:11], timing_fraction[15:6], comb_valid & comb_on_time,
                             comb_i, comb_q, stamp_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_wait    <= 1'b0;
      capture_running <= 1'b0;
      record_count    <= '0;
      stamp           <= '0;
    end else begin
      stamp <= stamp_now + 6'd1;

      // Keep a trigger of the next packet that arrives with the close of the previous one
      if (capture_begin) begin
        capture_wait <= 1'b0;
      end else if (capture_hit) begin
        capture_wait <= 1'b1;
      end else if (capture_stop) begin
        capture_wait <= 1'b0;
      end

      if (capture_stop) begin
        capture_running <= 1'b0;
      end else if (record_now) begin
        capture_running <= (record_count_now != LAST_RECORD);
      end
      if (record_now) begin
        record_count <= record_count_now + 6'd1;
      end
    end
  end

  // Choose one word a cycle, a ready status word first, then a record, the PHR or data. A packet takes the output only
  // when no status word waits ahead of its own, a held no_set word included. A packet whose PHR word was lost drops its
  // data words too, since the PHR word becomes its header.
  assign head_ready   = queue_ready[queue_head];
  assign head_drop    = queue_drop[queue_head];
  assign queue_ahead  = close_reserved ? (close_slot != queue_head) : ~queue_empty;
  assign queue_block  = ~owner_open & (queue_ahead | (no_set_held & ~close_reserved));
  assign word_blocked = queue_block | record_now;
  assign send_queue   = ~queue_empty & head_ready & ~head_drop & ~owner_open & room_status & ~fifo_flush;
  assign skip_queue   = ~queue_empty & head_ready & head_drop;
  assign queue_pop    = send_queue | skip_queue;
  assign send_record  = record_now & ~queue_block & room_data;
  assign lose_record  = record_now & ~send_record;
  assign send_word    = word_valid & ~word_blocked & room_data & ~fifo_flush & (word_is_phr | ~owner_headless);
  assign lose_word    = word_valid & ~fifo_flush & (~room_data | (~word_is_phr & owner_headless));
  assign status_taken = send_queue;
  assign replaced_field = (replaced_count > 8'd15) ? 4'd15 : replaced_count[3:0];
  assign status_extra   = {16'd0, lost_count, replaced_field, frame_error_seen, 7'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= send_queue | send_record | send_word;
    end
  end

  // Clock the output word only in the cycles that write one
  assign data_enable = rst | send_queue | send_record | send_word;

  zrx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (rst) begin
      data_q <= '0;
    end else if (send_queue) begin
      data_q <= {TAG_STATUS, 30'd0, queue[queue_head] | status_extra};
    end else if (send_record) begin
      data_q <= record_word;
    end else begin
      data_q <= word_is_phr ? {TAG_PHR, 30'd0, word_data} : {TAG_DATA, 30'd0, word_data};
    end
  end

  // Drop the write of a cycle in which the FIFO is flushed
  assign fifo_write = write_q & ~fifo_flush;
  assign fifo_data  = data_q;

  // Take the PHR word and the octets of the packet, or discard them in a capture or a flushed packet.
  // A PHR word that comes while an earlier packet is still decoding or closing waits until that packet has closed, and
  // so do the octets of a tail behind a held close.
  assign discard      = owner_drop | decode_discard;
  assign phr_behind   = phr_order_wait | close_valid | closing_valid;
  assign phr_take     = phr_valid & ~phr_error & ~phr_discard;
  assign octet_ready  = discard | (~octet_hold & ~close_valid & ~closing_valid & ~phr_pending
                                   & ~((pack_count == 2'd3) & word_valid));
  assign octet_accept = octet_valid & octet_ready & ~discard;

  // Close the packet once its last word has gone
  assign closing      = closing_valid;
  assign closing_form  = closing_valid & ~word_valid & (pack_count == 2'd0) & ~phr_pending & ~fifo_flush;
  assign formed_status = closing_status | {5'd0, owner_octets, 11'd0, owner_overflow, 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      phr_wait      <= 1'b0;
      phr_pending   <= 1'b0;
      word_valid    <= 1'b0;
      closing_valid <= 1'b0;
    end else if (fifo_flush) begin
      phr_wait    <= 1'b0;
      phr_pending <= 1'b0;
      word_valid  <= 1'b0;
      if (close_valid) begin
        closing_valid <= 1'b1;
      end
    end else begin
      // Hold the PHR word behind an earlier packet, then until the word register is free
      if (phr_take & phr_behind) begin
        phr_wait <= 1'b1;
      end else if (~phr_behind) begin
        phr_wait <= 1'b0;
      end
      if ((phr_take | phr_wait) & ~phr_behind) begin
        phr_pending <= 1'b1;
      end else if (phr_pending & ~word_valid) begin
        phr_pending <= 1'b0;
      end

      // Mark the word register loaded or sent
      if (send_word | lose_word) begin
        word_valid <= 1'b0;
      end else if (word_load) begin
        word_valid <= 1'b1;
      end

      // Wait with the close until the last word has gone
      if (close_valid) begin
        closing_valid <= 1'b1;
      end else if (closing_form) begin
        closing_valid <= 1'b0;
      end
    end
  end

  // Clock the held PHR word only when a PHR is accepted
  assign phr_enable = rst | (phr_take & ~fifo_flush);

  zrx_clock_gate u_phr_gate (
    .clk         (clk),
    .enable      (phr_enable),
    .test_enable (scan_en),
    .gated_clk   (phr_clock)
  );

  always_ff @(posedge phr_clock) begin
    if (rst) begin
      phr_held <= '0;
    end else begin
      phr_held <= phr_header;
    end
  end

  // Load the word register with the PHR word, a padded last word or four octets
  // Each load finds the word register empty, so none of them meets a send or a loss of the held word.
  assign word_load   = (phr_pending & ~word_valid)
                     | (closing_valid & ~word_valid & (pack_count != 2'd0))
                     | (octet_accept & (pack_count == 2'd3));
  assign word_enable = rst | (word_load & ~fifo_flush);

  zrx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (rst) begin
      word_is_phr <= 1'b0;
      word_data   <= '0;
      word_octets <= '0;
    end else if (phr_pending & ~word_valid) begin
      word_is_phr <= 1'b1;
      word_data   <= {19'd0, phr_held};
      word_octets <= 3'd0;
    end else if (closing_valid & ~word_valid & (pack_count != 2'd0)) begin
      word_is_phr <= 1'b0;
      word_data   <= {8'd0, pack_data};
      word_octets <= {1'b0, pack_count};
    end else begin
      word_is_phr <= 1'b0;
      word_data   <= {octet, pack_data};
      word_octets <= 3'd4;
    end
  end

  // Pack the octets, the first in the low byte, and empty the pack when its word loads or the FIFO is flushed
  assign pack_clear  = (closing_valid & ~word_valid & (pack_count != 2'd0) & ~phr_pending)
                     | (octet_accept & (pack_count == 2'd3));
  assign pack_enable = rst | fifo_flush | pack_clear | octet_accept;

  zrx_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_enable),
    .test_enable (scan_en),
    .gated_clk   (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    if (rst | fifo_flush | pack_clear) begin
      pack_data  <= '0;
      pack_count <= '0;
    end else begin
      case (pack_count)
        2'd0:    pack_data[7:0]   <= octet;
        2'd1:    pack_data[15:8]  <= octet;
        default: pack_data[23:16] <= octet;
      endcase
      pack_count <= pack_count + 2'd1;
    end
  end

  // Clock the closing status only when a close arrives
  assign closing_enable = rst | close_valid;

  zrx_clock_gate u_closing_gate (
    .clk         (clk),
    .enable      (closing_enable),
    .test_enable (scan_en),
    .gated_clk   (closing_clock)
  );

  always_ff @(posedge closing_clock) begin
    if (rst) begin
      closing_status <= '0;
    end else begin
      closing_status <= close_status;
    end
  end

  // Track what the packet owning the output has written
  always_ff @(posedge clk) begin
    if (rst) begin
      owner_open     <= 1'b0;
      owner_overflow <= 1'b0;
      owner_drop     <= 1'b0;
      owner_headless <= 1'b0;
    end else if (closing_form) begin
      owner_open     <= 1'b0;
      owner_overflow <= 1'b0;
      owner_drop     <= 1'b0;
      owner_headless <= 1'b0;
    end else begin
      if (send_word | send_record) begin
        owner_open <= 1'b1;
      end
      if (lose_word | lose_record) begin
        owner_overflow <= 1'b1;
      end
      if (lose_word & word_is_phr) begin
        owner_headless <= 1'b1;
      end
      if ((fifo_flush & (packet_active | tail_active | closing_valid | close_valid | owner_open))
          | (close_valid & close_drop)) begin
        owner_drop <= 1'b1;
      end
    end
  end

  // Count the packet's octets, clocked only when a word is sent or the packet closes
  assign octets_enable = rst | closing_form | send_word;

  zrx_clock_gate u_octets_gate (
    .clk         (clk),
    .enable      (octets_enable),
    .test_enable (scan_en),
    .gated_clk   (octets_clock)
  );

  always_ff @(posedge octets_clock) begin
    if (rst | closing_form) begin
      owner_octets <= '0;
    end else begin
      owner_octets <= owner_octets + {8'd0, word_octets};
    end
  end

  // Reserve the place of a packet's status word when the packet ends or writes its first word
  // A close whose place was lost, or whose packet the flush drops, reserves none when its packet writes later.
  assign reserve_close = ~close_reserved & ~owner_drop & ~fifo_flush & ~(close_valid & close_drop)
                       & (close_valid | (~owner_open & ~closing_valid & (send_word | send_record)));
  assign close_kept    = reserve_close & (no_set_kept ? (queue_count < 3'(QUEUE_DEPTH - 1)) : ~queue_full);
  assign close_lost    = reserve_close & ~close_kept;

  // Queue a no_set word one cycle after it arrives, behind a close of its own cycle and ahead of a later one
  // The register keeps the queue's data writes off the path from the FIFO level through send_word.
  assign no_set_kept = no_set_held & ~queue_full;
  assign no_set_lost = no_set_held & queue_full;
  assign tail_next   = (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
  assign tail_after  = (tail_next == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : tail_next + 3'd1;
  assign close_place = no_set_kept ? tail_next : queue_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      no_set_held    <= 1'b0;
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      close_reserved <= 1'b0;
      close_slot     <= '0;
      queue_ready    <= '0;
      queue_open     <= '0;
      queue_drop     <= '0;
    end else begin
      no_set_held <= no_set_valid;

      // Keep the reserved place until the status word has formed
      if (close_kept) begin
        close_reserved <= 1'b1;
        close_slot     <= close_place;
      end else if (closing_form) begin
        close_reserved <= 1'b0;
      end

      // Write a no_set word, and a packet's status word into its reserved place
      // A place whose packet owned the output is dropped on a flush, since the fabric side closed that packet.
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (no_set_kept & (queue_tail == 3'(k))) begin
          queue_ready[k] <= 1'b1;
          queue_open[k]  <= 1'b0;
          queue_drop[k]  <= 1'b0;
        end else if (close_kept & (close_place == 3'(k))) begin
          queue_ready[k] <= 1'b0;
          queue_open[k]  <= 1'b0;
          queue_drop[k]  <= 1'b0;
        end else if (closing_form & close_reserved & (close_slot == 3'(k))) begin
          queue_ready[k] <= 1'b1;
          queue_open[k]  <= owner_open;
          queue_drop[k]  <= owner_drop;
        end else if (fifo_flush & queue_open[k]) begin
          queue_drop[k] <= 1'b1;
        end
      end

      // Move the pointers, a dropped place leaving without a write
      if (close_kept & no_set_kept) begin
        queue_tail <= tail_after;
      end else if (close_kept | no_set_kept) begin
        queue_tail <= tail_next;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + {2'd0, close_kept} + {2'd0, no_set_kept} - {2'd0, queue_pop};
    end
  end

  // Clock the held no_set word only when one arrives
  assign no_set_enable = rst | no_set_valid;

  zrx_clock_gate u_no_set_gate (
    .clk         (clk),
    .enable      (no_set_enable),
    .test_enable (scan_en),
    .gated_clk   (no_set_clock)
  );

  always_ff @(posedge no_set_clock) begin
    if (rst) begin
      no_set_word <= '0;
    end else begin
      no_set_word <= no_set_status;
    end
  end

  // Write each queue word behind its own gate
  // A reserving close and a forming status word never meet, since a place is reserved only while none is held.
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_slot
    logic        slot_enable;
    logic        slot_clock;
    logic [31:0] slot_word;

    assign slot_enable = rst | (no_set_kept & (queue_tail == 3'(k)))
                       | (closing_form & close_reserved & (close_slot == 3'(k)));

    zrx_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (rst) begin
        slot_word <= '0;
      end else if (no_set_kept & (queue_tail == 3'(k))) begin
        slot_word <= no_set_word;
      end else begin
        slot_word <= formed_status;
      end
    end

    assign queue[k] = slot_word;
  end

  // Count the status words that find the queue full or the core's holding register taken, for the next status word
  // written
  assign status_lost = {1'b0, close_lost} + {1'b0, no_set_lost};
  assign lost_words  = {1'b0, status_lost} + {2'd0, close_dropped};
  assign lost_sum    = {1'b0, lost_count} + {2'd0, lost_words};

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_count <= '0;
    end else if (status_taken) begin
      lost_count <= {1'b0, lost_words};
    end else if (lost_sum > 5'd15) begin
      lost_count <= 4'd15;
    end else begin
      lost_count <= lost_sum[3:0];
    end
  end

endmodule
