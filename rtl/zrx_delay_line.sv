// Rake delay line

module zrx_delay_line (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               farrow_valid,
  input  logic               farrow_sop,
  input  logic               farrow_on_time,
  input  logic               farrow_wrap,
  input  logic               farrow_wrap_forward,
  input  logic [9:0]         farrow_i,
  input  logic [9:0]         farrow_q,
  output logic [6:0]         write_row,
  output logic               mark_active,
  output logic [5:0]         mark_age,
  output logic               mark_forward,
  // Each row has its own gated clock, so the rows are driven from separate blocks by design
  /* verilator lint_off MULTIDRIVEN */
  output logic [64:0][19:0]  row_data,
  /* verilator lint_on MULTIDRIVEN */
  output logic               line_valid,
  output logic               line_sop,
  output logic               line_on_time
);

  logic [6:0]  write_pointer;
  logic        mark_valid;
  logic [5:0]  mark_count;
  logic        mark_direction;
  logic [64:0] row_enable;
  logic [64:0] row_clock;

  // Describe the row about to be written
  // A wrap row marks itself, and the SOP row starts without a mark.
  assign write_row = write_pointer;
  assign mark_active = ~farrow_sop & (farrow_wrap | mark_valid);
  assign mark_age = farrow_wrap ? 6'd0 : mark_count;
  assign mark_forward = farrow_wrap ? farrow_wrap_forward : mark_direction;

  // Advance the write pointer modulo 65 and age the wrap mark on valid rows
  // The line has one row more than a delay reaches, so that a finger at delay 63 can step back one row over a forward wrap.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer  <= '0;
      mark_valid     <= 1'b0;
      mark_count     <= '0;
      mark_direction <= 1'b0;
    end else if (farrow_valid) begin
      if (write_pointer == 7'd64) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (farrow_sop) begin
        mark_valid <= 1'b0;
      end else if (farrow_wrap) begin
        mark_valid     <= 1'b1;
        mark_count     <= 6'd1;
        mark_direction <= farrow_wrap_forward;
      end else begin
        mark_valid <= mark_valid & (mark_count != 6'd63);
        mark_count <= mark_count + 6'd1;
      end
    end
  end

  // Carry the row flags with the written row
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid   <= 1'b0;
      line_sop     <= 1'b0;
      line_on_time <= 1'b0;
    end else begin
      line_valid   <= farrow_valid;
      line_sop     <= farrow_sop;
      line_on_time <= farrow_on_time;
    end
  end

  // Write each row behind its own clock gate
  // The gates open during reset as well, so that every row clears.
  for (genvar r = 0; r < 65; r++) begin : g_row
    assign row_enable[r] = rst | (farrow_valid & (write_pointer == 7'(r)));

    zrx_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clock[r])
    );

    always_ff @(posedge row_clock[r]) begin
      if (rst) begin
        row_data[r] <= '0;
      end else begin
        row_data[r] <= {farrow_q, farrow_i};
      end
    end
  end

endmodule
