// Decoder output packing

module zrx_psdu_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        packet_active,
  input  logic        phr_valid,
  input  logic        phr_error,
  input  logic [12:0] phr_header,
  input  logic        octet_valid,
  input  logic [7:0]  octet,
  output logic        octet_ready,
  input  logic        close_valid,
  input  logic [31:0] close_status,
  input  logic        no_set_valid,
  input  logic [31:0] no_set_status,
  input  logic        capture_packet,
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

  logic        phr_pending;
  logic [12:0] phr_held;
  logic        phr_accept;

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
  logic [4:0]  lost_sum;
  logic [3:0]  lost_count;
  logic [3:0]  replaced_field;
  logic [63:0] record_word;

  // Keep one FIFO slot for a status word
  assign level_sum   = {1'b0, fifo_level} + {7'd0, write_q};
  assign room_status = (level_sum < 8'd64);
  assign room_data   = (level_sum < 8'd63);
  assign fifo_empty  = (fifo_level == 7'd0) & ~write_q;
  assign queue_empty = (queue_count == 3'd0);
  assign queue_full  = (queue_count == 3'(QUEUE_DEPTH));

  // Start the capture at the trigger or once the FIFO has drained, then record every cycle
  assign capture_stop     = close_valid | fifo_flush;
  assign capture_begin    = (capture_hit | capture_wait) & fifo_empty & ~closing_valid & ~close_valid & queue_empty
                          & ~no_set_held & ~word_valid & ~phr_pending & ~owner_drop & ~fifo_flush;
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
      data_q  <= '0;
    end else begin
      write_q <= send_queue | send_record | send_word;
      if (send_queue) begin
        data_q <= {TAG_STATUS, 30'd0, queue[queue_head] | status_extra};
      end else if (send_record) begin
        data_q <= record_word;
      end else if (send_word) begin
        data_q <= word_is_phr ? {TAG_PHR, 30'd0, word_data} : {TAG_DATA, 30'd0, word_data};
      end
    end
  end

  // Drop the write of a cycle in which the FIFO is flushed
  assign fifo_write = write_q & ~fifo_flush;
  assign fifo_data  = data_q;

  // Take the PHR word and the octets of the packet, or discard them in a capture or a flushed packet
  assign discard      = owner_drop | capture_packet;
  assign phr_accept   = phr_valid & ~phr_error & ~close_valid & ~closing_valid & ~discard;
  assign octet_ready  = discard | (~close_valid & ~closing_valid & ~phr_pending & ~((pack_count == 2'd3) & word_valid));
  assign octet_accept = octet_valid & octet_ready & ~discard;

  // Close the packet once its last word has gone
  assign closing_form  = closing_valid & ~word_valid & (pack_count == 2'd0) & ~phr_pending & ~fifo_flush;
  assign formed_status = closing_status | {5'd0, owner_octets, 11'd0, owner_overflow, 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      phr_pending    <= 1'b0;
      phr_held       <= '0;
      word_valid     <= 1'b0;
      word_is_phr    <= 1'b0;
      word_data      <= '0;
      word_octets    <= '0;
      pack_data      <= '0;
      pack_count     <= '0;
      closing_valid  <= 1'b0;
      closing_status <= '0;
    end else if (fifo_flush) begin
      phr_pending <= 1'b0;
      word_valid  <= 1'b0;
      pack_data   <= '0;
      pack_count  <= '0;
      if (close_valid) begin
        closing_valid  <= 1'b1;
        closing_status <= close_status;
      end
    end else begin
      // Hold the PHR word until the word register is free
      if (phr_accept) begin
        phr_pending <= 1'b1;
        phr_held    <= phr_header;
      end else if (phr_pending & ~word_valid) begin
        phr_pending <= 1'b0;
      end

      // Load the word register with the PHR word, a padded last word or four octets
      if (send_word | lose_word) begin
        word_valid <= 1'b0;
      end else if (phr_pending & ~word_valid) begin
        word_valid  <= 1'b1;
        word_is_phr <= 1'b1;
        word_data   <= {19'd0, phr_held};
        word_octets <= 3'd0;
      end else if (closing_valid & ~word_valid & (pack_count != 2'd0)) begin
        word_valid  <= 1'b1;
        word_is_phr <= 1'b0;
        word_data   <= {8'd0, pack_data};
        word_octets <= {1'b0, pack_count};
        pack_data   <= '0;
        pack_count  <= '0;
      end else if (octet_accept & (pack_count == 2'd3)) begin
        word_valid  <= 1'b1;
        word_is_phr <= 1'b0;
        word_data   <= {octet, pack_data};
        word_octets <= 3'd4;
        pack_data   <= '0;
        pack_count  <= '0;
      end

      // Pack the octets, the first in the low byte
      if (octet_accept & (pack_count != 2'd3)) begin
        case (pack_count)
          2'd0:    pack_data[7:0]   <= octet;
          2'd1:    pack_data[15:8]  <= octet;
          default: pack_data[23:16] <= octet;
        endcase
        pack_count <= pack_count + 2'd1;
      end

      // Wait with the close until the last word has gone
      if (close_valid) begin
        closing_valid  <= 1'b1;
        closing_status <= close_status;
      end else if (closing_form) begin
        closing_valid <= 1'b0;
      end
    end
  end

  // Track what the packet owning the output has written
  always_ff @(posedge clk) begin
    if (rst) begin
      owner_open     <= 1'b0;
      owner_overflow <= 1'b0;
      owner_octets   <= '0;
      owner_drop     <= 1'b0;
      owner_headless <= 1'b0;
    end else if (closing_form) begin
      owner_open     <= 1'b0;
      owner_overflow <= 1'b0;
      owner_octets   <= '0;
      owner_drop     <= 1'b0;
      owner_headless <= 1'b0;
    end else begin
      if (send_word | send_record) begin
        owner_open <= 1'b1;
      end
      if (send_word) begin
        owner_octets <= owner_octets + {8'd0, word_octets};
      end
      if (lose_word | lose_record) begin
        owner_overflow <= 1'b1;
      end
      if (lose_word & word_is_phr) begin
        owner_headless <= 1'b1;
      end
      if (fifo_flush & (packet_active | closing_valid | close_valid | owner_open)) begin
        owner_drop <= 1'b1;
      end
    end
  end

  // Reserve the place of a packet's status word when the packet ends or writes its first word
  // A close whose place was lost, or whose packet the flush drops, reserves none when its packet writes later.
  assign reserve_close = ~close_reserved & ~owner_drop & ~fifo_flush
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
      no_set_word    <= '0;
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      close_reserved <= 1'b0;
      close_slot     <= '0;
      queue_ready    <= '0;
      queue_open     <= '0;
      queue_drop     <= '0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queue[k] <= '0;
      end
    end else begin
      no_set_held <= no_set_valid;
      if (no_set_valid) begin
        no_set_word <= no_set_status;
      end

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
          queue[k]       <= no_set_word;
          queue_ready[k] <= 1'b1;
          queue_open[k]  <= 1'b0;
          queue_drop[k]  <= 1'b0;
        end else if (close_kept & (close_place == 3'(k))) begin
          queue_ready[k] <= 1'b0;
          queue_open[k]  <= 1'b0;
          queue_drop[k]  <= 1'b0;
        end else if (closing_form & close_reserved & (close_slot == 3'(k))) begin
          queue[k]       <= formed_status;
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

  // Count the status words that find the queue full, for the next status word written
  assign status_lost = {1'b0, close_lost} + {1'b0, no_set_lost};
  assign lost_sum    = {1'b0, lost_count} + {3'd0, status_lost};

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_count <= '0;
    end else if (status_taken) begin
      lost_count <= {2'd0, status_lost};
    end else if (lost_sum > 5'd15) begin
      lost_count <= 4'd15;
    end else begin
      lost_count <= lost_sum[3:0];
    end
  end

endmodule
