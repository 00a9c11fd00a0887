// Zeravshan-RX top-level testbench

`timescale 1ns / 1ps

module zeravshan_rx_tb;

  // Sizes
  localparam int STIM_DEPTH     = 1 << 19;
  localparam int CHEST_DEPTH    = 1 << 15;
  localparam int CONFIG_DEPTH   = 1 << 10;
  localparam int EXPECTED_DEPTH = 1 << 17;
  localparam int HIST_DEPTH     = 1 << 19;
  localparam int LIST_DEPTH     = 1 << 12;
  localparam int NUM_FINGERS    = 7;

  // Loop latency, the sum of the loop path allowances and its bound
  localparam int LATENCY_PLAN  = 2 + 4 + 1 + 1 + 2 + 2 + 1 + 2 + 2 + 1;
  localparam int LATENCY_BOUND = 22;

  // Fabric_clk edges after a core release at which the arm trials offer their CTRL word
  localparam int ARM_FIRST = 6;
  localparam int ARM_LAST  = 14;

  // The same with a fabric reset of two fabric_clk cycles that starts with the core reset
  localparam int BOTH_FIRST = 13;
  localparam int BOTH_LAST  = 17;

  // Fabric_clk cycles for which fab_in_ready may stay low after chest_ready is back from a core reset
  localparam int SPAN_CYCLES = 5;

  // Edges for which a port may still run after its reset port asserts: two synchronizer stages, a reset register and
  // the port flop
  localparam int RESET_EDGES = 4;

  // Clocks
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_DRIVE  = 0.3;

  // Output packet kinds
  localparam int KIND_EXACT     = 0;
  localparam int KIND_LOOSE     = 1;
  localparam int KIND_CORE_RPT  = 2;
  localparam int KIND_FAB_RPT   = 3;
  localparam int KIND_NO_SET    = 4;
  localparam int KIND_ID        = 5;
  localparam int KIND_BOTH_RPT  = 6;
  localparam int KIND_READ      = 7;

  // Drop trials: fabric_clk cycles from the end of the output stall to a core reset of DROP_RESET_CYCLES core_clk
  // cycles, asserted DROP_PHASE ns after a fabric_clk edge, and the case that they play
  localparam int    DROP_FIRST        = 0;
  localparam int    DROP_LAST         = 40;
  localparam int    DROP_RESET_CYCLES = 3;
  localparam real   DROP_PHASE        = 0.20;
  localparam string DROP_CASE         = "drop_count";

  // Fabric_clk cycles from a fabric reset to a core reset that ends the fabric reset inside the core reset's hold, and
  // from a core reset to a fabric reset whose hold the core reset ends in
  localparam int FABRIC_FIRST_LATEST   = 7;
  localparam int FABRIC_FIRST_EARLIEST = 4;
  localparam int CORE_FIRST_LATEST     = 6;
  localparam int CORE_FIRST_EARLIEST   = 2;

  // Case of the fabric resets that its stimulus places, bit 19 of a line starting one of bits 26:24 fabric_clk cycles
  // at FLUSH_PHASE ns after the next fabric_clk edge
  localparam string FLUSH_CASE  = "fabric_flush";
  localparam real   FLUSH_PHASE = 0.90;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         sample_valid;
  logic         sample_sop;
  logic [7:0]   sample_i;
  logic [7:0]   sample_q;
  logic         chest_valid;
  logic         chest_last;
  logic [63:0]  chest_data;
  logic         chest_ready;
  logic         fab_in_valid;
  logic         fab_in_last;
  logic [31:0]  fab_in_data;
  logic         fab_in_ready;
  logic         fab_out_valid;
  logic         fab_out_last;
  logic [31:0]  fab_out_data;
  logic         fab_out_ready;
  logic [191:0] rng_corr_in;
  logic [191:0] rng_corr_out;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  zeravshan_rx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .sample_valid (sample_valid),
    .sample_sop   (sample_sop),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .chest_valid  (chest_valid),
    .chest_last   (chest_last),
    .chest_data   (chest_data),
    .chest_ready  (chest_ready),
    .fab_in_valid (fab_in_valid),
    .fab_in_last  (fab_in_last),
    .fab_in_data  (fab_in_data),
    .fab_in_ready (fab_in_ready),
    .fab_out_valid(fab_out_valid),
    .fab_out_last (fab_out_last),
    .fab_out_data (fab_out_data),
    .fab_out_ready(fab_out_ready),
    .rng_corr_in  (rng_corr_in),
    .rng_corr_out (rng_corr_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string test_name;
  string case_root;
  string case_dir;
  real   core_period;
  real   fabric_offset;
  bit    failed;
  bit    measure_runs;

  // Case data
  logic [27:0] stimulus     [STIM_DEPTH];
  logic [67:0] chest_beats  [CHEST_DEPTH];
  logic [35:0] config_words [CONFIG_DEPTH];
  logic [35:0] late_words   [CONFIG_DEPTH];
  logic [35:0] expected     [EXPECTED_DEPTH];
  int          stim_count;
  int          chest_count;
  int          config_count;
  int          late_count;
  int          expected_count;
  int          expected_base;

  // Time keeping
  longint core_cycle;
  longint core_edges;
  longint fabric_edges;
  event   core_tick;

  // Core side drive state
  bit     stim_active;
  bit     stim_done;
  int     stim_line;
  longint stim_cycle0;
  bit     cur_stall;
  bit     force_stall;
  int     late_requests;
  int     late_groups [$];
  bit     noise_active;
  int     chest_ptr;
  int     chest_left;
  int     chest_accepted;
  bit     chest_abort;
  bit     chest_resume;
  bit     framing_due;
  bit     cut_quiet;
  bit     chest_taken;
  bit     chest_taken_prev;
  bit     sop_on_ready;
  logic [191:0] rng_history [4];
  longint core_quiet;

  // S0 cycles of the valid samples of this epoch
  longint     hist_cycle [HIST_DEPTH];
  int         hist_count;

  // SOPs of this epoch
  int          sop_hist    [LIST_DEPTH];
  logic [31:0] sop_config  [LIST_DEPTH][8];
  int          sop_count;

  // Register copy kept from the words sent
  logic [31:0] shadow [8];
  int          parse_state;
  int          parse_count;
  int          parse_addr;

  // Fabric side drive state
  logic [32:0] fab_queue [$];
  int          fab_in_accepted;
  longint      fab_accept_cycle;
  int          late_served;
  bit          stall_at_edge;
  bit          in_taken;
  bit          out_taken;
  bit          out_waiting;
  logic [32:0] out_held;
  bit          outputs_live;

  // Reset windows
  bit     core_rst_low;
  longint core_fall_edges;
  longint core_rise_edges;
  bit     core_waiting;
  longint core_release_cycle;
  int     core_resets;
  bit     fabric_rst_low;
  longint fabric_fall_edges;
  longint fabric_rise_edges;
  bit     fabric_waiting;
  bit     fabric_window_seen;
  bit     fabric_alone;
  int     fabric_resets;
  longint core_ready_edges;

  // Core state at the last fabric_clk edge
  longint edge_core_edges;
  bit     edge_core_waiting;
  bit     edge_chest_ready;

  // Capture arm written during a core reset
  int     arm_word_index;
  longint arm_taken_edges;
  bit     arm_check_due;

  // Arm trials across the end of a core reset
  real    fabric_shift;
  real    core_edge_time;
  bit     sop_request;
  bit     quiet_active;
  bit     edge_fab_in_ready;
  longint core_ready_fabric;
  int     trials;
  int     trial_word_index;
  longint trial_release_edges;
  longint trial_taken_edges;
  bit     trial_taken;
  bit     trial_in_reset;
  bit     trial_waited;
  bit     trial_returned;
  longint trial_return_edges;
  bit     trial_watch;
  int     trial_header;
  bit     trial_edge_seen [64];
  bit     trial_edge_lost [64];

  // Overlapping resets
  int          overlaps;
  bit          watch_on;
  longint      watch_edge [$];
  bit          watch_in_ready [$];
  bit          watch_chest_ready [$];
  string       watch_reports;
  int          first_word_index;
  longint      first_word_edges;
  bit          core_report_optional;
  int          readback_due;
  logic [31:0] readback_header;
  logic [31:0] readback_value;
  bit          trial_closing;
  int          trial_number;

  // Drop trials
  int          drop_trials;
  real         watchdog_end;

  // Output checker
  bit     exact_on;
  bit     exact_off_at_report;
  bit     loose_on;
  bit     pn_relaxed;
  int     pn_offset;
  int     exp_idx;
  int     core_reports_due;
  int     fabric_reports_due;
  int     no_set_due;
  int     id_read_due;
  bit     report_next;
  int     trailers;
  longint drop_words_seen;
  longint words_seen;
  longint last_word_cycle;
  int     packets_done;
  int     epoch_packets;

  // Framer
  int          frame_type;
  int          frame_kind;
  int          frame_words;
  int          frame_max;
  int          frame_len;
  logic [31:0] frame_header;
  logic [31:0] frame_second;
  logic [31:0] record_high;
  logic [63:0] records [64];
  int          record_count;
  bit          mid_packet;

  // Status order monitor
  bit          order_started;
  logic [4:0]  order_number;
  bit          order_no_set;
  longint      order_index;
  int          order_words;
  int          order_lost;

  // Figures
  int     latency_seen;
  int     latency_count;
  real    samples_per_cycle;
  bit     rate_measured;

  // Helpers: sign extension, saturation, rounding
  function automatic longint sx(input longint value, input int width);
    longint sign;
    sign = longint'(1) << (width - 1);
    value = value & ((longint'(1) << width) - 1);
    return (value ^ sign) - sign;
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint top;
    top = (longint'(1) << (width - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic string hex33(input logic [32:0] word);
    return $sformatf("%0d_%08h", word[32], word[31:0]);
  endfunction

  // Stop the run at the first failure
  function automatic void fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("[%s] FAIL at %0.3f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%s] %s", test_name, message);
  endfunction

  // Case loading
  string path_list [4] = '{"config.hex", "stimulus.hex", "chest.hex", "expected.hex"};

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;

    // Fill with a marker that no valid line can hold
    foreach (stimulus[k])
      stimulus[k] = '1;
    foreach (chest_beats[k])
      chest_beats[k] = '1;
    foreach (config_words[k])
      config_words[k] = '1;
    foreach (late_words[k])
      late_words[k] = '1;
    foreach (expected[k])
      expected[k] = '1;

    // Read the required files
    foreach (path_list[k]) begin
      path = {case_dir, "/", path_list[k]};
      if (!file_exists(path))
        fail($sformatf("missing case file %s", path));
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/chest.hex"}, chest_beats);
    $readmemh({case_dir, "/expected.hex"}, expected);
    if (file_exists({case_dir, "/config_late.hex"}))
      $readmemh({case_dir, "/config_late.hex"}, late_words);

    // Count the lines and check the spare bits
    config_count = 0;
    while (config_count < CONFIG_DEPTH && config_words[config_count] !== '1) begin
      if (config_words[config_count][35:33] != 0)
        fail($sformatf("config.hex line %0d has spare bits set", config_count + 1));
      config_count++;
    end
    late_count = 0;
    while (late_count < CONFIG_DEPTH && late_words[late_count] !== '1) begin
      if (late_words[late_count][35:33] != 0)
        fail($sformatf("config_late.hex line %0d has spare bits set", late_count + 1));
      late_count++;
    end
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stimulus[stim_count] !== '1) begin
      if (stimulus[stim_count][27] != 0 || (!stimulus[stim_count][19] && stimulus[stim_count][26:24] != 0))
        fail($sformatf("stimulus.hex line %0d has spare bits set", stim_count + 1));
      if (stimulus[stim_count][19] && stimulus[stim_count][26:24] < 2)
        fail($sformatf("stimulus.hex line %0d has a fabric reset of fewer than two cycles", stim_count + 1));
      stim_count++;
    end
    chest_count = 0;
    while (chest_count < CHEST_DEPTH && chest_beats[chest_count] !== '1) begin
      if (chest_beats[chest_count][67:65] != 0)
        fail($sformatf("chest.hex line %0d has spare bits set", chest_count + 1));
      chest_count++;
    end
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count] !== '1) begin
      if (expected[expected_count][35:33] != 0)
        fail($sformatf("expected.hex line %0d has spare bits set", expected_count + 1));
      expected_count++;
    end
    if (stim_count == 0)
      fail("stimulus.hex is empty");

    // Skip a leading reset report when the case restarts after a reset
    expected_base = 0;
    if (expected_count >= 3 && expected[0][31:28] == 4'h4)
      expected_base = 3;

    note($sformatf("case %s: %0d config words, %0d late words, %0d cycles, %0d estimate beats, %0d output words",
                   case_dir, config_count, late_count, stim_count, chest_count, expected_count));
  endtask

  // Register copy
  function automatic void shadow_defaults();
    shadow[0] = 32'h0000_0001;
    shadow[1] = 32'h0000_0000;
    shadow[2] = 32'h0000_0000;
    shadow[3] = 32'h0000_8000;
    shadow[4] = 32'h1810_0E08;
    shadow[5] = 32'h0802_0A08;
    shadow[6] = 32'h0000_7FFF;
    shadow[7] = 32'h0000_0000;
    parse_state = 0;
  endfunction

  // Follow the write commands that the block has taken
  function automatic void shadow_accept(input logic [32:0] word);
    if (parse_state == 0) begin
      if (word[31:24] == 8'h01 && !word[32]) begin
        parse_state = 1;
        parse_count = word[15:8];
        parse_addr  = word[7:0];
      end
    end else begin
      if (parse_addr < 8)
        shadow[parse_addr] = word[31:0];
      parse_addr++;
      parse_count--;
      if (parse_count == 0 || word[32])
        parse_state = 0;
    end
    if (word[32])
      parse_state = 0;
  endfunction

  // Start a new epoch of samples, SOPs and packets
  function automatic void new_epoch();
    hist_count    = 0;
    sop_count     = 0;
    epoch_packets = 0;
  endfunction

  // Clear the bench state, which must not rely on the simulator's start values
  function automatic void init_state();
    failed              = 1'b0;
    core_cycle          = 0;
    core_edges          = 0;
    fabric_edges        = 0;
    stim_active         = 1'b0;
    stim_done           = 1'b0;
    stim_line           = 0;
    stim_cycle0         = 0;
    cur_stall           = 1'b0;
    force_stall         = 1'b0;
    late_requests       = 0;
    late_groups.delete();
    late_served         = 0;
    noise_active        = 1'b0;
    chest_ptr           = 0;
    chest_left          = 0;
    chest_accepted      = 0;
    chest_abort         = 1'b0;
    chest_resume        = 1'b0;
    framing_due         = 1'b0;
    cut_quiet           = 1'b0;
    chest_taken         = 1'b0;
    chest_taken_prev    = 1'b0;
    sop_on_ready        = 1'b0;
    core_quiet          = 0;
    hist_count          = 0;
    sop_count           = 0;
    fab_in_accepted     = 0;
    fab_accept_cycle    = 0;
    stall_at_edge       = 1'b0;
    in_taken            = 1'b0;
    out_taken           = 1'b0;
    out_waiting         = 1'b0;
    out_held            = '0;
    outputs_live        = 1'b0;
    core_rst_low        = 1'b1;
    core_fall_edges     = 0;
    core_rise_edges     = 0;
    core_waiting        = 1'b1;
    core_release_cycle  = 0;
    core_resets         = 0;
    fabric_rst_low      = 1'b1;
    fabric_fall_edges   = 0;
    fabric_rise_edges   = 0;
    fabric_waiting      = 1'b1;
    fabric_window_seen  = 1'b0;
    fabric_alone        = 1'b0;
    fabric_resets       = 0;
    core_ready_edges    = 0;
    edge_core_edges     = 0;
    edge_core_waiting   = 1'b1;
    edge_chest_ready    = 1'b0;
    arm_word_index      = -1;
    arm_taken_edges     = 0;
    arm_check_due       = 1'b0;
    fabric_shift        = 0.0;
    core_edge_time      = 0.0;
    sop_request         = 1'b0;
    quiet_active        = 1'b0;
    edge_fab_in_ready   = 1'b0;
    core_ready_fabric   = 0;
    trials              = 0;
    trial_word_index    = -1;
    trial_release_edges = 0;
    trial_taken_edges   = 0;
    trial_taken         = 1'b0;
    trial_in_reset      = 1'b0;
    trial_waited        = 1'b0;
    trial_returned      = 1'b0;
    trial_return_edges  = 0;
    trial_watch         = 1'b0;
    trial_header        = 0;
    overlaps            = 0;
    drop_trials         = 0;
    watchdog_end        = 0.0;
    watch_on            = 1'b0;
    watch_reports       = "";
    first_word_index    = -1;
    first_word_edges    = 0;
    core_report_optional = 1'b0;
    readback_due        = 0;
    readback_header     = '0;
    readback_value      = '0;
    trial_closing       = 1'b0;
    trial_number        = -1;
    exact_on            = 1'b1;
    exact_off_at_report = 1'b0;
    loose_on            = 1'b0;
    pn_relaxed          = 1'b0;
    pn_offset           = -1;
    exp_idx             = 0;
    core_reports_due    = 0;
    fabric_reports_due  = 0;
    no_set_due          = 0;
    id_read_due         = 0;
    report_next         = 1'b0;
    trailers            = 0;
    drop_words_seen     = 0;
    words_seen          = 0;
    last_word_cycle     = 0;
    packets_done        = 0;
    epoch_packets       = 0;
    frame_type          = 0;
    frame_kind          = KIND_EXACT;
    frame_words         = 0;
    frame_max           = 0;
    frame_len           = 0;
    record_count        = 0;
    mid_packet          = 1'b0;
    order_started       = 1'b0;
    order_number        = '0;
    order_no_set        = 1'b0;
    order_index         = 0;
    order_words         = 0;
    order_lost          = 0;
    latency_seen        = 0;
    latency_count       = 0;
    samples_per_cycle   = 0.0;
    rate_measured       = 1'b0;
    stim_count          = 0;
    for (int k = 0; k < 4; k++)
      rng_history[k] = '0;
    shadow_defaults();
  endfunction

  // Clocks
  task automatic start_clocks();
    fork
      begin
        core_clk = 1'b0;
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        fabric_clk = 1'b0;
        #(fabric_offset);
        forever begin
          #(FABRIC_PERIOD / 2.0);
          fabric_clk = ~fabric_clk;

          // Stretch a low phase to move fabric_clk against core_clk
          if (!fabric_clk && fabric_shift > 0.0) begin
            #(fabric_shift);
            fabric_shift = 0.0;
          end
        end
      end
    join_none
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
  end

  always @(posedge fabric_clk)
    fabric_edges++;

  // Core domain: observe at the falling edge, drive after the rising edge
  initial begin : core_engine
    #0.001;
    forever begin
      @(negedge core_clk);
      core_observe();
      @(posedge core_clk);
      #(core_period * 0.2);
      core_drive();
      -> core_tick;
    end
  end

  task automatic core_observe();
    longint since_fall;
    longint since_rise;
    bit     must_be_low;

    chest_taken = chest_valid && chest_ready;

    // Check the beat spacing
    if (chest_taken_prev && chest_ready)
      fail("chest_ready is high in the cycle after an accepted beat");
    chest_taken_prev = chest_taken;

    // Check the port during a core reset, which holds it for three edges after the release at least
    since_fall  = core_edges - core_fall_edges;
    since_rise  = core_edges - core_rise_edges;
    must_be_low = core_waiting && since_fall >= RESET_EDGES && (core_rst_low || since_rise < 3);
    if (must_be_low && chest_ready)
      fail($sformatf("chest_ready is high %0d core edges after the core reset was asserted", since_fall + 1));
    if (must_be_low && rng_corr_out != '0)
      fail("rng_corr_out is not cleared by the core reset");

    // Note the first ready cycle after a reset, and send a SOP in it when asked
    if (core_waiting && !core_rst_low && since_rise >= 3 && chest_ready) begin
      core_waiting      = 1'b0;
      core_quiet        = 0;
      core_ready_edges  = core_edges;
      core_ready_fabric = fabric_edges;
      if (core_resets > 0)
        note($sformatf("core reset %0d: chest_ready back %0d cycles after the release", core_resets,
                       core_cycle - core_release_cycle));
      if (sop_on_ready) begin
        sop_on_ready = 1'b0;
        sample_valid = 1'b1;
        sample_sop   = 1'b1;
        sample_i     = 8'd0;
        sample_q     = 8'd0;
        if (!chest_valid)
          fail("bench: no estimate beat waiting in the first ready cycle");
        note($sformatf("core reset %0d: estimate beat and SOP sent in the first ready cycle", core_resets));
      end
    end
    if (core_waiting && !core_rst_low && core_cycle - core_release_cycle > 2000)
      fail("chest_ready did not return within 2000 cycles of the core reset release");

    // Check the feedthrough, two core cycles
    if (!core_waiting)
      core_quiet++;
    if (core_quiet >= 3 && rng_corr_out != rng_history[(core_cycle - 2) % 4])
      fail($sformatf("rng_corr_out %h is not rng_corr_in of two cycles before (%h)", rng_corr_out,
                     rng_history[(core_cycle - 2) % 4]));
  endtask

  // Count the beats from a given one up to and including the next with chest_last
  function automatic int group_length(input int first);
    int index;
    index = first;
    while (index < chest_count && !chest_beats[index][64])
      index++;
    if (index >= chest_count) begin
      fail($sformatf("chest.hex has no chest_last after beat %0d", first));
      return 0;
    end
    return index - first + 1;
  endfunction

  task automatic core_drive();
    logic [27:0] word;

    core_cycle++;

    // Account for the beat taken at this edge
    if (chest_taken && chest_left > 0) begin
      chest_left--;
      chest_accepted++;
      chest_ptr++;
    end else if (chest_taken && !core_rst_low && !core_waiting) begin
      fail("bench: estimate beat taken with none pending");
    end
    if (chest_abort) begin
      chest_abort = 1'b0;
      chest_left  = 0;
    end

    // Samples
    sample_valid = 1'b0;
    sample_sop   = 1'b0;
    sample_i     = 8'd0;
    sample_q     = 8'd0;
    cur_stall    = 1'b0;
    if (stim_active) begin
      if (stim_line >= stim_count) begin
        stim_active = 1'b0;
        stim_done   = 1'b1;
        note($sformatf("stimulus done, %0d cycles", stim_count));
      end else begin
        word = stimulus[stim_line];
        if (stim_line == 0)
          stim_cycle0 = core_cycle;
        if (word[21]) begin
          late_requests++;
          late_groups.push_back(int'(word[23:22]));
        end
        cur_stall = word[20];
        if (word[19])
          fork
            pulse_fabric_reset(FLUSH_PHASE, int'(word[26:24]), 1'b1);
          join_none
        if (word[18])
          chest_left += group_length(chest_ptr + chest_left);
        sample_valid = word[17];
        sample_sop   = word[16];
        sample_i     = word[15:8];
        sample_q     = word[7:0];
        if (word[17] && hist_count < HIST_DEPTH) begin
          hist_cycle[hist_count] = core_cycle + 1;
          if (word[16] && sop_count < LIST_DEPTH) begin
            sop_hist[sop_count]  = hist_count;
            for (int r = 0; r < 8; r++)
              sop_config[sop_count][r] = shadow[r];
            sop_count++;
          end
          hist_count++;
        end
        stim_line++;
      end
    end else if (noise_active) begin
      sample_valid = 1'b1;
      sample_i     = 8'($urandom_range(0, 63)) - 8'd32;
      sample_q     = 8'($urandom_range(0, 63)) - 8'd32;
    end else if (quiet_active) begin
      sample_valid = 1'b1;
      sample_sop   = sop_request;
      sop_request  = 1'b0;
    end

    // Estimate beats
    chest_valid = chest_left > 0;
    chest_last  = 1'b0;
    chest_data  = '0;
    if (chest_valid) begin
      if (chest_ptr >= chest_count)
        fail($sformatf("chest.hex ends at beat %0d but more beats are asked for", chest_count));
      else begin
        chest_last = chest_beats[chest_ptr][64];
        chest_data = chest_beats[chest_ptr][63:0];
      end
    end

    // Feedthrough pattern
    rng_corr_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    rng_history[core_cycle % 4] = rng_corr_in;
  endtask

  // Fabric domain: observe at the falling edge, drive after the rising edge
  initial begin : fabric_engine
    #0.001;
    forever begin
      @(negedge fabric_clk);
      fabric_observe();
      @(posedge fabric_clk);
      stall_at_edge     = cur_stall;
      edge_core_edges   = core_edges;
      edge_core_waiting = core_waiting;
      edge_chest_ready  = chest_ready;
      edge_fab_in_ready = fab_in_ready;
      #(FABRIC_DRIVE);
      fabric_drive();
    end
  end

  task automatic fabric_observe();
    longint since_fall;
    longint since_rise;
    bit     must_be_low;

    in_taken  = fab_in_valid && fab_in_ready;
    out_taken = fab_out_valid && fab_out_ready;

    // Record both ready ports at each edge of an overlap trial
    if (watch_on) begin
      watch_edge.push_back(fabric_edges + 1);
      watch_in_ready.push_back(fab_in_ready);
      watch_chest_ready.push_back(chest_ready);
    end

    // Check the ports during a fabric reset
    since_fall  = fabric_edges - fabric_fall_edges;
    since_rise  = fabric_edges - fabric_rise_edges;
    must_be_low = fabric_waiting && since_fall >= RESET_EDGES && (fabric_rst_low || since_rise < 3);
    if (must_be_low) begin
      if (!fabric_window_seen) begin
        fabric_window_seen = 1'b1;
        outputs_live       = 1'b1;
        out_waiting        = 1'b0;
        // Note a reset report that the fabric reset cuts, and forget a cut trial packet
        if (watch_on && frame_type == 4)
          watch_reports = {watch_reports, " (cut)"};
        trial_closing      = 1'b0;
        frame_type         = 0;
        mid_packet         = 1'b0;
      end
      if (fab_in_ready)
        fail($sformatf("fab_in_ready is high %0d fabric edges after the fabric reset was asserted", since_fall + 1));
      if (fab_out_valid)
        fail($sformatf("fab_out_valid is high %0d fabric edges after the fabric reset was asserted", since_fall + 1));
    end

    // Check the return after a fabric reset alone, which waits for the core's acknowledge to drop
    if (fabric_waiting && fabric_alone && !fabric_rst_low && since_fall >= RESET_EDGES) begin
      if (fab_in_ready && since_rise < alone_first_edge())
        fail($sformatf("fab_in_ready is high %0d fabric edges after the release of fabric reset %0d, before edge %0d",
                       since_rise, fabric_resets, alone_first_edge()));
      if (!fab_in_ready && since_rise >= alone_last_edge())
        fail($sformatf("fab_in_ready is low at edge %0d after the release of fabric reset %0d, the last one allowed",
                       since_rise, fabric_resets));
    end

    if (fabric_waiting && !fabric_rst_low && since_rise >= 3 && fab_in_ready) begin
      fabric_waiting = 1'b0;
      if (fabric_resets > 0)
        note($sformatf("fabric reset %0d: fab_in_ready back %0d fabric cycles after the release%s", fabric_resets,
                       since_rise, fabric_alone ? $sformatf(", alone, edges %0d to %0d allowed", alone_first_edge(),
                                                            alone_last_edge()) : ""));
    end
    if (fabric_waiting && !fabric_rst_low && since_rise > 2000)
      fail("fab_in_ready did not return within 2000 fabric cycles of the fabric reset release");

    // Hold the offered word until it is taken
    if (out_waiting && !(fabric_rst_low || fabric_waiting)) begin
      if (!fab_out_valid)
        fail($sformatf("fab_out_valid fell before word %s was taken", hex33(out_held)));
      else if ({fab_out_last, fab_out_data} != out_held)
        fail($sformatf("offered word changed from %s to %s before it was taken", hex33(out_held),
                       hex33({fab_out_last, fab_out_data})));
    end
    out_waiting = outputs_live && fab_out_valid && !fab_out_ready;
    out_held    = {fab_out_last, fab_out_data};

    if (out_taken && outputs_live)
      take_word({fab_out_last, fab_out_data});
  endtask

  task automatic fabric_drive();
    if (in_taken && trial_waited && !trial_returned) begin
      trial_returned     = 1'b1;
      trial_return_edges = fabric_edges;
    end
    if (in_taken) begin
      if (fab_queue.size() == 0) begin
        if (!fabric_rst_low)
          fail("bench: input word taken with none offered");
      end else begin
        shadow_accept(fab_queue[0]);
        void'(fab_queue.pop_front());
        fab_in_accepted++;
        fab_accept_cycle = core_cycle;
        if (fab_in_accepted == arm_word_index)
          check_arm_window();
        if (fab_in_accepted == trial_word_index)
          note_trial_taken();
        if (fab_in_accepted == first_word_index)
          first_word_edges = fabric_edges;
      end
    end

    // Note a trial packet that waits on fab_in_ready
    if (fab_in_valid && !edge_fab_in_ready && fab_in_accepted < trial_word_index)
      trial_waited = 1'b1;

    // Queue the late configuration group that the stimulus line names, group g being the g-th packet of the file
    while (late_served < late_requests) begin
      int group;
      int first;
      int words;
      if (late_count == 0)
        fail("the stimulus asks for config_late.hex, which is missing or empty");
      group = late_groups.pop_front();
      first = 0;
      for (int g = 0; g < group; g++) begin
        while (first < late_count && !late_words[first][32])
          first++;
        first++;
      end
      words = 0;
      while (first + words < late_count && (words == 0 || !late_words[first + words - 1][32]))
        words++;
      if (words == 0 || !late_words[first + words - 1][32])
        fail($sformatf("config_late.hex has no group %0d", group));
      for (int k = first; k < first + words; k++)
        fab_queue.push_back(late_words[k][32:0]);
      late_served++;
      note($sformatf("late configuration queued, %0d words of group %0d", words, group));
    end

    // Input stream
    if (fab_queue.size() > 0) begin
      fab_in_valid = 1'b1;
      fab_in_last  = fab_queue[0][32];
      fab_in_data  = fab_queue[0][31:0];
    end else begin
      fab_in_valid = 1'b0;
      fab_in_last  = 1'b0;
      fab_in_data  = '0;
    end

    // Output back-pressure
    fab_out_ready = !(stall_at_edge || force_stall);
  endtask

  // Output checker
  function automatic string type_name(input int kind);
    case (kind)
      1:       return "data";
      2:       return "capture";
      3:       return "status";
      4:       return "reset report";
      5:       return "read response";
      default: return "unknown";
    endcase
  endfunction

  function automatic void compare_exact(input logic [32:0] word, input bit is_status);
    logic [32:0] want;
    int          offset;

    if (exp_idx >= expected_count) begin
      fail($sformatf("extra output word %s after all %0d expected words", hex33(word), expected_count));
      return;
    end
    want = expected[exp_idx][32:0];

    // An estimate cut by a core reset and resumed after it is dropped and counted in the next status word
    if (framing_due && is_status) begin
      want[7]     = 1'b1;
      framing_due = 1'b0;
    end

    // Compare status words modulo a fixed packet number offset after a fabric reset
    if (pn_relaxed && is_status) begin
      offset = (int'(word[31:27]) - int'(want[31:27]) + 32) % 32;
      if (pn_offset < 0) begin
        pn_offset = offset;
        note($sformatf("packet numbers run %0d ahead of the fresh case", offset));
      end
      if ({word[32], word[26:0]} != {want[32], want[26:0]} || offset != pn_offset)
        fail($sformatf("output word %0d (%s packet, word %0d): expected %s (packet number + %0d), seen %s",
                       exp_idx, type_name(frame_type), frame_words, hex33(want), pn_offset, hex33(word)));
    end else if (word != want) begin
      fail($sformatf("output word %0d (%s packet, word %0d): expected %s, seen %s", exp_idx,
                     type_name(frame_type), frame_words, hex33(want), hex33(word)));
    end
    exp_idx++;
  endfunction

  // Classify and open a packet from its header
  function automatic void start_frame(input logic [31:0] data, input bit last);
    int kind;

    frame_type   = data[31:28];
    frame_header = data;
    frame_words  = 1;
    record_count = 0;
    mid_packet   = 1'b0;
    case (frame_type)
      1: begin
        frame_len = data[11:2];
        frame_max = 2 + (frame_len + 3) / 4;
        if (data[27:13] != 0)
          fail($sformatf("data header %08h has bits 27:13 set", data));
      end
      2: begin
        frame_max = 2 + 96;
        if (data[27:0] != 0)
          fail($sformatf("capture header %08h has bits 27:0 set", data));
      end
      3: begin
        frame_max = 2;
        if (data[27:0] != 0)
          fail($sformatf("status header %08h has bits 27:0 set", data));
      end
      4: begin
        frame_max = 3;
        if (data[27:2] != 0 || data[1:0] == 0)
          fail($sformatf("reset report header %08h is malformed", data));
      end
      5: begin
        frame_max = 1 + data[12:8];
        if (data[27:13] != 0 || data[12:8] == 0 || data[12:8] > 16)
          fail($sformatf("read response header %08h is malformed", data));
      end
      default: begin
        fail($sformatf("output header %08h has type %0d", data, frame_type));
      end
    endcase
    if (last)
      fail($sformatf("last is set on header %08h", data));

    // A trailer closes the packet before a core reset report
    if (report_next && frame_type != 4)
      fail($sformatf("%s packet %08h came between the flushed trailer and the reset report", type_name(frame_type),
                     data));
    if (fabric_reports_due > 0 && frame_type != 4)
      fail($sformatf("%s packet %08h came before the fabric reset report", type_name(frame_type), data));
    if (cut_quiet && frame_type >= 1 && frame_type <= 3)
      fail($sformatf("%s packet %08h came after the fabric reset that cut its packet, with no SOP since",
                     type_name(frame_type), data));
    if (watch_on && frame_type == 4)
      watch_reports = {watch_reports, $sformatf(" %08h", data)};

    // Take the first packet after the SOP of an arm trial
    if (trial_watch && frame_type >= 1 && frame_type <= 3) begin
      trial_watch  = 1'b0;
      trial_header = frame_type;
      // Check the packet number at the end of an overlap trial's packet
      trial_closing = trial_number >= 0;
    end

    // Decide how to judge the packet
    if (frame_type == 4 && fabric_reports_due > 0 && core_reports_due > 0 && data == 32'h4000_0003) begin
      kind = KIND_BOTH_RPT;
    end else if (frame_type == 4 && core_report_optional && core_reports_due > 0 && data == 32'h4000_0001) begin
      // A core reset that comes first may be reported before the fabric reset that follows it
      kind = KIND_CORE_RPT;
    end else if (frame_type == 4 && fabric_reports_due > 0) begin
      kind = KIND_FAB_RPT;
      if (data != 32'h4000_0002)
        fail($sformatf("fabric reset report header is %08h, expected 40000002", data));
    end else if (frame_type == 4 && core_reports_due > 0) begin
      kind = KIND_CORE_RPT;
      if (data != 32'h4000_0001)
        fail($sformatf("core reset report header is %08h, expected 40000001", data));
    end else if (frame_type == 5 && id_read_due > 0 && !exact_on && data == 32'h5000_0114) begin
      kind = KIND_ID;
    end else if (frame_type == 5 && readback_due > 0 && !exact_on && data == readback_header) begin
      kind = KIND_READ;
    end else if (frame_type == 3 && no_set_due > 0 && !exact_on) begin
      kind = KIND_NO_SET;
    end else if (exact_on) begin
      kind = KIND_EXACT;
    end else if (loose_on) begin
      kind = KIND_LOOSE;
    end else begin
      kind = KIND_LOOSE;
      fail($sformatf("unexpected %s packet %08h", type_name(frame_type), data));
    end
    frame_kind = kind;
    report_next = 1'b0;

    // The arm written during the core reset is lost, so the first packet after it is no capture
    if (arm_check_due && kind == KIND_EXACT && (frame_type == 1 || frame_type == 2)) begin
      arm_check_due = 1'b0;
      if (frame_type == 2)
        fail($sformatf("capture packet at output word %0d: the capture arm written during core reset %0d was kept",
                       exp_idx, core_resets));
      else
        note($sformatf("capture arm written during core reset %0d is lost: the next packet is a data packet",
                       core_resets));
    end
    // A fabric reset that the stimulus places has its report in expected.hex
    if (kind == KIND_EXACT || (kind == KIND_FAB_RPT && exact_on))
      compare_exact({last, data}, 1'b0);
  endfunction

  // Check the word count and the status word at the end of a packet
  function automatic void end_frame(input logic [31:0] data);
    int  body;
    bit  short_ok;

    body = frame_words - 2;
    case (frame_type)
      1: begin
        short_ok = data[1] || data[2] || data[4] || data[5];
        if (body > (frame_len + 3) / 4)
          fail($sformatf("data packet with LEN %0d has %0d data words", frame_len, body));
        if (!short_ok && body != (frame_len + 3) / 4)
          fail($sformatf("data packet with LEN %0d ends after %0d data words, status %08h", frame_len, body, data));
        if (!short_ok && data[26:16] != frame_len)
          fail($sformatf("data packet with LEN %0d reports %0d octets", frame_len, data[26:16]));
      end
      2: begin
        if (body % 2 != 0 && !data[5])
          fail($sformatf("capture packet ends inside a record after %0d words", body));
        if (!data[5] && !data[6])
          fail($sformatf("capture packet status %08h lacks the capture flag", data));
      end
      3: begin
        if (frame_words != 2)
          fail("status packet is not two words long");
      end
      4: begin
        if (frame_words != 3)
          fail("reset report is not three words long");
      end
      5: begin
        if (frame_words != frame_max)
          fail($sformatf("read response of count %0d has %0d words", frame_max - 1, frame_words - 1));
      end
      default: ;
    endcase
  endfunction

  // Judge one word taken at the output
  task automatic take_word(input logic [32:0] word);
    bit          last;
    logic [31:0] data;
    bit          trailer;
    int          index;

    last = word[32];
    data = word[31:0];
    words_seen++;
    last_word_cycle = core_cycle;
    if (frame_type == 0) begin
      start_frame(data, last);
      return;
    end
    frame_words++;
    if (frame_words == 2)
      frame_second = data;

    // Records of a capture packet
    if (frame_type == 2 && !last) begin
      index = frame_words - 2;
      if (index % 2 == 0) begin
        if (data[31:30] != 2'b11)
          fail($sformatf("capture record word %08h lacks the tag 11", data));
        record_high = data;
      end else begin
        if (record_count > 0 && data[5:0] != 6'(records[record_count - 1][5:0] + 1))
          fail($sformatf("capture record stamp %0d follows stamp %0d", data[5:0], records[record_count - 1][5:0]));
        if (record_count < 64)
          records[record_count] = {record_high, data};
        record_count++;
      end
    end
    if (!last && frame_words >= frame_max)
      fail($sformatf("%s packet %08h has no last on word %0d", type_name(frame_type), frame_header, frame_words));
    if (frame_type == 1 || frame_type == 2)
      mid_packet = !last && frame_words >= 2;

    // A flushed trailer closes the packet in progress at a core reset
    trailer = last && core_reports_due > 0 && (frame_type == 1 || frame_type == 2) && data[5] &&
              (frame_kind == KIND_EXACT || frame_kind == KIND_LOOSE);
    case (frame_kind)
      KIND_EXACT: begin
        if (!trailer)
          compare_exact(word, last && frame_type <= 3);
      end
      KIND_CORE_RPT, KIND_FAB_RPT, KIND_BOTH_RPT: begin
        if (frame_kind == KIND_FAB_RPT && exact_on)
          compare_exact(word, 1'b0);
        if (frame_words == 2) begin
          if (frame_kind == KIND_FAB_RPT && data != 0)
            fail($sformatf("fabric reset report DROP_WORDS is %0d, expected 0", data));
          if (frame_kind == KIND_CORE_RPT && longint'(data) < drop_words_seen)
            fail($sformatf("core reset report DROP_WORDS fell from %0d to %0d", drop_words_seen, data));
          drop_words_seen = data;
        end
        if (frame_words == 3) begin
          if (frame_kind != KIND_CORE_RPT && data != 0)
            fail($sformatf("fabric reset report DROP_PACKETS is %0d, expected 0", data));
          if (frame_kind == KIND_CORE_RPT && data != trailers)
            fail($sformatf("core reset report DROP_PACKETS is %0d, but %0d packets were closed by a flush", data,
                           trailers));
        end
      end
      KIND_NO_SET: begin
        if (data != 32'h0000_0008)
          fail($sformatf("status after the reset is %08h, expected 00000008 (no_set, packet 0)", data));
      end
      KIND_ID: begin
        if (data != 32'h5A52_0000 + NUM_FINGERS)
          fail($sformatf("ID read returned %08h, expected %08h", data, 32'h5A52_0000 + NUM_FINGERS));
      end
      KIND_READ: begin
        if (data != readback_value)
          fail($sformatf("read of register %02h returned %08h, but %08h was written", readback_header[7:0], data,
                         readback_value));
      end
      default: ;
    endcase
    if (!last)
      return;

    // Close the packet
    end_frame(data);
    packets_done++;

    // Follow the order of the status words from the last reset report on
    if (frame_type == 4)
      restart_order();
    else if (frame_type >= 1 && frame_type <= 3 && !trailer)
      check_order(data);
    if (trial_closing && !trailer && frame_type >= 1 && frame_type <= 3) begin
      trial_closing = 1'b0;
      if (data[31:27] != 5'(trial_number))
        fail($sformatf("status %08h of the first packet after the core reset has packet number %0d, not %0d", data,
                       data[31:27], trial_number));
    end
    if (trailer) begin
      trailers++;
      report_next = 1'b1;
      note($sformatf("%s packet closed by a flushed trailer %08h after %0d words", type_name(frame_type), data,
                     frame_words));
    end
    case (frame_kind)
      KIND_CORE_RPT: begin
        core_reports_due--;
        if (exact_off_at_report) begin
          exact_off_at_report = 1'b0;
          exact_on            = 1'b0;
        end
        note($sformatf("core reset report ok: %0d words and %0d packets dropped", frame_second, data));
      end
      KIND_FAB_RPT: begin
        fabric_reports_due--;
        drop_words_seen = 0;
        trailers        = 0;
        note("fabric reset report ok");
        // A fabric reset that follows a core reset may clear its flag before a report carries it
        if (core_report_optional && core_reports_due > 0) begin
          core_reports_due--;
          note("the fabric reset report stands for the core reset too");
        end
        core_report_optional = 1'b0;
      end
      KIND_BOTH_RPT: begin
        fabric_reports_due--;
        core_reports_due--;
        trailers = 0;
        note($sformatf("reset report of both domains ok: %0d words dropped", drop_words_seen));
      end
      KIND_NO_SET: begin
        no_set_due--;
        note("no_set status packet ok");
      end
      KIND_ID: begin
        id_read_due--;
        note("ID read response ok");
      end
      KIND_READ: begin
        readback_due--;
        note($sformatf("read of register %02h ok", readback_header[7:0]));
      end
      default: begin
        if (!trailer && frame_type <= 3) begin
          if (frame_kind == KIND_EXACT && measure_runs && frame_type == 2)
            measure_latency(epoch_packets);
          if (frame_kind == KIND_EXACT && test_name == "workload" && frame_type == 1 && !rate_measured)
            measure_rate(epoch_packets);
          epoch_packets++;
        end
        if (frame_type == 1)
          note($sformatf("packet %0d ok: data, %0d octets, status %08h", packets_done, data[26:16], data));
        else if (frame_type == 2)
          note($sformatf("packet %0d ok: capture, %0d records, status %08h", packets_done, record_count, data));
        else if (frame_type == 3)
          note($sformatf("packet %0d ok: status %08h", packets_done, data));
        else
          note($sformatf("packet %0d ok: %s", packets_done, type_name(frame_type)));
      end
    endcase
    frame_type = 0;
    mid_packet = 1'b0;
  endtask

  // Start the order monitor again after a reset report
  function automatic void restart_order();
    order_started = 1'b0;
    order_words   = 0;
    order_lost    = 0;
  endfunction

  // Check the packet number of a closing status word against the one before it
  // A gap of 16 or more, modulo 32, puts a word of an earlier packet after one of a later packet. A no_set word carries
  // the number of the packet in progress, so it may meet that packet's word in either order, but two other status
  // words with one number are a repeat.
  function automatic void check_order(input logic [31:0] status);
    logic [4:0] gap;

    gap = status[31:27] - order_number;
    if (order_started && gap >= 5'd16)
      fail($sformatf("status order: packet %0d at output word %0d follows packet %0d at output word %0d",
                     status[31:27], words_seen - 1, order_number, order_index));
    if (order_started && gap == 5'd0 && !status[3] && !order_no_set)
      fail($sformatf("status order: packet %0d at output word %0d repeats packet %0d at output word %0d",
                     status[31:27], words_seen - 1, order_number, order_index));
    order_started = 1'b1;
    order_number  = status[31:27];
    order_no_set  = status[3];
    order_index   = words_seen - 1;
    order_words++;
    order_lost += int'(status[15:12]);
  endfunction

  // Count the status words of expected.hex with their lost fields after its last reset report, and compare with those
  // seen since the last report
  function automatic void check_status_count();
    logic [31:0] header;
    bit          open;
    int          words;
    int          lost;

    header = '0;
    open   = 1'b0;
    words  = 0;
    lost   = 0;
    for (int k = 0; k < expected_count; k++) begin
      if (!open)
        header = expected[k][31:0];
      open = !expected[k][32];
      if (!expected[k][32] && header[31:28] == 4) begin
        words = 0;
        lost  = 0;
      end
      if (expected[k][32] && header[31:28] >= 1 && header[31:28] <= 3) begin
        words++;
        lost += int'(expected[k][15:12]);
      end
    end
    if (order_words + order_lost != words + lost)
      fail($sformatf("status count: %0d status words seen and %0d counted lost, expected.hex has %0d and %0d",
                     order_words, order_lost, words, lost));
    note($sformatf("status count: %0d status words and %0d counted lost", order_words, order_lost));
  endfunction

  // Samples per cycle over the first data packet. The packet holds 2 * B * (31 + 8 * LEN) pulses (2 * B * 25 for
  // LEN 0), two samples each, from its SOP sample on.
  function automatic void measure_rate(input int k);
    int     burst;
    int     pulses;
    int     samples;
    int     first;
    int     final_sample;
    longint cycles;

    if (k >= sop_count)
      return;
    burst   = sop_config[k][5][20:16];
    pulses  = frame_len == 0 ? 2 * burst * 25 : 2 * burst * (31 + 8 * frame_len);
    samples = 2 * pulses;
    first   = sop_hist[k];
    final_sample = first + samples - 1;
    if (final_sample >= hist_count)
      final_sample = hist_count - 1;
    cycles  = hist_cycle[final_sample] - hist_cycle[first] + 1;
    samples_per_cycle = real'(final_sample - first + 1) / real'(cycles);
    rate_measured     = 1'b1;
    note($sformatf("data packet %0d: %0d samples in %0d cycles", k, final_sample - first + 1, cycles));
  endfunction

  // Loop latency from the capture records of packet k, whose pulse is the SOP row (pulse 0).
  // Record r describes cycle t_trig + stamp, t_trig being the S0 cycle of sample capture_trigger. The SOP row is the
  // on-time record of largest magnitude in an impulse packet, at cycle t_comb. For a delay D from t_comb to the
  // control register, replay the loop filter on the errors of the on-time records from t_comb on, and advance
  // P(c + 1) = P(c) + carrier_freq + carrier_ctrl(c) on every valid S0 cycle from P(t_sop) = 0. Exactly one D must
  // reproduce P[23:11] of every record. The latency is t_comb + D - t_sop, t_sop being the S0 cycle of the SOP sample,
  // the newest sample of the SOP row.
  function automatic void measure_latency(input int k);
    int          j0;
    int          trigger;
    longint      t_sop;
    longint      t_first;
    longint      t_comb;
    longint      freq;
    int          pulse;
    longint      size;
    longint      best;
    int          fits;
    int          delay;
    int          latency;
    logic [31:0] gains;
    longint      start_phase;

    if (k >= sop_count) begin
      fail($sformatf("loop latency: capture packet %0d has no SOP in the stimulus", k));
      return;
    end
    j0      = sop_hist[k];
    t_sop   = hist_cycle[j0];
    trigger = sop_config[k][7][15:0];
    freq    = sx(sop_config[k][1][23:0], 24);
    gains   = sop_config[k][4];
    if (j0 + trigger >= hist_count) begin
      fail("loop latency: the capture trigger lies beyond the stimulus");
      return;
    end
    if (record_count < 2 || record_count > 64) begin
      fail($sformatf("loop latency: the capture packet has %0d records", record_count));
      return;
    end
    t_first = hist_cycle[j0 + trigger] + records[0][5:0];

    // Start from the SOP sample's phase, which the first record shows when the capture starts at the SOP
    // The estimate's reference phase sets it, and the capture cases keep it a multiple of 2^11.
    if (t_first != t_sop) begin
      fail($sformatf("loop latency: capture packet %0d starts %0d cycles after its SOP sample", k, t_first - t_sop));
      return;
    end
    start_phase = longint'(records[0][61:49]) << 11;

    // Find the SOP row
    pulse = -1;
    best  = 0;
    for (int r = 0; r < record_count; r++) begin
      size = abs16(records[r][37:22]) + abs16(records[r][21:6]);
      if (records[r][38] && size > best) begin
        best  = size;
        pulse = r;
      end
    end
    if (pulse < 0) begin
      fail($sformatf("loop latency: capture packet %0d shows no on-time row", k));
      return;
    end
    t_comb = t_first + pulse;

    // Fit the delay to the control register
    fits  = 0;
    delay = 0;
    for (int d = 1; d <= 40; d++)
      if (phase_fits(j0, t_sop, t_first, pulse, d, freq, gains, start_phase)) begin
        fits++;
        delay = d;
      end
    if (fits != 1) begin
      fail($sformatf("loop latency: %0d delays to the control register fit the records of capture packet %0d", fits,
                     k));
      return;
    end

    latency = int'(t_comb + delay - t_sop);
    note($sformatf("capture packet %0d: SOP in S0 at cycle %0d, pulse at the combiner output at +%0d, control at +%0d",
                   k, t_sop, t_comb - t_sop, latency));
    if (latency > LATENCY_BOUND)
      fail($sformatf("loop latency %0d exceeds the bound of %0d cycles", latency, LATENCY_BOUND));
    if (latency_count > 0 && latency != latency_seen)
      fail($sformatf("loop latency %0d differs from %0d measured before", latency, latency_seen));
    if (latency != LATENCY_PLAN)
      fail($sformatf("loop latency %0d differs from the %0d cycles of the loop path schedule", latency,
                     LATENCY_PLAN));
    latency_seen = latency;
    latency_count++;
  endfunction

  function automatic longint abs16(input logic [15:0] value);
    longint v;
    v = sx(value, 16);
    return v < 0 ? -v : v;
  endfunction

  // Replay the carrier loop for one delay and compare P[23:11] with every record
  function automatic bit phase_fits(input int j0, input longint t_sop, input longint t_first, input int pulse,
                                    input int delay, input longint freq, input logic [31:0] gains,
                                    input longint start_phase);
    longint phase;
    longint acc;
    longint ctrl;
    longint error;
    longint v;
    longint cycle;
    int     r;

    phase = start_phase;
    acc   = 0;
    ctrl  = 0;
    for (cycle = t_sop; cycle < t_first + record_count; cycle++) begin
      r = int'(cycle - t_first);
      if (r >= 0 && records[r][61:49] != 13'(phase >> 11))
        return 1'b0;

      // Load the control register with the output for the on-time row delay cycles before
      r = int'(cycle - delay - t_first);
      if (r >= pulse && r < record_count && records[r][38]) begin
        error = sx(records[r][37:22], 16) < 0 ? -sx(records[r][21:6], 16) : sx(records[r][21:6], 16);
        v     = error * 256;
        acc   = sat(acc + (v >>> gains[12:8]), 24);
        ctrl  = sat((v >>> gains[4:0]) + acc, 24);
      end
      if (s0_valid(j0, cycle))
        phase = (phase + freq + ctrl) & 64'hFF_FFFF;
    end
    return 1'b1;
  endfunction

  function automatic bit s0_valid(input int from, input longint cycle);
    for (int j = from; j < hist_count && hist_cycle[j] <= cycle; j++)
      if (hist_cycle[j] == cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  // Wait helpers
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  // Send words and wait until the block has taken them all
  task automatic send_words(input int first, input int count, input bit from_late);
    int target;
    int guard;
    target = fab_in_accepted + fab_queue.size() + count;
    for (int k = first; k < first + count; k++)
      fab_queue.push_back(from_late ? late_words[k][32:0] : config_words[k][32:0]);
    guard = 0;
    while (fab_in_accepted < target) begin
      @(core_tick);
      guard++;
      if (guard > 20000)
        fail($sformatf("fab_in took %0d of %0d words in 20000 cycles", fab_in_accepted, target));
    end
  endtask

  // Send the configuration and let it reach the core
  // The configuration after power-on is sent once chest_ready is back, so it waits on fab_in_ready, which stays low
  // until the core has taken its reference copy. Its CTRL word follows the command word in the next fabric_clk cycle,
  // and in the workload run it arms the latency capture.
  task automatic configure();
    bit power_on;
    power_on = fab_in_accepted == 0;
    if (power_on)
      trial_word_index = 2;
    send_words(0, config_count, 1'b0);
    note($sformatf("config sent, %0d words", config_count));
    if (power_on && !trial_waited && test_name == "workload")
      fail("the configuration after power-on did not wait on fab_in_ready");
    if (power_on && trial_waited)
      note($sformatf("power-on: fab_in_ready back at fabric_clk edge %0d after the release, CTRL %08h taken at %0d",
                     trial_return_edges - trial_release_edges, config_words[1][31:0],
                     trial_taken_edges - trial_release_edges));
    while (core_cycle < fab_accept_cycle + 200)
      @(core_tick);
  endtask

  task automatic start_stimulus();
    new_epoch();
    chest_ptr      = 0;
    chest_accepted = 0;
    chest_left     = 0;
    stim_line   = 0;
    stim_done   = 1'b0;
    stim_active = 1'b1;
    note("stimulus started");
  endtask

  task automatic wait_stimulus();
    while (!stim_done)
      @(core_tick);
  endtask

  // Wait for an output packet in progress, then stall the output so that it stays in progress
  task automatic wait_mid_packet(input string what);
    while (!mid_packet) begin
      @(core_tick);
      if (stim_done)
        fail($sformatf("the stimulus ended with no output packet in progress for %s", what));
    end
    force_stall = 1'b1;
  endtask

  // Wait until every expected word is in and nothing more comes
  task automatic finish_output();
    longint start;
    while (exp_idx < expected_count || frame_type != 0 || core_reports_due + fabric_reports_due + no_set_due +
           id_read_due > 0) begin
      @(core_tick);
      if (core_cycle - last_word_cycle > 30000 && core_cycle - stim_cycle0 - stim_count > 30000)
        fail($sformatf("output stopped after %0d of %0d expected words; next expected %s", exp_idx, expected_count,
                       exp_idx < expected_count ? hex33(expected[exp_idx][32:0]) : "none"));
    end
    start = words_seen;
    wait_cycles(2000);
    if (words_seen != start)
      fail("extra output words after the expected stream");
    note($sformatf("%0d output words checked", words_seen));
  endtask

  // Core reset pulse, two core cycles unless told, at a given offset after a fabric edge
  task automatic pulse_core_reset(input real phase, input bit stall, input int cycles = 2);
    @(posedge fabric_clk);
    #(phase);
    core_resets++;
    if (stall)
      force_stall = 1'b1;
    core_rst_n       = 1'b0;
    core_rst_low     = 1'b1;
    core_fall_edges  = core_edges;
    core_waiting     = 1'b1;
    core_quiet       = 0;
    chest_abort      = !chest_resume;
    sop_on_ready     = 1'b0;
    core_reports_due++;
    note($sformatf("core reset %0d asserted %0.2f ns after a fabric_clk edge", core_resets, phase));
    #(cycles * core_period);
    core_rst_n         = 1'b1;
    core_rst_low       = 1'b0;
    core_rise_edges    = core_edges;
    core_release_cycle = core_cycle;
  endtask

  // Estimate from the first cycle after a core reset, and a SOP in the first ready cycle
  task automatic access_after_core_reset();
    chest_ptr      = 0;
    chest_accepted = 0;
    chest_left     = chest_count >= 128 ? group_length(0) : 0;
    sop_on_ready   = 1'b1;
    no_set_due++;
  endtask

  // Write CTRL with capture_arm set
  function automatic void queue_arm();
    fab_queue.push_back({1'b0, 32'h0100_0100});
    fab_queue.push_back({1'b1, shadow[0] | 32'h0000_0002});
    arm_word_index = fab_in_accepted + fab_queue.size();
    arm_check_due  = 1'b1;
  endfunction

  // Check that the arm word is taken past the reset port's synchronizer and before chest_ready is back
  function automatic void check_arm_window();
    longint since_fall;
    since_fall      = edge_core_edges - core_fall_edges;
    arm_taken_edges = edge_core_edges;
    if (since_fall < RESET_EDGES)
      fail($sformatf("bench: capture arm taken %0d core edges after core reset %0d was asserted, before the reset",
                     since_fall, core_resets));
    else if (!edge_core_waiting || edge_chest_ready)
      fail($sformatf("bench: capture arm taken %0d core edges after core reset %0d was asserted, with chest_ready back",
                     since_fall, core_resets));
    else
      note($sformatf("core reset %0d: capture arm taken %0d core edges after the reset was asserted", core_resets,
                     since_fall));
  endfunction

  // Reset for a number of fabric_clk cycles, at a given offset after a fabric edge. A reset alone, which no core
  // reset meets in its handshake, gets the check of the edge at which fab_in_ready returns.
  task automatic pulse_fabric_reset(input real phase, input int cycles, input bit alone);
    @(posedge fabric_clk);
    #(phase);
    fabric_resets++;
    fabric_alone       = alone;
    fabric_rst_n       = 1'b0;
    fabric_rst_low     = 1'b1;
    fabric_fall_edges  = fabric_edges;
    fabric_waiting     = 1'b1;
    fabric_window_seen = 1'b0;
    fabric_reports_due++;
    fab_queue.delete();
    note($sformatf("fabric reset %0d asserted %0.2f ns after a fabric_clk edge", fabric_resets, phase));
    #(cycles * FABRIC_PERIOD);
    fabric_rst_n      = 1'b1;
    fabric_rst_low    = 1'b0;
    fabric_rise_edges = fabric_edges;
    shadow_defaults();
  endtask

  // Move the fabric_clk edges later against core_clk
  task automatic shift_fabric_clock(input real shift);
    real lag_first;
    real lag_second;
    @(posedge fabric_clk);
    fabric_shift = shift;
    repeat (2) @(posedge fabric_clk);
    lag_first = $realtime - core_edge_time;
    @(posedge fabric_clk);
    lag_second = $realtime - core_edge_time;
    note($sformatf("fabric_clk moved by %0.2f ns, its edges now come %0.2f and %0.2f ns after a core_clk edge", shift,
                   lag_first, lag_second));
  endtask

  // Offer the first estimate of the case from the next cycle
  function automatic void offer_estimate();
    chest_ptr      = 0;
    chest_accepted = 0;
    chest_left     = group_length(0);
  endfunction

  // Write CTRL with capture_arm set, the command word having been sent before
  function automatic void queue_trial_arm();
    fab_queue.push_back({1'b1, shadow[0] | 32'h0000_0002});
    trial_word_index = fab_in_accepted + fab_queue.size();
    trial_taken      = 1'b0;
    trial_waited     = 1'b0;
    trial_returned   = 1'b0;
  endfunction

  function automatic void note_trial_taken();
    trial_taken       = 1'b1;
    trial_taken_edges = fabric_edges;
    trial_in_reset    = edge_core_waiting && !edge_chest_ready;
  endfunction

  // Send a SOP once the estimate has staged its set, and check the arm against the packet that follows. An arm taken
  // while the core is in reset must be lost, so the packet is a data packet, and an arm taken after chest_ready is
  // back must be applied, so the packet is a capture.
  task automatic judge_arm(input string what);
    int    guard;
    string moment;

    guard = 0;
    while (!trial_taken || chest_left > 0) begin
      @(core_tick);
      guard++;
      if (guard > 5000)
        fail($sformatf("%s: the arm word or the estimate was not taken in 5000 cycles", what));
    end
    moment = $sformatf("taken at fabric_clk edge %0d after the core release, chest_ready back at edge %0d",
                       trial_taken_edges - trial_release_edges, core_ready_fabric - trial_release_edges);
    wait_specials(what);
    wait_cycles(410);
    trial_header = 0;
    trial_watch  = 1'b1;
    sop_request  = 1'b1;
    guard = 0;
    while (trial_header == 0) begin
      @(core_tick);
      guard++;
      if (guard > 3000)
        fail($sformatf("%s: no packet followed the SOP", what));
    end
    if (trial_header == 3)
      fail($sformatf("%s: the SOP found no staged set", what));
    else if (trial_in_reset && trial_header == 2)
      fail($sformatf("%s: capture arm %s, in reset, was kept: the packet is a capture", what, moment));
    else if (!trial_in_reset && trial_header == 1)
      fail($sformatf("%s: capture arm %s, was lost: the packet is a data packet", what, moment));
    else if (trial_in_reset)
      note($sformatf("%s: capture arm %s, lost", what, moment));
    else
      note($sformatf("%s: capture arm %s, applied", what, moment));
  endtask

  // One arm trial: a core reset, with a fabric reset that starts with it when fabric_cycles is not 0, and the CTRL word
  // offered from the given fabric_clk edge after the core release
  task automatic arm_trial(input int offset, input int fabric_cycles);
    string what;
    int    taken;

    trials++;

    // Send the command word ahead, so that only the CTRL word meets the end of the reset
    if (fabric_cycles == 0) begin
      fab_queue.push_back({1'b0, 32'h0100_0100});
      while (fab_queue.size() > 0)
        @(core_tick);
    end

    // Reset at a fabric_clk edge of the same alignment to core_clk in every trial of a group
    @(posedge fabric_clk);
    while ($realtime - core_edge_time < core_period / 2.0)
      @(posedge fabric_clk);
    fork
      if (fabric_cycles > 0)
        pulse_fabric_reset(0.90, fabric_cycles, 1'b0);
    join_none
    pulse_core_reset(0.90, 1'b0);
    trial_release_edges = fabric_edges;

    // Offer the estimate once the core has taken the reset
    while (core_edges - core_fall_edges < RESET_EDGES)
      @(core_tick);
    offer_estimate();

    // Offer the words from their edges, which a fabric reset in progress makes later
    if (fabric_cycles > 0) begin
      repeat (offset - 2) @(posedge fabric_clk);
      fab_queue.push_back({1'b0, 32'h0100_0100});
      @(posedge fabric_clk);
    end else begin
      repeat (offset - 1) @(posedge fabric_clk);
    end
    queue_trial_arm();
    what = $sformatf("arm trial %0d, offered at edge %0d", trials, offset);

    // Check how long fab_in_ready stays low once chest_ready is back, which is after the end of the fabric's hold when
    // no fabric reset is involved
    while (!trial_taken)
      @(core_tick);
    if (fabric_cycles == 0 && trial_returned && trial_return_edges - core_ready_fabric > SPAN_CYCLES)
      fail($sformatf("%s: fab_in_ready returned %0d fabric_clk cycles after chest_ready, more than %0d", what,
                     trial_return_edges - core_ready_fabric, SPAN_CYCLES));

    // An arm taken at the same edge and in the same state as one before in the group has that trial's outcome
    taken = int'(trial_taken_edges - trial_release_edges);
    if (taken < 64 && trial_edge_seen[taken] && trial_edge_lost[taken] == trial_in_reset) begin
      note($sformatf("%s: taken at edge %0d like an earlier trial of this group, %s", what, taken,
                     trial_in_reset ? "lost" : "applied"));
      wait_specials(what);
      return;
    end
    judge_arm(what);
    if (taken < 64) begin
      trial_edge_seen[taken] = 1'b1;
      trial_edge_lost[taken] = trial_in_reset;
    end
  endtask

  function automatic void clear_trial_edges();
    foreach (trial_edge_seen[k]) begin
      trial_edge_seen[k] = 1'b0;
      trial_edge_lost[k] = 1'b0;
    end
  endfunction

  // Arm trials across the end of a core reset at three phases of fabric_clk, then with a fabric reset as well
  task automatic run_arm_trials();
    note("arm trials across the end of a core reset");
    exact_on     = 1'b0;
    loose_on     = 1'b1;
    quiet_active = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      if (phase > 0)
        shift_fabric_clock(0.17);
      clear_trial_edges();
      for (int offset = ARM_FIRST; offset <= ARM_LAST; offset++)
        arm_trial(offset, 0);
    end
    clear_trial_edges();
    for (int offset = BOTH_FIRST; offset <= BOTH_LAST; offset++)
      arm_trial(offset, 2);

    // Close the last trial's packet with a core reset
    pulse_core_reset(0.90, 1'b0);
    wait_specials("the last arm trial");
    quiet_active = 1'b0;
    note($sformatf("%0d arm trials ok", trials));
  endtask

  // Overlap trials

  // Start recording both ready ports at each fabric_clk edge
  function automatic void watch_start();
    watch_edge.delete();
    watch_in_ready.delete();
    watch_chest_ready.delete();
    watch_reports = "";
    watch_on      = 1'b1;
  endfunction

  // Index of the first recorded edge from a given edge on with a port at a level, -1 if there is none
  function automatic int watch_find(input bit chest, input longint from, input bit level);
    for (int k = 0; k < watch_edge.size(); k++)
      if (watch_edge[k] >= from && (chest ? watch_chest_ready[k] : watch_in_ready[k]) == level)
        return k;
    return -1;
  endfunction

  // Index of the first recorded edge at which a port is back high after being low from a given edge on
  function automatic int watch_return(input bit chest, input longint from);
    int low;
    low = watch_find(chest, from, 1'b0);
    return low < 0 ? -1 : watch_find(chest, watch_edge[low], 1'b1);
  endfunction

  // First and last fabric_clk edge after the release of a fabric reset alone at which fab_in_ready may rise
  function automatic int alone_first_edge();
    return int'($floor(2.0 * core_period / FABRIC_PERIOD)) + 8;
  endfunction

  function automatic int alone_last_edge();
    return int'($floor(3.0 * core_period / FABRIC_PERIOD)) + 8;
  endfunction

  // Settling span bound after the hold for a core reset, in fabric_clk cycles
  function automatic int span_after_hold();
    return int'($floor(6.0 * core_period / FABRIC_PERIOD)) + 3;
  endfunction

  // Offer a command word and note it, to check the cycle in which it is taken
  function automatic void queue_first(input logic [31:0] command);
    fab_queue.push_back({1'b0, command});
    first_word_index = fab_in_accepted + fab_queue.size();
    first_word_edges = 0;
  endfunction

  // Read a register back once the words before it are taken, and expect a value
  function automatic void queue_readback(input logic [7:0] address, input logic [31:0] value);
    fab_queue.push_back({1'b1, 32'h0200_0100 | 32'(address)});
    readback_due++;
    readback_header = 32'h5000_0100 | 32'(address);
    readback_value  = value;
  endfunction

  // Wait until a reset has reached its ports, so that a transfer offered from then on waits for the first cycle
  // after it
  task automatic wait_core_taken();
    while (core_edges - core_fall_edges < RESET_EDGES)
      @(core_tick);
  endtask

  task automatic wait_fabric_taken();
    while (fabric_edges - fabric_fall_edges < RESET_EDGES)
      @(posedge fabric_clk);
  endtask

  // Reset at a fabric_clk edge of one alignment to core_clk, after moving fabric_clk so that consecutive trials meet
  // core_clk at three phases
  task automatic align_overlap();
    shift_fabric_clock(0.17);
    @(posedge fabric_clk);
    while ($realtime - core_edge_time < core_period / 2.0)
      @(posedge fabric_clk);
  endtask

  // A fabric reset of two fabric_clk cycles, then a core reset of two core_clk cycles the given number of fabric_clk
  // cycles later, while the fabric reset's handshake is still open, so that the fabric reset ends inside the fabric
  // side's hold for the core reset. The bench writes CAPTURE_TRIGGER in the first cycle after the fabric reset, sends
  // an estimate beat and a SOP in the first cycle after the core reset, and offers a capture arm once chest_ready is
  // back, which must wait for the settling span and be applied.
  task automatic fabric_ends_in_core_hold(input int delay);
    string       what;
    logic [15:0] trigger;
    int          up;
    int          chest_up;
    int          span_first;
    int          span_end;
    int          guard;

    overlaps++;
    what    = $sformatf("overlap %0d (core reset %0d fabric_clk cycles after the fabric reset)", overlaps, delay);
    trigger = 16'(1 + overlaps % 15);
    align_overlap();
    watch_start();
    fork
      begin
        pulse_fabric_reset(0.90, 2, 1'b0);
        wait_fabric_taken();
        queue_first(32'h0100_0107);
        fab_queue.push_back({1'b1, 16'h0000, trigger});
      end
      begin
        repeat (delay) @(posedge fabric_clk);
        pulse_core_reset(0.90, 1'b0);
        trial_release_edges = fabric_edges;
        wait_core_taken();
        access_after_core_reset();
      end
    join

    // Offer the arm once chest_ready is back
    while (core_waiting)
      @(core_tick);
    fab_queue.push_back({1'b0, 32'h0100_0100});
    queue_trial_arm();
    guard = 0;
    while (!trial_taken) begin
      @(core_tick);
      guard++;
      if (guard > 2000)
        fail($sformatf("%s: the arm word was not taken in 2000 cycles", what));
    end
    watch_on = 1'b0;

    // The fabric reset ends while the core is still in reset, and its first cycle takes the write
    up       = watch_return(1'b0, fabric_rise_edges);
    chest_up = watch_return(1'b1, trial_release_edges);
    if (up < 0 || chest_up < 0)
      fail($sformatf("bench: %s: fab_in_ready or chest_ready not seen back", what));
    if (watch_chest_ready[up])
      fail($sformatf("bench: %s: chest_ready was back before fab_in_ready, so the resets did not overlap as planned",
                     what));
    if (first_word_edges != watch_edge[up])
      fail({$sformatf("%s: the write offered from the fabric reset was taken at fabric_clk edge %0d after the ", what,
                      first_word_edges - fabric_rise_edges),
            $sformatf("release, not in the first ready cycle at edge %0d", watch_edge[up] - fabric_rise_edges)});

    // A settling span follows the hold, and chest_ready returns inside it
    span_first = watch_find(1'b0, watch_edge[up], 1'b0);
    span_end   = span_first < 0 ? -1 : watch_find(1'b0, watch_edge[span_first], 1'b1);
    if (span_first < 0 || span_end < 0 || watch_edge[chest_up] < watch_edge[span_first] ||
        watch_edge[chest_up] >= watch_edge[span_end])
      fail({$sformatf("%s: chest_ready returned at fabric_clk edge %0d after the fabric release, outside a ", what,
                      watch_edge[chest_up] - fabric_rise_edges),
            $sformatf("settling span (fab_in_ready back at edge %0d, then low from edge %0d to %0d)",
                      watch_edge[up] - fabric_rise_edges,
                      span_first < 0 ? -1 : watch_edge[span_first] - fabric_rise_edges,
                      span_end < 0 ? -1 : watch_edge[span_end] - fabric_rise_edges - 1)});
    if (watch_edge[span_end] - watch_edge[span_first] > span_after_hold())
      fail($sformatf("%s: fab_in_ready low for %0d fabric_clk cycles after the hold, more than %0d", what,
                     watch_edge[span_end] - watch_edge[span_first], span_after_hold()));
    note($sformatf("%s: fab_in_ready back at edge %0d after the fabric release, low from %0d to %0d, chest_ready %0d",
                   what, watch_edge[up] - fabric_rise_edges, watch_edge[span_first] - fabric_rise_edges,
                   watch_edge[span_end] - fabric_rise_edges - 1, watch_edge[chest_up] - fabric_rise_edges));

    // The arm is applied, the first packet is number 1, and the write reads back
    trial_number = 1;
    judge_arm(what);
    queue_readback(8'h07, {16'h0000, trigger});
    wait_specials(what);
    trial_number = -1;
    note($sformatf("%s: reset reports%s", what, watch_reports));
  endtask

  // A core reset of two core_clk cycles, then a fabric reset of two fabric_clk cycles the given number of fabric_clk
  // cycles later, so that the core reset ends inside the core side's hold for the fabric reset. The bench sends an
  // estimate beat and a SOP in the first cycle after the core reset, and writes CTRL with capture_arm in the first
  // cycle after the fabric reset, which must be applied.
  task automatic core_ends_in_fabric_hold(input int delay);
    string what;
    int    up;
    int    chest_up;
    int    guard;

    overlaps++;
    what = $sformatf("overlap %0d (fabric reset %0d fabric_clk cycles after the core reset)", overlaps, delay);
    align_overlap();
    watch_start();
    core_report_optional = 1'b1;
    fork
      begin
        pulse_core_reset(0.90, 1'b0);
        trial_release_edges = fabric_edges;
        wait_core_taken();
        access_after_core_reset();
      end
      begin
        repeat (delay) @(posedge fabric_clk);
        pulse_fabric_reset(0.90, 2, 1'b1);
        wait_fabric_taken();
        queue_first(32'h0100_0100);
        queue_trial_arm();
        fab_queue.push_back({1'b1, 32'h0200_0114});
        id_read_due++;
      end
    join
    guard = 0;
    while (!trial_taken) begin
      @(core_tick);
      guard++;
      if (guard > 2000)
        fail($sformatf("%s: the arm word was not taken in 2000 cycles", what));
    end
    watch_on = 1'b0;

    // The core is back at least three fabric_clk edges before the fabric side, which then still holds the core
    up       = watch_return(1'b0, fabric_rise_edges);
    chest_up = watch_return(1'b1, trial_release_edges);
    if (up < 0 || chest_up < 0)
      fail($sformatf("bench: %s: fab_in_ready or chest_ready not seen back", what));
    if (watch_edge[chest_up] + 3 > watch_edge[up])
      fail($sformatf("bench: %s: chest_ready back at edge %0d, fab_in_ready at %0d, not the planned overlap", what,
                     watch_edge[chest_up] - trial_release_edges, watch_edge[up] - trial_release_edges));
    if (first_word_edges != watch_edge[up])
      fail({$sformatf("%s: the CTRL write offered from the fabric reset was taken at fabric_clk edge %0d after the ",
                      what, first_word_edges - fabric_rise_edges),
            $sformatf("release, not in the first ready cycle at edge %0d", watch_edge[up] - fabric_rise_edges)});
    note($sformatf("%s: chest_ready back at fabric_clk edge %0d after the core release, fab_in_ready at %0d", what,
                   watch_edge[chest_up] - trial_release_edges, watch_edge[up] - trial_release_edges));

    // The arm is applied and the first packet is number 1
    trial_number = 1;
    judge_arm(what);
    wait_specials(what);
    trial_number = -1;
    note($sformatf("%s: reset reports%s", what, watch_reports));
  endtask

  // Fabric resets that end inside the hold for a core reset, from late to early in the fabric reset's handshake, each
  // at three phases
  task automatic run_fabric_in_core_hold();
    note("fabric resets that end inside the hold for a core reset");
    exact_on     = 1'b0;
    loose_on     = 1'b1;
    quiet_active = 1'b1;
    for (int delay = FABRIC_FIRST_LATEST; delay >= FABRIC_FIRST_EARLIEST; delay--)
      for (int phase = 0; phase < 3; phase++)
        fabric_ends_in_core_hold(delay);
    quiet_active = 1'b0;
    note($sformatf("%0d overlap trials ok", overlaps));
  endtask

  // Core resets that end inside the hold for a fabric reset, each at three phases
  task automatic run_core_in_fabric_hold();
    note("core resets that end inside the hold for a fabric reset");
    exact_on     = 1'b0;
    loose_on     = 1'b1;
    quiet_active = 1'b1;
    for (int delay = CORE_FIRST_LATEST; delay >= CORE_FIRST_EARLIEST; delay--)
      for (int phase = 0; phase < 3; phase++)
        core_ends_in_fabric_hold(delay);
    quiet_active = 1'b0;
    note($sformatf("%0d overlap trials ok", overlaps));
  endtask

  // Drop trials

  // One drop trial: the case's packet waits in the FIFO under its stall, and a core reset comes the given number of
  // fabric_clk cycles after the first edge at which the output may be taken again. The words of the packet sent before
  // the flushed trailer, or the whole packet, and the rise of DROP_WORDS in the reset report must add up to the words
  // that the packet wrote into the FIFO.
  task automatic drop_trial(input int delay);
    string  what;
    longint drop_before;
    int     sent;
    int     dropped;
    int     packet_words;

    drop_trials++;
    what         = $sformatf("drop trial %0d (core reset %0d fabric_clk cycles after the stall)", drop_trials, delay);
    packet_words = expected_count - expected_base;
    drop_before  = drop_words_seen;
    exp_idx      = expected_base;
    exact_on     = 1'b1;
    loose_on     = 1'b0;
    start_stimulus();

    // Wait for the stall and its end
    wait (!fab_out_ready);
    wait (fab_out_ready);
    if (exp_idx != expected_base)
      fail($sformatf("%s: %0d words left before the stall ended", what, exp_idx - expected_base));

    // Reset the core from the given edge, counting the edge at which the first word is taken as 0
    repeat (delay) @(posedge fabric_clk);
    stim_active = 1'b0;
    pulse_core_reset(DROP_PHASE, 1'b0, DROP_RESET_CYCLES);
    wait_specials(what);

    // Every word of the packet is either sent or counted
    sent    = exp_idx - expected_base;
    dropped = int'(drop_words_seen - drop_before);
    if (sent + dropped != packet_words)
      fail($sformatf("%s: %0d words sent and DROP_WORDS up by %0d, %0d in all, but the packet wrote %0d", what, sent,
                     dropped, sent + dropped, packet_words));
    note($sformatf("%s: %0d words sent, DROP_WORDS up by %0d", what, sent, dropped));

    // Let the core take its settings again before the next packet
    while (core_waiting)
      @(core_tick);
    wait_cycles(200);
  endtask

  // Drop trials on the packet of their own case, from a core reset that clears the packet numbers
  task automatic run_drop_trials();
    note("drop trials: core resets as a stalled packet drains");
    case_dir = {case_root, "/", DROP_CASE};
    load_case();
    watchdog_end = $realtime + ((DROP_LAST - DROP_FIRST + 1) * (stim_count + 1000.0) + 120000.0) * core_period;
    exact_on = 1'b0;
    loose_on = 1'b1;
    pulse_core_reset(0.90, 1'b0);
    wait_specials("the reset before the drop trials");
    while (core_waiting)
      @(core_tick);
    configure();
    for (int delay = DROP_FIRST; delay <= DROP_LAST; delay++)
      drop_trial(delay);
    note($sformatf("%0d drop trials ok", drop_trials));
  endtask

  // Fabric resets that the stimulus of their own case places, each flushing the packets of a FIFO held by a stall.
  // A core reset first clears the packet numbers, and the bench sends the folder's config.hex. The stream must match
  // expected.hex, which holds each reset's report.
  task automatic run_flush_trials();
    int resets_before;

    note("flush trials: fabric resets while the last traceback of a packet runs");
    case_dir = {case_root, "/", FLUSH_CASE};
    load_case();
    watchdog_end = $realtime + (8.0 * stim_count + 120000.0) * core_period;
    exact_on   = 1'b0;
    loose_on   = 1'b1;
    pn_relaxed = 1'b0;
    pulse_core_reset(0.90, 1'b0);
    wait_specials("the reset before the flush trials");
    while (core_waiting)
      @(core_tick);
    configure();
    exp_idx       = expected_base;
    exact_on      = 1'b1;
    loose_on      = 1'b0;
    resets_before = fabric_resets;
    start_stimulus();
    wait_stimulus();
    finish_output();
    check_status_count();
    note($sformatf("%0d flush trials ok", fabric_resets - resets_before));
  endtask

  task automatic release_stall(input int fabric_cycles);
    repeat (fabric_cycles) @(posedge fabric_clk);
    force_stall = 1'b0;
  endtask

  task automatic wait_specials(input string what);
    int guard;
    guard = 0;
    // Wait for the read-backs of the overlap trials too
    while (core_reports_due + fabric_reports_due + no_set_due + id_read_due + readback_due > 0 ||
           frame_type != 0) begin
      @(core_tick);
      guard++;
      if (guard > 20000)
        fail($sformatf("reset report or status missing 20000 cycles after %s", what));
    end
  endtask

  // Runs
  task automatic run_plain();
    configure();
    start_stimulus();
    wait_stimulus();
    finish_output();
    check_status_count();
  endtask

  // Core resets of minimum width at three fabric_clk phases, then the case from the start
  task automatic run_core_reset();
    int guard;

    // Traffic up to a packet in progress at the output
    configure();
    start_stimulus();
    wait_mid_packet("core reset 1");
    stim_active = 1'b0;
    exact_off_at_report = 1'b1;
    pulse_core_reset(0.20, 1'b1);
    access_after_core_reset();
    noise_active = 1'b1;
    release_stall(40);
    wait_specials("core reset 1");

    // Let the estimate stage a set, then reset
    guard = 0;
    while (chest_left > 0 || guard < 450) begin
      @(core_tick);
      guard++;
    end
    pulse_core_reset(0.90, 1'b0);
    access_after_core_reset();
    wait_specials("core reset 2");

    // Reset in the middle of an estimate, which the engine resumes after the reset with its last beats
    // The block drops the resumed beats, up to their chest_last, and counts a framing error.
    while (chest_accepted < 40 && chest_count >= 128)
      @(core_tick);
    noise_active = 1'b0;
    chest_resume = 1'b1;
    pulse_core_reset(1.60, 1'b0);
    chest_resume = 1'b0;
    framing_due  = chest_left > 0;
    note($sformatf("core reset 3: the engine resumes with %0d beats", chest_left));
    new_epoch();
    exp_idx  = expected_base;
    exact_on = 1'b1;

    // Arm a capture late in the core reset, then restore the configuration
    // Five fabric cycles put the arm word at the end of the reset window, the last place where the rule holds. A kept
    // arm turns the first packet of the fresh case into a capture packet.
    repeat (5) @(posedge fabric_clk);
    queue_arm();
    configure();
    note($sformatf("core reset 3: chest_ready came back %0d core edges after the capture arm was taken",
                   core_ready_edges - arm_taken_edges));
    while (chest_left > 0)
      @(core_tick);
    wait_specials("core reset 3");

    // The case again, which must match exactly
    note("fresh case after the last core reset");
    start_stimulus();
    wait_stimulus();
    finish_output();
    if (arm_check_due)
      fail("no data or capture packet followed the capture arm written during core reset 3");

    run_arm_trials();
    run_fabric_in_core_hold();
    run_drop_trials();
  endtask

  // Fabric reset in the middle of an output packet, then the case from the start
  task automatic run_fabric_reset();
    configure();
    start_stimulus();
    wait_mid_packet("the fabric reset");

    // Reset for two fabric cycles, phased against core_clk
    @(posedge core_clk);
    #(core_period * 0.45);
    fabric_resets++;
    fabric_rst_n       = 1'b0;
    fabric_rst_low     = 1'b1;
    fabric_fall_edges  = fabric_edges;
    fabric_waiting     = 1'b1;
    fabric_window_seen = 1'b0;
    fabric_alone       = 1'b1;
    fabric_reports_due++;
    exact_on  = 1'b0;
    loose_on  = 1'b1;
    cut_quiet = 1'b1;
    fab_queue.delete();
    note("fabric reset asserted in mid-packet");
    #(2.0 * FABRIC_PERIOD);
    fabric_rst_n      = 1'b1;
    fabric_rst_low    = 1'b0;
    fabric_rise_edges = fabric_edges;
    shadow_defaults();

    // Read the ID from the first cycle after the reset, then restore the configuration
    fab_queue.push_back({1'b1, 32'h0200_0114});
    id_read_due++;
    force_stall = 1'b0;
    send_words(0, config_count, 1'b0);
    wait_stimulus();
    wait_specials("the fabric reset");
    while (core_cycle - last_word_cycle < 5000)
      @(core_tick);

    // The case again, which must match exactly apart from the packet numbers that the core kept counting
    note("fresh case after the fabric reset");
    cut_quiet  = 1'b0;
    loose_on   = 1'b0;
    exact_on   = 1'b1;
    exp_idx    = expected_base;
    pn_relaxed = 1'b1;
    pn_offset  = -1;
    configure();
    start_stimulus();
    wait_stimulus();
    finish_output();
    run_core_in_fabric_hold();
    run_flush_trials();
  endtask

  // Watchdog, which the drop trials move on
  initial begin : watchdog
    #1;
    wait (stim_count > 0);
    watchdog_end = (8.0 * stim_count + 120000.0) * core_period;
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_end));
  end

  // Main sequence
  initial begin : main
    init_state();

    // Idle inputs and both resets asserted from the start
    core_rst_n    = 1'b0;
    fabric_rst_n  = 1'b0;
    sample_valid  = 1'b0;
    sample_sop    = 1'b0;
    sample_i      = '0;
    sample_q      = '0;
    chest_valid   = 1'b0;
    chest_last    = 1'b0;
    chest_data    = '0;
    fab_in_valid  = 1'b0;
    fab_in_last   = 1'b0;
    fab_in_data   = '0;
    fab_out_ready = 1'b0;
    rng_corr_in   = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=<name> given");
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    case_dir      = {case_root, "/", test_name};
    measure_runs  = test_name == "workload" || test_name == "bubbles" || test_name == "window";
    fabric_offset = test_name == "core_reset" ? 0.61 : test_name == "fabric_reset" ? 0.83 : 0.37;
    note($sformatf("core_clk %0.3f ns, fabric_clk %0.3f ns offset %0.2f ns", core_period, FABRIC_PERIOD,
                   fabric_offset));
    load_case();
    start_clocks();

    // Release both resets and wait for the block
    #(25.3);
    fabric_rst_n      = 1'b1;
    core_rst_n        = 1'b1;
    fabric_rst_low    = 1'b0;
    core_rst_low      = 1'b0;
    core_rise_edges   = core_edges;
    fabric_rise_edges = fabric_edges;
    trial_release_edges = fabric_edges;
    while (core_waiting)
      @(core_tick);
    note("out of reset");

    case (test_name)
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      default:        run_plain();
    endcase

    // Figures
    if (measure_runs && latency_count == 0)
      fail("no capture packet gave a loop latency");
    if (test_name == "workload") begin
      if (!rate_measured)
        fail("no data packet gave a sample rate");
      $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    end
    if (measure_runs) begin
      note($sformatf("loop latency %0d cycles in %0d capture packets", latency_seen, latency_count));
      $display("FIGURE loop_latency_cycles %0d", latency_seen);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
