// Configuration registers and counters

module zrx_config_regs #(
  parameter int NUM_FINGERS = 7
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   read_address,
  output logic [31:0]  read_data,
  output logic [124:0] settings,
  output logic         settings_written,
  output logic         capture_arm,
  input  logic         core_reset_event,
  input  logic [6:0]   drop_words_add,
  input  logic         drop_packet_event,
  input  logic         rx_error_event
);

  logic        rx_enable;
  logic [23:0] carrier_freq;
  logic [15:0] timing_freq;
  logic [15:0] mu_init;
  logic [4:0]  carrier_kp;
  logic [4:0]  carrier_ki;
  logic [4:0]  timing_kp;
  logic [4:0]  timing_ki;
  logic [3:0]  combine_shift;
  logic [3:0]  soft_shift;
  logic [4:0]  burst_length;
  logic [3:0]  finger_count;
  logic [14:0] scrambler_seed;
  logic [15:0] capture_trigger;

  logic [31:0] drop_words;
  logic [31:0] drop_packets;
  logic [31:0] core_resets;
  logic [31:0] rx_errors;

  logic [7:1]  field_enable;
  logic [7:1]  field_clock;
  logic        reset_count_enable;
  logic        reset_count_clock;
  logic        drop_packet_enable;
  logic        drop_packet_clock;
  logic        error_count_enable;
  logic        error_count_clock;

  // Write the receive enable and flag each settings write and arm
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_enable        <= 1'b1;
      settings_written <= 1'b0;
      capture_arm      <= 1'b0;
    end else begin
      settings_written <= write_enable & (write_address < 8'h08);
      capture_arm      <= write_enable & (write_address == 8'h00) & write_data[1];
      if (write_enable & (write_address == 8'h00)) begin
        rx_enable <= write_data[0];
      end
    end
  end

  // Clock each setting register only on a reset and on a write to its address
  for (genvar address = 1; address < 8; address++) begin : g_field
    assign field_enable[address] = rst | (write_enable & (write_address == 8'(address)));

    zrx_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_enable[address]),
      .test_enable (scan_en),
      .gated_clk   (field_clock[address])
    );
  end

  // Write the carrier frequency
  always_ff @(posedge field_clock[1]) begin
    if (rst) begin
      carrier_freq <= '0;
    end else begin
      carrier_freq <= write_data[23:0];
    end
  end

  // Write the timing frequency
  always_ff @(posedge field_clock[2]) begin
    if (rst) begin
      timing_freq <= '0;
    end else begin
      timing_freq <= write_data[15:0];
    end
  end

  // Write the initial fraction
  always_ff @(posedge field_clock[3]) begin
    if (rst) begin
      mu_init <= 16'h8000;
    end else begin
      mu_init <= write_data[15:0];
    end
  end

  // Write the loop gains
  always_ff @(posedge field_clock[4]) begin
    if (rst) begin
      carrier_kp <= 5'd5;
      carrier_ki <= 5'd13;
      timing_kp  <= 5'd9;
      timing_ki  <= 5'd15;
    end else begin
      carrier_kp <= write_data[4:0];
      carrier_ki <= write_data[12:8];
      timing_kp  <= write_data[20:16];
      timing_ki  <= write_data[28:24];
    end
  end

  // Write the shifts, burst length and finger count
  always_ff @(posedge field_clock[5]) begin
    if (rst) begin
      combine_shift <= 4'd8;
      soft_shift    <= 4'd7;
      burst_length  <= 5'd2;
      finger_count  <= 4'(NUM_FINGERS);
    end else begin
      combine_shift <= write_data[3:0];
      soft_shift    <= write_data[11:8];
      burst_length  <= write_data[20:16];
      finger_count  <= write_data[27:24];
    end
  end

  // Write the scrambler seed
  always_ff @(posedge field_clock[6]) begin
    if (rst) begin
      scrambler_seed <= 15'h7FFF;
    end else begin
      scrambler_seed <= write_data[14:0];
    end
  end

  // Write the capture trigger
  always_ff @(posedge field_clock[7]) begin
    if (rst) begin
      capture_trigger <= '0;
    end else begin
      capture_trigger <= write_data[15:0];
    end
  end

  // Clock each counter only on a reset and on its event
  assign reset_count_enable = rst | core_reset_event;
  assign drop_packet_enable = rst | drop_packet_event;
  assign error_count_enable = rst | rx_error_event;

  zrx_clock_gate u_reset_count_gate (
    .clk         (clk),
    .enable      (reset_count_enable),
    .test_enable (scan_en),
    .gated_clk   (reset_count_clock)
  );

  zrx_clock_gate u_drop_packet_gate (
    .clk         (clk),
    .enable      (drop_packet_enable),
    .test_enable (scan_en),
    .gated_clk   (drop_packet_clock)
  );

  zrx_clock_gate u_error_count_gate (
    .clk         (clk),
    .enable      (error_count_enable),
    .test_enable (scan_en),
    .gated_clk   (error_count_clock)
  );

  // Count the core resets and the words they drop
  always_ff @(posedge reset_count_clock) begin
    if (rst) begin
      drop_words  <= '0;
      core_resets <= '0;
    end else begin
      drop_words  <= drop_words + 32'(drop_words_add);
      core_resets <= core_resets + 32'd1;
    end
  end

  // Count the dropped packets
  always_ff @(posedge drop_packet_clock) begin
    if (rst) begin
      drop_packets <= '0;
    end else begin
      drop_packets <= drop_packets + 32'd1;
    end
  end

  // Count the command errors
  always_ff @(posedge error_count_clock) begin
    if (rst) begin
      rx_errors <= '0;
    end else begin
      rx_errors <= rx_errors + 32'd1;
    end
  end

  // Read the registers
  always_comb begin
    case (read_address)
      8'h00: read_data = {31'd0, rx_enable};
      8'h01: read_data = {8'd0, carrier_freq};
      8'h02: read_data = {16'd0, timing_freq};
      8'h03: read_data = {16'd0, mu_init};
      8'h04: read_data = {3'd0, timing_ki, 3'd0, timing_kp, 3'd0, carrier_ki, 3'd0, carrier_kp};
      8'h05: read_data = {4'd0, finger_count, 3'd0, burst_length, 4'd0, soft_shift, 4'd0, combine_shift};
      8'h06: read_data = {17'd0, scrambler_seed};
      8'h07: read_data = {16'd0, capture_trigger};
      8'h10: read_data = drop_words;
      8'h11: read_data = drop_packets;
      8'h12: read_data = core_resets;
      8'h13: read_data = rx_errors;
      8'h14: read_data = {16'h5A52, 8'd0, 8'(NUM_FINGERS)};
      default: read_data = '0;
    endcase
  end

  // Pack the settings for the core
  assign settings = {capture_trigger, scrambler_seed, finger_count, burst_length, soft_shift, combine_shift,
                     timing_ki, timing_kp, carrier_ki, carrier_kp, mu_init, timing_freq, carrier_freq, rx_enable};

endmodule
