// Random traffic testbench for the lockstep

`timescale 1ns / 1ps

module lockstep_random_tb;

  // Sizes
  localparam int STIM_DEPTH     = 1 << 19;
  localparam int CHEST_DEPTH    = 1 << 15;
  localparam int CONFIG_DEPTH   = 1 << 10;
  localparam int NUM_FINGERS    = 7;
  localparam int ESTIMATE_BEATS = 128;

  // Clocks and drive points, in ps: core_clk edges fall on multiples of 500 ps and its inputs on multiples of 10 ps,
  // while fabric_clk edges and its inputs fall on 5 ps past a multiple of 10 ps, so that no input changes at an edge
  localparam int CORE_HALF_PS    = 500;
  localparam int CORE_DRIVE_PS   = 200;
  localparam int FABRIC_HALF_PS  = 1250;
  localparam int FABRIC_DRIVE_PS = 300;

  // Reset kinds
  localparam int RESET_NONE   = 0;
  localparam int RESET_CORE   = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH   = 3;

  // Sample sources
  localparam int SOURCE_PLAY  = 0;
  localparam int SOURCE_NOISE = 1;
  localparam int SOURCE_IDLE  = 2;

  // Output back-pressure
  localparam int OUTPUT_FREE   = 0;
  localparam int OUTPUT_RANDOM = 1;
  localparam int OUTPUT_STALL  = 2;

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
  int unsigned seed;
  longint      run_cycles;
  string       source_dir;

  // Source case
  logic [23:0] stimulus     [STIM_DEPTH];
  logic [67:0] chest_beats  [CHEST_DEPTH];
  logic [35:0] config_words [CONFIG_DEPTH];
  logic [35:0] late_words   [CONFIG_DEPTH];
  int          stim_count;
  int          sop_lines [$];
  int          chest_count;
  int          config_count;
  int          late_count;

  // Random state
  longint unsigned random_state;

  // Core side
  longint      core_cycle;
  int          sample_source;
  int          play_line;
  int          play_end;
  int          idle_left;
  int          idle_sop_line;
  int          chest_next;
  bit          last_bubble;
  logic [64:0] chest_queue [$];
  bit          chest_taken;
  int          chest_gap;
  int          late_requests;

  // Fabric side
  longint      fabric_cycle;
  logic [32:0] fab_queue [$];
  bit          in_taken;
  bit          out_taken;
  int          output_mode;
  longint      output_mode_left;
  int          stretch_ps;
  int          stretches;

  // Reset schedule
  int          reset_kind;
  longint      next_reset_cycle;
  int          core_reset_left;
  int          fabric_reset_left;
  bit          fabric_reset_request;
  bit          core_ready_wait;
  bit          ready_sop_due;
  bit          core_power_on;
  int          resets_started;
  int          first_kinds [3];
  bit          fabric_power_on;

  // Counts for the summary
  int          core_resets;
  int          fabric_resets;
  int          both_resets;
  int          core_accesses;
  int          fabric_accesses;
  int          ready_sops;
  int          resets_in_play;
  int          resets_in_packet;
  int          case_plays;
  int          idle_spans;
  int          sops_sent;
  int          estimates_queued;
  int          broken_estimates;
  int          packets_queued;
  int          arm_writes;
  int          reads_queued;
  int          malformed_packets;
  int          words_taken;
  int          words_out;
  int          packet_counts [8];
  bit          header_next;

  // Draw a 32-bit random word, xorshift64
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int one_in);
    return random_below(one_in) == 0;
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE:   return "core";
      RESET_FABRIC: return "fabric";
      default:      return "core and fabric";
    endcase
  endfunction

  // Read the source case, whose samples, estimates and configurations feed the traffic
  task automatic load_source();
    foreach (stimulus[k])
      stimulus[k] = '1;
    foreach (chest_beats[k])
      chest_beats[k] = '1;
    foreach (config_words[k])
      config_words[k] = '1;
    foreach (late_words[k])
      late_words[k] = '1;
    $readmemh({source_dir, "/stimulus.hex"}, stimulus);
    $readmemh({source_dir, "/chest.hex"}, chest_beats);
    $readmemh({source_dir, "/config.hex"}, config_words);
    $readmemh({source_dir, "/config_late.hex"}, late_words);
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stimulus[stim_count] !== '1)
      stim_count++;
    chest_count = 0;
    while (chest_count < CHEST_DEPTH && chest_beats[chest_count] !== '1)
      chest_count++;
    config_count = 0;
    while (config_count < CONFIG_DEPTH && config_words[config_count] !== '1)
      config_count++;
    late_count = 0;
    while (late_count < CONFIG_DEPTH && late_words[late_count] !== '1)
      late_count++;
    for (int line = 0; line < stim_count; line++)
      if (stimulus[line][17] && stimulus[line][16])
        sop_lines.push_back(line);
    if (stim_count == 0 || chest_count == 0 || config_count == 0) begin
      $display("RANDOM FAIL: source %s lacks stimulus.hex, chest.hex or config.hex", source_dir);
      $fatal(1, "missing source case");
    end
    $display("[random] source %s: %0d cycles, %0d SOPs, %0d estimate beats, %0d config words, %0d late words",
             source_dir, stim_count, sop_lines.size(), chest_count, config_count, late_count);
  endtask

  // Estimates
  function automatic void queue_case_estimate(input int first);
    int index;
    index = first;
    while (index < chest_count) begin
      chest_queue.push_back(chest_beats[index][64:0]);
      if (chest_beats[index][64])
        break;
      index++;
    end
    chest_next = (index + 1 < chest_count) ? index + 1 : 0;
    estimates_queued++;
  endfunction

  function automatic void queue_random_estimate();
    int beats;
    int last_at;

    // Send a whole estimate of random taps, or a broken one with chest_last early, late or missing
    beats   = ESTIMATE_BEATS;
    last_at = ESTIMATE_BEATS - 1;
    if (chance(3)) begin
      beats   = random_range(1, 2 * ESTIMATE_BEATS);
      last_at = chance(4) ? -1 : random_below(beats);
      broken_estimates++;
    end
    for (int k = 0; k < beats; k++)
      chest_queue.push_back({k == last_at, random_word(), random_word()});
    estimates_queued++;
  endfunction

  // Count the estimates that the case starts before a line
  function automatic int groups_before(input int line_limit);
    int groups;
    groups = 0;
    for (int line = 0; line < line_limit; line++)
      if (stimulus[line][18])
        groups++;
    return groups;
  endfunction

  // Find the first beat of an estimate of the case
  function automatic int group_first_beat(input int group);
    int first;
    first = 0;
    for (int index = 0; index < chest_count && group > 0; index++)
      if (chest_beats[index][64]) begin
        group--;
        first = (index + 1 < chest_count) ? index + 1 : 0;
      end
    return first;
  endfunction

  // Play the source case from a line, sending its estimates from there on
  function automatic void play_from(input int first_line, input int last_line);
    play_line     = first_line;
    play_end      = last_line > stim_count ? stim_count : last_line;
    chest_next    = group_first_beat(groups_before(first_line));
    sample_source = SOURCE_PLAY;
    case_plays++;
  endfunction

  function automatic void start_play();
    int first_line;
    first_line = chance(2) ? 0 : random_below(stim_count);
    play_from(first_line, chance(2) ? stim_count : first_line + random_range(500, 20000));
  endfunction

  // Hold sample_valid low, then play the case from one of its SOPs with the estimate that the case sends before it
  function automatic void start_idle();
    int group;

    sample_source = SOURCE_IDLE;
    idle_left     = random_range(100, 3000);
    idle_sop_line = sop_lines.size() > 0 ? sop_lines[random_below(sop_lines.size())] : 0;
    group         = groups_before(idle_sop_line) - 1;
    if (group >= 0) begin
      chest_queue.delete();
      queue_case_estimate(group_first_beat(group));
    end
    idle_spans++;
    $display("[random] core cycle %0d: samples idle for %0d cycles, then the case from its SOP at line %0d", core_cycle,
             idle_left, idle_sop_line);
  endfunction

  // Configuration packets
  function automatic logic [31:0] register_value(input int address);
    case (address)
      0: return chance(3) ? 32'h3 : (chance(8) ? 32'h0 : 32'h1);
      1: return 32'(random_range(-8000, 8000)) & 32'h00FF_FFFF;
      2: return 32'(random_range(-16, 16)) & 32'h0000_FFFF;
      3: return random_word() & 32'h0000_FFFF;
      4: return {3'd0, 5'(random_range(13, 17)), 3'd0, 5'(random_range(7, 11)), 3'd0, 5'(random_range(11, 15)), 3'd0,
                 5'(random_range(3, 7))};
      5: return {4'd0, 4'(random_range(1, NUM_FINGERS)), 3'd0, 5'(random_range(2, 16)), 4'd0,
                 4'(random_range(5, 9)), 4'd0, 4'(random_range(6, 10))};
      6: return random_word() & 32'h0000_7FFF;
      7: return 32'(random_range(0, 400));
      default: return random_word();
    endcase
  endfunction

  function automatic void queue_packet();
    int choice;
    int count;
    int address;
    int words;

    choice = random_below(100);
    packets_queued++;
    if (choice < 25) begin
      // Restore the source case's configuration
      for (int k = 0; k < config_count; k++)
        fab_queue.push_back(config_words[k][32:0]);
    end else if (choice < 35) begin
      // Arm a capture
      fab_queue.push_back({1'b0, 32'h0100_0100});
      fab_queue.push_back({1'b1, 32'h0000_0003});
      arm_writes++;
    end else if (choice < 65) begin
      // Write consecutive registers, sometimes a raw value or past the writable ones
      count   = random_range(1, 8);
      address = random_below(8 - count + 1);
      if (chance(8))
        address = chance(2) ? random_range(8, 8'h14) : random_range(8'h15, 8'hFF);
      fab_queue.push_back({1'b0, 8'h01, 8'h00, 8'(count), 8'(address)});
      for (int k = 0; k < count; k++)
        fab_queue.push_back({k == count - 1, chance(10) ? random_word() : register_value(address + k)});
      if (address == 0 && fab_queue[fab_queue.size() - count][1])
        arm_writes++;
    end else if (choice < 90) begin
      // Read registers, unused addresses included
      count   = random_range(1, 16);
      address = chance(4) ? random_below(256) : random_below(8'h15);
      fab_queue.push_back({1'b1, 8'h02, 8'h00, 8'(count), 8'(address)});
      reads_queued++;
    end else begin
      // Send a packet whose length does not match its command, or with another opcode
      count = random_range(1, 16);
      words = chance(2) ? count + random_range(1, 3) : random_below(count);
      fab_queue.push_back({words == 0, chance(3) ? 8'(random_range(3, 255)) : 8'h01, 8'h00, 8'(count),
                           8'(random_below(8))});
      for (int k = 0; k < words; k++)
        fab_queue.push_back({k == words - 1, register_value(random_below(8))});
      malformed_packets++;
    end
  endfunction

  // Output stream framing, for the packet counts
  function automatic void take_output(input logic [31:0] data, input bit last);
    words_out++;
    if (header_next)
      packet_counts[data[31:28] & 4'h7]++;
    header_next = last;
  endfunction

  // Clocks
  task automatic start_clocks(input int fabric_offset_ps);
    fork
      begin
        core_clk = 1'b0;
        forever #(CORE_HALF_PS * 1ps) core_clk = ~core_clk;
      end
      begin
        fabric_clk = 1'b0;
        #(fabric_offset_ps * 1ps);
        forever begin
          #(FABRIC_HALF_PS * 1ps);
          fabric_clk = ~fabric_clk;

          // Stretch a low phase to move fabric_clk against core_clk
          if (!fabric_clk && stretch_ps > 0) begin
            #(stretch_ps * 1ps);
            stretch_ps = 0;
          end
        end
      end
    join_none
  endtask

  // Change a reset port a little after the drive point, at a phase that varies against the other clock
  task automatic drive_core_reset(input bit value, input int delay_ps);
    #(delay_ps * 1ps);
    core_rst_n = value;
  endtask

  task automatic drive_fabric_reset(input bit value, input int delay_ps);
    #(delay_ps * 1ps);
    fabric_rst_n = value;
  endtask

  // Core domain: observe at the falling edge, drive after the rising edge
  task automatic core_observe();
    chest_taken = chest_valid && chest_ready;
    if (core_ready_wait && core_rst_n && chest_ready) begin
      core_ready_wait = 1'b0;
      ready_sop_due   = 1'b1;
    end
  endtask

  task automatic core_drive();
    logic [23:0] word;
    int          jitter_ps;

    core_cycle++;

    // Account for the beat taken at this edge
    if (chest_taken) begin
      void'(chest_queue.pop_front());
      chest_gap = chance(4) ? random_range(1, 3) : 0;
    end else if (chest_gap > 0) begin
      chest_gap--;
    end

    // Samples from the case, noise with single bubbles and rare SOPs, or none while the source is idle
    sample_valid = 1'b1;
    sample_sop   = 1'b0;
    sample_i     = 8'(random_range(-32, 31));
    sample_q     = 8'(random_range(-32, 31));
    if (sample_source == SOURCE_PLAY) begin
      if (play_line >= play_end) begin
        sample_source = SOURCE_NOISE;
      end else if (!last_bubble && chance(60)) begin
        sample_valid = 1'b0;
        last_bubble  = 1'b1;
      end else begin
        last_bubble = 1'b0;
        word = stimulus[play_line];
        if (word[21])
          late_requests++;
        if (word[18])
          queue_case_estimate(chest_next);
        sample_valid = word[17];
        sample_sop   = word[16];
        sample_i     = word[15:8];
        sample_q     = word[7:0];
        play_line++;
      end
    end else if (sample_source == SOURCE_IDLE) begin
      sample_valid = 1'b0;
      idle_left--;
      if (idle_left <= 0)
        play_from(idle_sop_line, idle_sop_line + random_range(2000, 20000));
    end else begin
      if (!last_bubble && chance(20)) begin
        sample_valid = 1'b0;
        last_bubble  = 1'b1;
      end else begin
        last_bubble = 1'b0;
        sample_sop  = chance(3000);
      end
      if (chance(6000))
        start_play();
      else if (chance(6000))
        start_idle();
      else if (chest_queue.size() == 0 && chance(2500))
        queue_random_estimate();
    end

    // Send a SOP in the first cycle of chest_ready after a core reset
    if (ready_sop_due) begin
      ready_sop_due = 1'b0;
      sample_valid  = 1'b1;
      sample_sop    = 1'b1;
      ready_sops++;
    end
    if (sample_valid && sample_sop)
      sops_sent++;

    // Reset schedule: start a reset when it is due, never over the other domain's own reset
    jitter_ps = 10 * random_range(0, 25);
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        fork
          drive_core_reset(1'b1, jitter_ps);
        join_none

        // Offer a sample, a SOP and an estimate beat in the first cycle after the release
        sample_valid = 1'b1;
        sample_sop   = chance(2);
        if (chest_queue.size() == 0)
          queue_case_estimate(chest_next);
        chest_gap       = 0;
        core_ready_wait = 1'b1;
        if (!core_power_on)
          core_accesses++;
        core_power_on = 1'b0;
        case (random_below(3))
          0:       start_play();
          1:       start_idle();
          default: ;
        endcase
      end
    end else if (reset_kind == RESET_NONE && core_cycle >= next_reset_cycle && core_rst_n && fabric_rst_n &&
                 fabric_reset_left == 0) begin
      if (resets_started < 3)
        reset_kind = first_kinds[resets_started];
      else
        reset_kind = random_below(100) < 42 ? RESET_CORE : (random_below(100) < 75 ? RESET_FABRIC : RESET_BOTH);
      resets_started++;
      $display("[random] core cycle %0d: %s reset", core_cycle, reset_name(reset_kind));
      if (reset_kind != RESET_FABRIC) begin
        core_reset_left = random_range(2, 8);
        fork
          drive_core_reset(1'b0, jitter_ps);
        join_none
        if (reset_kind == RESET_CORE)
          core_resets++;

        // Drop the rest of an estimate, or keep it as an engine that resumes
        if (chance(2))
          chest_queue.delete();
      end
      if (reset_kind != RESET_CORE)
        fabric_reset_request = 1'b1;
      if (reset_kind == RESET_BOTH)
        both_resets++;
      if (sample_source == SOURCE_PLAY)
        resets_in_play++;
      if (!header_next)
        resets_in_packet++;
    end

    // Schedule the next reset once both ports are released
    if (reset_kind != RESET_NONE && core_reset_left == 0 && fabric_reset_left == 0 && !fabric_reset_request &&
        core_rst_n && fabric_rst_n) begin
      reset_kind       = RESET_NONE;
      next_reset_cycle = core_cycle + (chance(5) ? random_range(20, 500) : random_range(4000, 30000));
    end

    // Estimate beats
    chest_valid = chest_queue.size() > 0 && chest_gap == 0;
    chest_last  = chest_valid ? chest_queue[0][64] : 1'b0;
    chest_data  = chest_valid ? chest_queue[0][63:0] : '0;

    // Correlator bus and scan inputs, which functional mode ignores
    rng_corr_in = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
    scan_in     = 16'(random_word());
  endtask

  // Fabric domain: observe at the falling edge, drive after the rising edge
  task automatic fabric_observe();
    in_taken  = fab_in_valid && fab_in_ready;
    out_taken = fab_out_valid && fab_out_ready;
    if (out_taken)
      take_output(fab_out_data, fab_out_last);
  endtask

  task automatic fabric_drive();
    int jitter_ps;
    bit access;

    fabric_cycle++;
    access = 1'b0;
    if (in_taken) begin
      void'(fab_queue.pop_front());
      words_taken++;
    end

    // Queue the case's late configuration when its stimulus asks, and random packets
    while (late_requests > 0) begin
      late_requests--;
      for (int k = 0; k < late_count; k++)
        fab_queue.push_back(late_words[k][32:0]);
    end
    if (fab_queue.size() == 0 && chance(1000))
      queue_packet();

    // Reset schedule
    jitter_ps = 10 * random_range(0, 80);
    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) begin
        fork
          drive_fabric_reset(1'b1, jitter_ps);
        join_none

        // Start afresh, since the reset dropped the input packet in progress, with a packet offered from the first cycle
        if (!fabric_power_on) begin
          fab_queue.delete();
          queue_packet();
          fabric_accesses++;
        end
        access          = 1'b1;
        header_next     = 1'b1;
        fabric_power_on = 1'b0;
      end
    end else if (fabric_reset_request) begin
      fabric_reset_request = 1'b0;
      fabric_reset_left    = random_range(2, 6);
      fork
        drive_fabric_reset(1'b0, jitter_ps);
      join_none
      if (reset_kind == RESET_FABRIC)
        fabric_resets++;
    end

    // Move fabric_clk against core_clk now and then
    if (chance(400)) begin
      stretch_ps = 10 * random_range(1, 99);
      stretches++;
    end

    // Input stream, whose offered word stays until it is taken
    fab_in_valid = fab_queue.size() > 0;
    fab_in_last  = fab_in_valid ? fab_queue[0][32] : 1'b0;
    fab_in_data  = fab_in_valid ? fab_queue[0][31:0] : '0;

    // Output back-pressure: free, random or long stalls
    if (output_mode_left == 0) begin
      output_mode      = random_below(3);
      output_mode_left = output_mode == OUTPUT_STALL ? random_range(50, 4000) : random_range(200, 8000);
    end
    output_mode_left--;
    case (output_mode)
      OUTPUT_FREE:   fab_out_ready = 1'b1;
      OUTPUT_RANDOM: fab_out_ready = chance(2);
      default:       fab_out_ready = 1'b0;
    endcase
    if (access)
      fab_out_ready = 1'b1;
  endtask

  // Run
  initial begin : run
    int fabric_offset_ps;
    int pick;
    int kind;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 200000;
    if (!$value$plusargs("source=%s", source_dir))
      source_dir = "tests/cases/workload";
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int k = 0; k < 8; k++)
      void'(random_word());
    $display("[random] seed %0d, %0d core cycles", seed, run_cycles);

    // Make each kind of reset one of the first three, in a random order
    first_kinds = '{RESET_CORE, RESET_FABRIC, RESET_BOTH};
    for (int k = 2; k > 0; k--) begin
      pick              = random_below(k + 1);
      kind              = first_kinds[k];
      first_kinds[k]    = first_kinds[pick];
      first_kinds[pick] = kind;
    end
    load_source();

    // Inputs at power-on, both resets asserted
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
    fab_out_ready = 1'b1;
    rng_corr_in   = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Clear the state, which must not rely on the simulator's start values
    core_cycle           = 0;
    fabric_cycle         = 0;
    sample_source        = SOURCE_NOISE;
    play_line            = 0;
    play_end             = 0;
    chest_next           = 0;
    last_bubble          = 1'b0;
    chest_taken          = 1'b0;
    chest_gap            = 0;
    late_requests        = 0;
    in_taken             = 1'b0;
    out_taken            = 1'b0;
    output_mode          = OUTPUT_FREE;
    output_mode_left     = 2000;
    stretch_ps           = 0;
    stretches            = 0;
    reset_kind           = RESET_BOTH;
    next_reset_cycle     = 0;
    core_reset_left      = 25;
    fabric_reset_left    = 10;
    fabric_reset_request = 1'b0;
    core_ready_wait      = 1'b0;
    ready_sop_due        = 1'b0;
    core_power_on        = 1'b1;
    resets_started       = 0;
    fabric_power_on      = 1'b1;
    resets_in_play       = 0;
    resets_in_packet     = 0;
    core_resets          = 0;
    fabric_resets        = 0;
    both_resets          = 0;
    core_accesses        = 0;
    fabric_accesses      = 0;
    ready_sops           = 0;
    case_plays           = 0;
    idle_spans           = 0;
    idle_left            = 0;
    idle_sop_line        = 0;
    sops_sent            = 0;
    estimates_queued     = 0;
    broken_estimates     = 0;
    packets_queued       = 0;
    arm_writes           = 0;
    reads_queued         = 0;
    malformed_packets    = 0;
    words_taken          = 0;
    words_out            = 0;
    header_next          = 1'b1;
    foreach (packet_counts[k])
      packet_counts[k] = 0;

    // Send the case's configuration first, which waits on fab_in_ready, and play the case from its first line
    for (int k = 0; k < config_count; k++)
      fab_queue.push_back(config_words[k][32:0]);
    start_play();

    // Start fabric_clk on a 5 ps point
    fabric_offset_ps = 10 * random_range(1, 124) + 5;
    start_clocks(fabric_offset_ps);

    fork
      forever begin
        @(negedge core_clk);
        core_observe();
        @(posedge core_clk);
        #(CORE_DRIVE_PS * 1ps);
        core_drive();
      end
      forever begin
        @(negedge fabric_clk);
        fabric_observe();
        @(posedge fabric_clk);
        #(FABRIC_DRIVE_PS * 1ps);
        fabric_drive();
      end
    join_none

    wait (core_cycle >= run_cycles);
    summary();
    $finish;
  end

  // Print the counts and fail when a kind of reset or access never happened
  task automatic summary();
    string missing;

    $display("[random] core resets %0d, fabric resets %0d, both together %0d (power-on aside)", core_resets,
             fabric_resets, both_resets);
    $display("[random] accesses in the first cycle after a release: core %0d, fabric %0d; SOPs at the first chest_ready %0d",
             core_accesses, fabric_accesses, ready_sops);
    $display("[random] resets while a case plays %0d, inside an output packet %0d", resets_in_play, resets_in_packet);
    $display("[random] samples: %0d case plays, %0d idle spans, %0d SOPs, %0d estimates queued (%0d broken), %0d fabric_clk stretches",
             case_plays, idle_spans, sops_sent, estimates_queued, broken_estimates, stretches);
    $display("[random] input stream: %0d packets queued (%0d arm writes, %0d reads, %0d malformed), %0d words taken",
             packets_queued, arm_writes, reads_queued, malformed_packets, words_taken);
    $display("[random] output stream: %0d words, packets: data %0d, capture %0d, status %0d, reset report %0d, read response %0d",
             words_out, packet_counts[1], packet_counts[2], packet_counts[3], packet_counts[4], packet_counts[5]);
    missing = "";
    if (core_resets == 0)
      missing = {missing, " core reset"};
    if (fabric_resets == 0)
      missing = {missing, " fabric reset"};
    if (both_resets == 0)
      missing = {missing, " overlapping reset"};
    if (core_accesses < core_resets + both_resets)
      missing = {missing, " core access after a release"};
    if (fabric_accesses < fabric_resets + both_resets)
      missing = {missing, " fabric access after a release"};
    if (packet_counts[1] == 0)
      missing = {missing, " data packet"};
    if (packet_counts[2] == 0)
      missing = {missing, " capture packet"};
    if (packet_counts[5] == 0)
      missing = {missing, " read response"};
    if (missing != "") begin
      $display("RANDOM FAIL: none of:%s", missing);
      $error("random run incomplete");
    end else begin
      $display("RANDOM PASS: seed %0d, %0d core cycles", seed, core_cycle);
    end
  endtask

endmodule
