// Output FIFO register file wrapper

module zrx_ram_64x64 (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_macro_clk;
  logic read_macro_clk;

  // Clock each port only in the cycles that use it
  zrx_clock_gate u_write_clock_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_macro_clk)
  );

  zrx_clock_gate u_read_clock_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_macro_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_macro_clk),
    .rclk      (read_macro_clk)
  );

endmodule
