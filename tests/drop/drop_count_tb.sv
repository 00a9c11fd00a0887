// Drop count testbench of the output FIFO

`timescale 1ns / 1ps

module drop_count_tb;

  // Clocks, the core's at 2.5, 3 or 2 rises in a fabric_clk period by the seed unless +core_ns gives it, and the
  // longest wait for the fabric side to count a core reset
  localparam real FABRIC_PERIOD = 2.5;
  localparam real CORE_PERIODS [3] = '{1.0, 0.84, 1.24};
  localparam int  EVENT_LIMIT   = 2000;

  // Core_clk cycles before the hold in which a write counts as one that the read side may not have seen
  localparam int IN_FLIGHT_CYCLES = 8;

  // Ports of the units
  logic        core_clk;
  logic        core_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        core_rst;
  logic        core_hold;
  logic        core_peer_reset;
  logic        core_reset_request;
  logic        fabric_rst;
  logic        fabric_hold;
  logic        fabric_reset_acked;
  logic        fabric_core_reset;
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic [6:0]  fifo_level;
  logic        fifo_flush;
  logic        read_valid;
  logic [63:0] read_data;
  logic        read_take;
  logic [6:0]  drop_words;

  // Reset control and FIFO as the top wires them
  zrx_reset_ctrl u_reset_ctrl (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .core_rst           (core_rst),
    .core_hold          (core_hold),
    .core_peer_reset    (core_peer_reset),
    .core_reset_request (core_reset_request),
    .fabric_rst         (fabric_rst),
    .fabric_hold        (fabric_hold),
    .fabric_reset_acked (fabric_reset_acked),
    .fabric_core_reset  (fabric_core_reset)
  );

  zrx_out_fifo u_out_fifo (
    .scan_en    (1'b0),
    .write_clk  (core_clk),
    .write_hold (core_hold),
    .write_keep (core_reset_request),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data),
    .fifo_level (fifo_level),
    .fifo_flush (fifo_flush),
    .read_clk   (fabric_clk),
    .read_rst   (fabric_rst),
    .read_hold  (fabric_hold),
    .read_valid (read_valid),
    .read_data  (read_data),
    .read_take  (read_take),
    .drop_words (drop_words)
  );

  // Run settings
  int  seed;
  int  resets_wanted;
  real core_period;
  bit  failed;

  // Traffic
  int  write_percent;
  int  take_percent;
  bit  take_enable;
  bit  write_accepted;
  bit  word_taken;
  real fabric_stretch;

  // Counts of the current epoch, which each counted core reset ends
  int     epoch;
  int     written;
  int     taken;
  longint core_edges;
  longint last_write_edge;
  longint hold_edge;
  bit     hold_seen;

  // Totals
  int resets_applied;
  int resets_counted;
  int resets_dropping;
  int resets_in_flight;
  int dropped_total;

  task automatic fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("DROP COUNT FAIL at %0.3f ns, core reset %0d: %s", $realtime, resets_applied, message);
    $fatal(1, "%s", message);
  endtask

  // Clocks, with a low phase of fabric_clk stretched now and then to move its edges against core_clk
  initial begin
    core_clk = 1'b0;
    #0.001;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.37;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
      if (!fabric_clk && fabric_stretch > 0.0) begin
        #(fabric_stretch);
        fabric_stretch = 0.0;
      end
    end
  end

  // Core side: note the accepted write, then offer the next word
  always @(negedge core_clk)
    write_accepted = fifo_write && fifo_level != 7'd64 && !core_hold;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_hold && !hold_seen)
      hold_edge = core_edges;
    hold_seen = core_hold;
    if (write_accepted) begin
      written++;
      last_write_edge = core_edges;
    end
    #0.2;
    fifo_write = $urandom_range(99) < write_percent;
    fifo_data  = {32'(epoch), 32'(written)};
  end

  // Fabric side: check each word taken and the count of each core reset
  always @(negedge fabric_clk) begin
    word_taken = read_valid && read_take;
    if (word_taken && read_data != {32'(epoch), 32'(taken)})
      fail($sformatf("word %h taken, expected epoch %0d word %0d", read_data, epoch, taken));
    if (word_taken && taken >= written)
      fail($sformatf("word %0d taken, but only %0d written", taken, written));
    if (fabric_core_reset) begin
      if (32'(drop_words) != written - taken)
        fail($sformatf("DROP_WORDS adds %0d, but %0d words were written and %0d taken", drop_words, written, taken));
      resets_counted++;
      dropped_total += written - taken;
      if (written > taken)
        resets_dropping++;
      if (last_write_edge > 0 && hold_edge - last_write_edge < IN_FLIGHT_CYCLES && written > taken)
        resets_in_flight++;
    end
  end

  always @(posedge fabric_clk) begin
    if (word_taken)
      taken++;
    if (fabric_core_reset) begin
      epoch++;
      written         = 0;
      taken           = 0;
      last_write_edge = 0;
    end
    #0.3;
    take_enable = $urandom_range(99) < take_percent;
  end

  assign read_take = read_valid & take_enable;

  // Core resets of two to six core_clk cycles at random phases, each apart from the last one's handshake
  task automatic core_reset();
    int guard;
    #($urandom_range(999) / 1000.0);
    resets_applied++;
    core_rst_n = 1'b0;
    #($urandom_range(6, 2) * core_period);
    core_rst_n = 1'b1;
    guard = 0;
    while (resets_counted < resets_applied) begin
      @(posedge core_clk);
      guard++;
      if (guard > EVENT_LIMIT)
        fail($sformatf("the fabric side did not count the reset within %0d core_clk cycles", EVENT_LIMIT));
    end
    while (core_hold)
      @(posedge core_clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("resets=%d", resets_wanted))
      resets_wanted = 2000;
    if (!$value$plusargs("core_ns=%f", core_period))
      core_period = CORE_PERIODS[seed % 3];
    void'($urandom(seed));
    failed           = 1'b0;
    epoch            = 0;
    written          = 0;
    taken            = 0;
    core_edges       = 0;
    last_write_edge  = 0;
    hold_edge        = 0;
    hold_seen        = 1'b1;
    resets_applied   = 0;
    resets_counted   = 0;
    resets_dropping  = 0;
    resets_in_flight = 0;
    dropped_total    = 0;
    fabric_stretch   = 0.0;
    write_percent    = 0;
    take_percent     = 0;
    take_enable      = 1'b0;
    fifo_write       = 1'b0;
    fifo_data        = '0;

    // Power-on with both resets, whose count the fabric side's own reset clears
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #25.3;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    while (core_hold || fabric_hold)
      @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    if (resets_counted != 1)
      fail($sformatf("the power-on reset was counted %0d times", resets_counted));
    resets_counted  = 0;
    resets_dropping = 0;
    dropped_total   = 0;
    $display("drop count: seed %0d, core_clk %0.2f ns, out of the power-on reset at %0.1f ns", seed, core_period,
             $realtime);

    // Traffic of random rates between core resets, at a new fabric_clk phase each time
    repeat (resets_wanted) begin
      write_percent  = $urandom_range(2) == 0 ? 100 : $urandom_range(100, 20);
      take_percent   = $urandom_range(3) == 0 ? 0 : $urandom_range(100, 5);
      fabric_stretch = $urandom_range(990, 10) / 1000.0;
      repeat ($urandom_range(400, 20)) @(posedge core_clk);

      // Let the output drain for a while before some resets
      if ($urandom_range(2) == 0) begin
        write_percent = 0;
        take_percent  = 100;
        repeat ($urandom_range(150)) @(posedge core_clk);
      end
      core_reset();
      if (resets_applied % 500 == 0)
        $display("drop count: %0d core resets, %0d words dropped", resets_applied, dropped_total);
    end

    if (resets_counted != resets_applied)
      fail($sformatf("%0d core resets applied, %0d counted", resets_applied, resets_counted));
    if (resets_in_flight == 0)
      fail("no core reset came within a few cycles of a write that it dropped");
    $display({"DROP COUNT PASS: ", $sformatf("core_clk %0.2f ns, %0d core resets, %0d of them dropping words (%0d in all), ",
              core_period, resets_counted, resets_dropping, dropped_total),
              $sformatf("%0d within %0d core_clk cycles of a dropped write", resets_in_flight, IN_FLIGHT_CYCLES)});
    $finish;
  end

endmodule
