// Enable duty probe

module zrx_enable_probe #(
  parameter int CORE_SIGNALS   = 1,
  parameter int FABRIC_SIGNALS = 1,
  parameter int GATED_CLOCKS   = 1,
  parameter int MARGINS        = 5,
  parameter int MARGIN [MARGINS] = '{0, 8, 16, 24, 32}
) (
  input logic                      core_clk,
  input logic                      fabric_clk,
  input logic [CORE_SIGNALS-1:0]   core_signal,
  input logic [FABRIC_SIGNALS-1:0] fabric_signal,
  input logic [GATED_CLOCKS-1:0]   gated_clock,
  input logic                      idle
);

  longint core_cycles = 0;
  longint fabric_cycles = 0;
  longint core_high [CORE_SIGNALS];
  longint fabric_high [FABRIC_SIGNALS];
  longint gated_edges [GATED_CLOCKS];
  longint idle_run = 0;
  longint idle_usable [MARGINS];

  initial begin
    for (int s = 0; s < CORE_SIGNALS; s++) core_high[s] = 0;
    for (int s = 0; s < FABRIC_SIGNALS; s++) fabric_high[s] = 0;
    for (int s = 0; s < GATED_CLOCKS; s++) gated_edges[s] = 0;
    for (int m = 0; m < MARGINS; m++) idle_usable[m] = 0;
  end

  // Count the core cycles in which each signal is high before the edge
  always @(posedge core_clk) begin
    core_cycles++;
    for (int s = 0; s < CORE_SIGNALS; s++) begin
      if (core_signal[s] === 1'b1) core_high[s]++;
    end
  end

  // Count the fabric cycles in which each signal is high before the edge
  always @(posedge fabric_clk) begin
    fabric_cycles++;
    for (int s = 0; s < FABRIC_SIGNALS; s++) begin
      if (fabric_signal[s] === 1'b1) fabric_high[s]++;
    end
  end

  // Count the edges that each gated clock passes
  for (genvar g = 0; g < GATED_CLOCKS; g++) begin : g_gated
    always @(posedge gated_clock[g]) begin
      gated_edges[g]++;
    end
  end

  // Add up idle runs, each shortened by the margin in which a gate must already be open
  always @(posedge core_clk) begin
    if (idle === 1'b1) begin
      idle_run++;
    end else begin
      close_idle_run();
    end
  end

  function automatic void close_idle_run();
    for (int m = 0; m < MARGINS; m++) begin
      if (idle_run > MARGIN[m]) idle_usable[m] += idle_run - MARGIN[m];
    end
    idle_run = 0;
  endfunction

  // Write the counts at the end of the run
  final begin
    string path;
    int file;
    close_idle_run();
    if (!$value$plusargs("power_counts=%s", path)) path = "enable_counts.txt";
    file = $fopen(path, "w");
    $fwrite(file, "cycles core %0d\n", core_cycles);
    $fwrite(file, "cycles fabric %0d\n", fabric_cycles);
    for (int s = 0; s < CORE_SIGNALS; s++) $fwrite(file, "core %0d %0d\n", s, core_high[s]);
    for (int s = 0; s < FABRIC_SIGNALS; s++) $fwrite(file, "fabric %0d %0d\n", s, fabric_high[s]);
    for (int s = 0; s < GATED_CLOCKS; s++) $fwrite(file, "gated %0d %0d\n", s, gated_edges[s]);
    for (int m = 0; m < MARGINS; m++) $fwrite(file, "idle %0d %0d\n", MARGIN[m], idle_usable[m]);
    $fclose(file);
    $display("enable_probe: counts of %0d core and %0d fabric cycles written to %s", core_cycles, fabric_cycles, path);
  end

endmodule
