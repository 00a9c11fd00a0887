// Channel-estimate port and bank states

module zrx_chest_if (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic             chest_valid,
  input  logic             chest_last,
  input  logic [63:0]      chest_data,
  output logic             chest_ready,
  output logic             chest_frame_error,
  output logic             estimate_done,
  output logic             estimate_end,
  output logic             end_bank,
  output logic [15:0]      side_cfo,
  output logic [15:0]      side_ref,
  output logic [1:0]       bank_full,
  input  logic             scan_take,
  input  logic             take_bank,
  input  logic             scan_release,
  input  logic             scan_read,
  input  logic             scan_bank,
  input  logic [7:0]       scan_address,
  output logic [1:0]       bank_enable,
  output logic [1:0]       bank_write,
  output logic [1:0][7:0]  bank_address,
  output logic [31:0]      bank_write_data
);

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_FILLING,
    BANK_FULL,
    BANK_SCANNING
  } bank_state_t;

  bank_state_t [1:0] bank_state;
  bank_state_t [1:0] bank_state_next;

  logic        accept;
  logic        take_beat;
  logic        final_beat;
  logic        early_last;
  logic        missing_last;
  logic        frame_error;
  logic        filling;
  logic        fill_bank;
  logic        start_bank;
  logic        beat_bank;
  logic [6:0]  beat_count;
  logic        discarding;
  logic        discarding_next;
  logic [15:0] side_field;
  logic [23:0] tap_even;
  logic [23:0] tap_odd;
  logic        write_even;
  logic        write_odd;
  logic        write_bank;
  logic [6:0]  write_beat;
  logic        ready_next;
  logic        ready;
  logic        beat_clock;
  logic        first_beat;
  logic        second_beat;
  logic        side_cfo_enable;
  logic        side_cfo_clock;
  logic        side_ref_enable;
  logic        side_ref_clock;

  // Close the port in the first cycle of a reset, before the flop has cleared
  assign chest_ready = ready & ~rst;

  // Classify the accepted beat
  assign accept       = chest_valid & chest_ready;
  assign take_beat    = accept & ~discarding;
  assign final_beat   = (beat_count == 7'd127);
  assign start_bank   = (bank_state[0] == BANK_FREE) ? 1'b0 : 1'b1;
  assign beat_bank    = filling ? fill_bank : start_bank;
  assign estimate_end = take_beat & final_beat & chest_last;
  assign early_last   = take_beat & ~final_beat & chest_last;
  assign missing_last = take_beat & final_beat & ~chest_last;
  assign frame_error  = early_last | missing_last;
  assign end_bank     = fill_bank;

  // Advance the bank states
  always_comb begin
    bank_state_next = bank_state;
    if (take_beat & ~filling) begin
      bank_state_next[start_bank] = BANK_FILLING;
    end
    if (estimate_end) begin
      bank_state_next[fill_bank] = BANK_FULL;
    end
    if (frame_error) begin
      bank_state_next[beat_bank] = BANK_FREE;
    end
    if (scan_take) begin
      bank_state_next[take_bank] = BANK_SCANNING;
    end
    if (scan_release) begin
      bank_state_next[scan_bank] = BANK_FREE;
    end
  end

  // Discard the beats after a missing last beat up to the next chest_last
  always_comb begin
    discarding_next = discarding;
    if (missing_last) begin
      discarding_next = 1'b1;
    end else if (accept & chest_last) begin
      discarding_next = 1'b0;
    end
  end

  // Offer the port while a bank is free or filling or beats are discarded, never twice in a row
  always_comb begin
    ready_next = discarding_next;
    for (int bank = 0; bank < 2; bank++) begin
      if ((bank_state_next[bank] == BANK_FREE) || (bank_state_next[bank] == BANK_FILLING)) begin
        ready_next = 1'b1;
      end
    end
    if (accept) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_state <= {BANK_FREE, BANK_FREE};
      discarding <= 1'b0;
      ready      <= 1'b0;
    end else begin
      bank_state <= bank_state_next;
      discarding <= discarding_next;
      ready      <= ready_next;
    end
  end

  // Flag the end of an estimate and a frame error
  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_done     <= 1'b0;
      chest_frame_error <= 1'b0;
    end else begin
      estimate_done     <= estimate_end;
      chest_frame_error <= frame_error;
    end
  end

  // Clock the beat count and the write data only on taken beats
  zrx_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst | take_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  // Count the beats of the estimate being filled
  always_ff @(posedge beat_clock) begin
    if (rst) begin
      filling    <= 1'b0;
      fill_bank  <= 1'b0;
      beat_count <= '0;
    end else begin
      filling    <= ~(final_beat | chest_last);
      fill_bank  <= beat_bank;
      beat_count <= chest_last ? 7'd0 : beat_count + 7'd1;
    end
  end

  // Hold the side fields of beats 0 and 1
  assign side_field  = {chest_data[63:60], chest_data[47:44], chest_data[31:28], chest_data[15:12]};
  assign first_beat  = take_beat & (beat_count == 7'd0);
  assign second_beat = take_beat & (beat_count == 7'd1);

  // Clock each side field only on its own beat
  assign side_cfo_enable = rst | first_beat;
  assign side_ref_enable = rst | second_beat;

  zrx_clock_gate u_side_cfo_gate (
    .clk         (clk),
    .enable      (side_cfo_enable),
    .test_enable (scan_en),
    .gated_clk   (side_cfo_clock)
  );

  zrx_clock_gate u_side_ref_gate (
    .clk         (clk),
    .enable      (side_ref_enable),
    .test_enable (scan_en),
    .gated_clk   (side_ref_clock)
  );

  always_ff @(posedge side_cfo_clock) begin
    if (rst) begin
      side_cfo <= '0;
    end else begin
      side_cfo <= side_field;
    end
  end

  always_ff @(posedge side_ref_clock) begin
    if (rst) begin
      side_ref <= '0;
    end else begin
      side_ref <= side_field;
    end
  end

  // Write the two taps of a beat in the next two cycles
  // A beat that ends an estimate in error is still written into its freed bank. That is harmless because the next
  // estimate in that bank writes every word before the bank completes.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_even <= 1'b0;
      write_odd  <= 1'b0;
    end else begin
      write_even <= take_beat;
      write_odd  <= write_even;
    end
  end

  always_ff @(posedge beat_clock) begin
    if (rst) begin
      write_bank <= 1'b0;
      write_beat <= '0;
      tap_even   <= '0;
      tap_odd    <= '0;
    end else begin
      write_bank <= beat_bank;
      write_beat <= beat_count;
      tap_even   <= {chest_data[27:16], chest_data[11:0]};
      tap_odd    <= {chest_data[59:48], chest_data[43:32]};
    end
  end

  assign bank_write_data = {8'd0, write_odd ? tap_odd : tap_even};

  // Share each bank between the writes and the allocator's reads
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank]   = (write_even | write_odd) & (write_bank == bank[0]);
      bank_enable[bank]  = bank_write[bank] | (scan_read & (scan_bank == bank[0]));
      bank_address[bank] = bank_write[bank] ? {write_beat, write_odd} : scan_address;
      bank_full[bank]    = (bank_state[bank] == BANK_FULL);
    end
  end

endmodule
