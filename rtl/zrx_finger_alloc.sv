// Finger allocation from a channel estimate

module zrx_finger_alloc #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         rst,
  input  logic                         estimate_done,
  input  logic [1:0]                   bank_full,
  output logic                         scan_take,
  output logic                         take_bank,
  output logic                         scan_release,
  output logic                         scan_read,
  output logic                         scan_bank,
  output logic [7:0]                   scan_address,
  input  logic [23:0]                  bank0_read_data,
  input  logic [23:0]                  bank1_read_data,
  input  logic [3:0]                   cfg_finger_count,
  input  logic                         set_take,
  output logic                         set_staged,
  output logic                         set_replaced,
  output logic                         set_stage,
  output logic                         set_building,
  output logic                         stage_bank,
  output logic [NUM_FINGERS-1:0][5:0]  set_delay,
  output logic [NUM_FINGERS-1:0][11:0] set_tap_i,
  output logic [NUM_FINGERS-1:0][11:0] set_tap_q
);

  // The set is staged this many cycles after the reference cycle
  localparam logic [8:0] STAGE_CYCLE = 9'd399;
  localparam int         ENTRY_BITS  = $clog2(NUM_FINGERS);

  typedef enum logic [1:0] {
    READ_SCAN,
    READ_WINDOW,
    READ_TAP
  } read_kind_t;

  // Schedule
  logic       busy;
  logic       free_now;
  logic [8:0] schedule;
  logic       stage;
  logic       restart;
  logic       start_idle;
  logic       schedule_enable;
  logic       schedule_clock;

  // Read issue
  read_kind_t read_kind;
  logic [7:0] read_count;
  logic       read_final;
  logic       read_start;
  logic       read_enable;
  logic       read_clock;
  logic [ENTRY_BITS-1:0] next_entry;

  // Pipeline tags and data
  logic       tag_valid  [5];
  read_kind_t tag_kind   [5];
  logic       tag_last   [5];
  logic [7:0] tag_count  [5];

  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;
  logic signed [5:0]  high_i;
  logic signed [5:0]  high_q;
  logic        [5:0]  low_i;
  logic        [5:0]  low_q;
  logic signed [11:0] high_high_i;
  logic signed [11:0] high_high_q;
  logic signed [11:0] high_low_i;
  logic signed [11:0] high_low_q;
  logic        [11:0] low_low_i;
  logic        [11:0] low_low_q;
  logic        [11:0] part_high_i;
  logic        [11:0] part_high_q;
  logic signed [11:0] part_cross_i;
  logic signed [11:0] part_cross_q;
  logic        [11:0] part_low_i;
  logic        [11:0] part_low_q;
  logic        [23:0] square_i;
  logic        [23:0] square_q;
  logic        [23:0] magnitude;

  // Search state
  logic [23:0] best_magnitude;
  logic [7:0]  best_index;
  logic [7:0]  window;
  logic [7:0]  window_next;
  logic        window_go;
  logic        taps_go;
  logic        finish_go;
  logic        finished;
  logic        scan_tap;
  logic        window_tap;
  logic        kept_tap;
  logic        best_enable;
  logic        best_clock;
  logic        entry_enable;
  logic        entry_clock;

  logic [NUM_FINGERS-1:0]        entry_used;
  logic [NUM_FINGERS-1:0][23:0]  entry_value;
  logic [NUM_FINGERS-1:0][5:0]   entry_offset;
  logic [NUM_FINGERS-1:0]        entry_greater;

  // Final set
  logic [3:0]             kept_count;
  logic [NUM_FINGERS-1:0] kept_next;
  logic [NUM_FINGERS-1:0] kept;
  logic [5:0]             newest_next;
  logic [5:0]             newest;
  logic                   newest_delay_zero;
  logic                   kept_enable;
  logic                   kept_clock;
  logic                   set_enable;
  logic                   set_clock;

  // Start, stage and restart
  assign stage        = busy & (schedule == STAGE_CYCLE);
  assign restart      = stage & bank_full[~scan_bank];
  assign start_idle   = ~busy & (|bank_full);
  assign scan_take    = restart | start_idle;
  assign take_bank    = restart ? ~scan_bank : ~bank_full[0];
  assign scan_release = stage;
  assign set_stage    = stage;
  assign stage_bank   = scan_bank;
  assign set_building = busy;

  // Note a stage that starts no scan
  always_ff @(posedge clk) begin
    if (rst) begin
      free_now <= 1'b0;
    end else begin
      free_now <= stage & ~restart;
    end
  end

  // Clock the schedule while busy, on a take and in reset
  // A take outside busy needs a full bank, so the bank states stand in for scan_take and keep the enable short.
  assign schedule_enable = rst | busy | bank_full[0] | bank_full[1];

  zrx_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (schedule_enable),
    .test_enable (scan_en),
    .gated_clk   (schedule_clock)
  );

  // Count the cycles since the reference cycle. A scan that follows a busy
  // allocator counts from the first free cycle, one that follows a beat from
  // the cycle of that beat.
  always_ff @(posedge schedule_clock) begin
    if (rst) begin
      busy      <= 1'b0;
      schedule  <= '0;
      scan_bank <= 1'b0;
    end else begin
      if (scan_take) begin
        busy      <= 1'b1;
        scan_bank <= take_bank;
        if (restart | ~estimate_done) begin
          schedule <= 9'd0;
        end else if (free_now) begin
          schedule <= 9'd1;
        end else begin
          schedule <= 9'd2;
        end
      end else if (stage) begin
        busy <= 1'b0;
      end else if (busy) begin
        schedule <= schedule + 9'd1;
      end
    end
  end

  // Place the window around the strongest tap
  always_comb begin
    if (best_index < 8'd16) begin
      window_next = 8'd0;
    end else if (best_index > 8'd208) begin
      window_next = 8'd192;
    end else begin
      window_next = best_index - 8'd16;
    end
  end

  // Point the next tap read at the following entry, kept inside the table after the last one
  assign next_entry = (read_count + 8'd1 < 8'(NUM_FINGERS)) ? ENTRY_BITS'(read_count + 8'd1) : '0;

  // Issue the reads: all taps, then the window, then the kept taps
  assign read_final = (read_kind == READ_SCAN)   ? (read_count == 8'd255) :
                      (read_kind == READ_WINDOW) ? (read_count == 8'd63) :
                                                   (read_count == 8'(NUM_FINGERS - 1));

  // Start the scan two cycles after the reference cycle
  assign read_start = busy & (schedule == 9'd2);

  // Clock the read issue only on a take, a start, a phase change or a read
  assign read_enable = rst | scan_take | read_start | window_go | taps_go | scan_read;

  zrx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst | scan_take) begin
      scan_read    <= 1'b0;
      scan_address <= '0;
      read_kind    <= READ_SCAN;
      read_count   <= '0;
      window       <= '0;
    end else if (read_start) begin
      scan_read    <= 1'b1;
      scan_address <= 8'd0;
      read_kind    <= READ_SCAN;
      read_count   <= 8'd0;
    end else if (window_go) begin
      scan_read    <= 1'b1;
      scan_address <= window_next;
      read_kind    <= READ_WINDOW;
      read_count   <= 8'd0;
      window       <= window_next;
    end else if (taps_go) begin
      scan_read    <= 1'b1;
      scan_address <= window + 8'(entry_offset[0]);
      read_kind    <= READ_TAP;
      read_count   <= 8'd0;
    end else begin
      scan_read  <= ~read_final;
      read_count <= read_count + 8'd1;
      if (read_kind == READ_TAP) begin
        scan_address <= window + 8'(entry_offset[next_entry]);
      end else begin
        scan_address <= scan_address + 8'd1;
      end
    end
  end

  // Follow each read down the pipeline
  always_ff @(posedge clk) begin
    if (rst | scan_take) begin
      for (int step = 0; step < 5; step++) begin
        tag_valid[step] <= 1'b0;
        tag_kind[step]  <= READ_SCAN;
        tag_last[step]  <= 1'b0;
        tag_count[step] <= '0;
      end
    end else begin
      tag_valid[0] <= scan_read;
      tag_kind[0]  <= read_kind;
      tag_last[0]  <= read_final;
      tag_count[0] <= read_count;
      for (int step = 1; step < 5; step++) begin
        tag_valid[step] <= tag_valid[step - 1];
        tag_kind[step]  <= tag_kind[step - 1];
        tag_last[step]  <= tag_last[step - 1];
        tag_count[step] <= tag_count[step - 1];
      end
    end
  end

  // Split each 12-bit tap into a signed high and an unsigned low half
  assign high_i       = tap_i[11:6];
  assign high_q       = tap_q[11:6];
  assign low_i        = tap_i[5:0];
  assign low_q        = tap_q[5:0];
  assign high_high_i  = high_i * high_i;
  assign high_high_q  = high_q * high_q;
  assign high_low_i   = high_i * $signed({1'b0, low_i});
  assign high_low_q   = high_q * $signed({1'b0, low_q});
  assign low_low_i    = low_i * low_i;
  assign low_low_q    = low_q * low_q;

  // Square the taps in three stages
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_i        <= '0;
      tap_q        <= '0;
      part_high_i  <= '0;
      part_high_q  <= '0;
      part_cross_i <= '0;
      part_cross_q <= '0;
      part_low_i   <= '0;
      part_low_q   <= '0;
      square_i     <= '0;
      square_q     <= '0;
      magnitude    <= '0;
    end else begin
      if (scan_bank) begin
        tap_i <= bank1_read_data[11:0];
        tap_q <= bank1_read_data[23:12];
      end else begin
        tap_i <= bank0_read_data[11:0];
        tap_q <= bank0_read_data[23:12];
      end
      part_high_i  <= high_high_i;
      part_high_q  <= high_high_q;
      part_cross_i <= high_low_i;
      part_cross_q <= high_low_q;
      part_low_i   <= low_low_i;
      part_low_q   <= low_low_q;
      square_i     <= {part_high_i, 12'd0} + {{5{part_cross_i[11]}}, part_cross_i, 7'd0} + 24'(part_low_i);
      square_q     <= {part_high_q, 12'd0} + {{5{part_cross_q[11]}}, part_cross_q, 7'd0} + 24'(part_low_q);
      magnitude    <= square_i + square_q;
    end
  end

  // Name the kind of tap that leaves the pipeline
  assign scan_tap   = tag_valid[4] & (tag_kind[4] == READ_SCAN);
  assign window_tap = tag_valid[4] & (tag_kind[4] == READ_WINDOW);
  assign kept_tap   = tag_valid[1] & (tag_kind[1] == READ_TAP);

  // Start each search phase after the last tap of the one before
  always_ff @(posedge clk) begin
    if (rst | scan_take) begin
      window_go <= 1'b0;
      taps_go   <= 1'b0;
      finish_go <= 1'b0;
    end else begin
      window_go <= scan_tap & tag_last[4];
      taps_go   <= window_tap & tag_last[4];
      finish_go <= kept_tap & tag_last[1];
    end
  end

  // Clock the strongest tap on the scan's taps
  // The magnitude compare is too late for the gate, so it stays as the registers' own load condition.
  assign best_enable = rst | scan_take | scan_tap;

  zrx_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_enable),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  // Find the strongest tap, the lowest index on a tie
  always_ff @(posedge best_clock) begin
    if (rst | scan_take) begin
      best_magnitude <= '0;
      best_index     <= '0;
    end else if (magnitude > best_magnitude) begin
      best_magnitude <= magnitude;
      best_index     <= tag_count[4];
    end
  end

  // Compare with the sorted list, the earlier tap first on a tie
  always_comb begin
    for (int entry = 0; entry < NUM_FINGERS; entry++) begin
      entry_greater[entry] = ~entry_used[entry] | (magnitude > entry_value[entry]);
    end
  end

  // Clock the list on window taps and kept taps
  assign entry_enable = rst | scan_take | window_tap | kept_tap;

  zrx_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  // Insert window taps into the list, then replace magnitudes by the taps
  always_ff @(posedge entry_clock) begin
    if (rst | scan_take) begin
      entry_used   <= '0;
      entry_value  <= '0;
      entry_offset <= '0;
    end else begin
      if (window_tap) begin
        for (int entry = 0; entry < NUM_FINGERS; entry++) begin
          if (entry > 0 && entry_greater[entry - 1]) begin
            entry_used[entry]   <= entry_used[entry - 1];
            entry_value[entry]  <= entry_value[entry - 1];
            entry_offset[entry] <= entry_offset[entry - 1];
          end else if (entry_greater[entry]) begin
            entry_used[entry]   <= 1'b1;
            entry_value[entry]  <= magnitude;
            entry_offset[entry] <= tag_count[4][5:0];
          end
        end
      end
      if (kept_tap) begin
        entry_value[ENTRY_BITS'(tag_count[1])] <= {tap_q, tap_i};
      end
    end
  end

  // Keep the first finger_count entries and find the latest kept tap
  always_comb begin
    if (cfg_finger_count == 4'd0) begin
      kept_count = 4'd1;
    end else if (32'(cfg_finger_count) > NUM_FINGERS) begin
      kept_count = 4'(NUM_FINGERS);
    end else begin
      kept_count = cfg_finger_count;
    end
    newest_next = '0;
    for (int entry = 0; entry < NUM_FINGERS; entry++) begin
      kept_next[entry] = entry_used[entry] & (entry < 32'(kept_count));
      if (kept_next[entry] && (entry_offset[entry] > newest_next)) begin
        newest_next = entry_offset[entry];
      end
    end
  end

  // Clock the final set only when it is found or cleared
  assign kept_enable = rst | scan_take | finish_go;

  zrx_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (kept_enable),
    .test_enable (scan_en),
    .gated_clk   (kept_clock)
  );

  always_ff @(posedge kept_clock) begin
    if (rst | scan_take) begin
      kept     <= '0;
      newest   <= '0;
      finished <= 1'b0;
    end else begin
      kept     <= kept_next;
      newest   <= newest_next;
      finished <= 1'b1;
    end
  end

  // Stage the set; a set that no SOP took is replaced
  always_ff @(posedge clk) begin
    if (rst) begin
      set_staged   <= 1'b0;
      set_replaced <= 1'b0;
    end else begin
      set_replaced <= stage & set_staged & ~set_take;
      if (stage) begin
        set_staged <= 1'b1;
      end else if (set_take) begin
        set_staged <= 1'b0;
      end
    end
  end

  // Clock the staged set only when it is staged or reset
  assign set_enable = rst | stage;

  zrx_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_enable),
    .test_enable (scan_en),
    .gated_clk   (set_clock)
  );

  always_ff @(posedge set_clock) begin
    if (rst) begin
      set_delay <= '0;
      set_tap_i <= '0;
      set_tap_q <= '0;
    end else begin
      for (int finger = 0; finger < NUM_FINGERS; finger++) begin
        if (kept[finger]) begin
          set_delay[finger] <= newest - entry_offset[finger];
          set_tap_i[finger] <= entry_value[finger][11:0];
          set_tap_q[finger] <= entry_value[finger][23:12];
        end else begin
          set_delay[finger] <= '0;
          set_tap_i[finger] <= '0;
          set_tap_q[finger] <= '0;
        end
      end
    end
  end

  // Check that the latest kept tap gets delay 0 and that the schedule holds
  always_comb begin
    newest_delay_zero = 1'b0;
    for (int finger = 0; finger < NUM_FINGERS; finger++) begin
      if (kept[finger] && (entry_offset[finger] == newest)) begin
        newest_delay_zero = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & stage) begin
      assert (finished & newest_delay_zero);
    end
  end

endmodule
