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

  // Write the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_enable        <= 1'b1;
      carrier_freq     <= '0;
      timing_freq      <= '0;
      mu_init          <= 16'h8000;
      carrier_kp       <= 5'd5;
      carrier_ki       <= 5'd13;
      timing_kp        <= 5'd9;
      timing_ki        <= 5'd15;
      combine_shift    <= 4'd8;
      soft_shift       <= 4'd7;
      burst_length     <= 5'd2;
      finger_count     <= 4'(NUM_FINGERS);
      scrambler_seed   <= 15'h7FFF;
      capture_trigger  <= '0;
      settings_written <= 1'b0;
      capture_arm      <= 1'b0;
    end else begin
      settings_written <= write_enable & (write_address < 8'h08);
      capture_arm      <= write_enable & (write_address == 8'h00) & write_data[1];
      if (write_enable) begin
        case (write_address)
          8'h00: begin
            rx_enable <= write_data[0];
          end
          8'h01: begin
            carrier_freq <= write_data[23:0];
          end
          8'h02: begin
            timing_freq <= write_data[15:0];
          end
          8'h03: begin
            mu_init <= write_data[15:0];
          end
          8'h04: begin
            carrier_kp <= write_data[4:0];
            carrier_ki <= write_data[12:8];
            timing_kp  <= write_data[20:16];
            timing_ki  <= write_data[28:24];
          end
          8'h05: begin
            combine_shift <= write_data[3:0];
            soft_shift    <= write_data[11:8];
            burst_length  <= write_data[20:16];
            finger_count  <= write_data[27:24];
          end
          8'h06: begin
            scrambler_seed <= write_data[14:0];
          end
          8'h07: begin
            capture_trigger <= write_data[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Count the events
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_words   <= '0;
      drop_packets <= '0;
      core_resets  <= '0;
      rx_errors    <= '0;
    end else begin
      if (core_reset_event) begin
        drop_words  <= drop_words + 32'(drop_words_add);
        core_resets <= core_resets + 32'd1;
      end
      if (drop_packet_event) begin
        drop_packets <= drop_packets + 32'd1;
      end
      if (rx_error_event) begin
        rx_errors <= rx_errors + 32'd1;
      end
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
