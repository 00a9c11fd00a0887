// Fabric stream interface

module zrx_fabric_if (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        core_reset_seen,
  input  logic        input_wait,
  input  logic        fab_in_valid,
  input  logic        fab_in_last,
  input  logic [31:0] fab_in_data,
  output logic        fab_in_ready,
  output logic        fab_out_valid,
  output logic        fab_out_last,
  output logic [31:0] fab_out_data,
  input  logic        fab_out_ready,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_take,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        drop_packet_event,
  output logic        rx_error_event
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;

  localparam logic [1:0] TAG_PHR     = 2'b00;
  localparam logic [1:0] TAG_STATUS  = 2'b10;
  localparam logic [1:0] TAG_CAPTURE = 2'b11;

  localparam logic [31:0] FLUSHED_TRAILER = 32'h0000_0020;

  typedef enum logic [1:0] {
    IN_COMMAND,
    IN_WRITE,
    IN_DROP
  } in_state_t;

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_REPORT,
    OUT_RESPONSE,
    OUT_PACKET
  } out_state_t;

  // Input parser
  in_state_t   in_state;
  logic        in_accept;
  logic [7:0]  command_opcode;
  logic [7:0]  command_count;
  logic [7:0]  command_address;
  logic        count_valid;
  logic [7:0]  next_address;
  logic [4:0]  remaining;
  logic        response_pending;
  logic [7:0]  response_address;
  logic [4:0]  response_count;
  logic        command_write;
  logic        command_read;
  logic        address_enable;
  logic        address_clock;
  logic        response_enable;
  logic        response_clock;

  // Output builder
  out_state_t  out_state;
  out_state_t  out_state_next;
  logic        out_load;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word_data;
  logic [4:0]  word_index;
  logic [4:0]  word_index_next;
  logic        capture_half;
  logic        capture_half_next;
  logic        report_pending;
  logic        report_core;
  logic        report_fabric;
  logic        report_sent;
  logic        response_sent;
  logic        flush_pending;
  logic        flush_sent;
  logic [1:0]  fifo_tag;
  logic        out_valid;

  // Take input words unless a read response is waiting
  assign fab_in_ready    = ~rst & ~response_pending & ~input_wait;
  assign in_accept       = fab_in_valid & fab_in_ready;
  assign command_opcode  = fab_in_data[31:24];
  assign command_count   = fab_in_data[15:8];
  assign command_address = fab_in_data[7:0];
  assign count_valid     = (command_count != 8'd0) & (command_count <= 8'd16);

  // Write registers word by word
  assign write_enable  = in_accept & (in_state == IN_WRITE);
  assign write_address = next_address;
  assign write_data    = fab_in_data;

  // Parse the configuration packets
  always_ff @(posedge clk) begin
    if (rst) begin
      in_state         <= IN_COMMAND;
      response_pending <= 1'b0;
      rx_error_event   <= 1'b0;
    end else begin
      rx_error_event <= 1'b0;
      if (response_sent) begin
        response_pending <= 1'b0;
      end
      if (in_accept) begin
        case (in_state)
          IN_COMMAND: begin
            if ((command_opcode == OPCODE_WRITE) && count_valid) begin
              if (fab_in_last) begin
                rx_error_event <= 1'b1;
              end else begin
                in_state <= IN_WRITE;
              end
            end else if ((command_opcode == OPCODE_READ) && count_valid) begin
              response_pending <= 1'b1;
              if (~fab_in_last) begin
                rx_error_event <= 1'b1;
                in_state       <= IN_DROP;
              end
            end else begin
              rx_error_event <= 1'b1;
              if (~fab_in_last) begin
                in_state <= IN_DROP;
              end
            end
          end
          IN_WRITE: begin
            if (fab_in_last) begin
              rx_error_event <= (remaining != 5'd1);
              in_state       <= IN_COMMAND;
            end else if (remaining == 5'd1) begin
              rx_error_event <= 1'b1;
              in_state       <= IN_DROP;
            end
          end
          default: begin
            if (fab_in_last) begin
              in_state <= IN_COMMAND;
            end
          end
        endcase
      end
    end
  end

  // Decode the accepted command word
  assign command_write = in_accept & (in_state == IN_COMMAND) & (command_opcode == OPCODE_WRITE) & count_valid;
  assign command_read  = in_accept & (in_state == IN_COMMAND) & (command_opcode == OPCODE_READ) & count_valid;

  // Clock the write address and count only on a reset, a write command and a written word
  assign address_enable = rst | command_write | write_enable;

  zrx_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  // Start a write at its command, then step through the words
  always_ff @(posedge address_clock) begin
    if (rst) begin
      next_address <= '0;
      remaining    <= '0;
    end else if (in_state == IN_WRITE) begin
      next_address <= next_address + 8'd1;
      remaining    <= remaining - 5'd1;
    end else begin
      next_address <= command_address;
      remaining    <= command_count[4:0];
    end
  end

  // Clock the read address and count only on a reset and a read command
  assign response_enable = rst | command_read;

  zrx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  // Keep the read command for its response
  always_ff @(posedge response_clock) begin
    if (rst) begin
      response_address <= '0;
      response_count   <= '0;
    end else begin
      response_address <= command_address;
      response_count   <= command_count[4:0];
    end
  end

  // Load a new output word when the register is empty or being taken
  // Close the output in the first cycle of a reset, before the flop has cleared
  assign fab_out_valid = out_valid & ~rst;
  assign out_load      = ~out_valid | fab_out_ready;
  assign fifo_tag = fifo_data[63:62];

  always_comb begin
    if (out_state == OUT_REPORT) begin
      read_address = 8'h10 + 8'(word_index);
    end else begin
      read_address = response_address + 8'(word_index);
    end
  end

  // Choose the next word: a reset report, a read response, then the FIFO
  always_comb begin
    out_state_next    = out_state;
    word_valid        = 1'b0;
    word_last         = 1'b0;
    word_data         = '0;
    word_index_next   = word_index;
    capture_half_next = capture_half;
    fifo_take         = 1'b0;
    report_sent       = 1'b0;
    response_sent     = 1'b0;
    flush_sent        = 1'b0;
    if (out_load) begin
      case (out_state)
        OUT_IDLE: begin
          word_index_next   = '0;
          capture_half_next = 1'b0;
          if (report_pending) begin
            word_valid     = 1'b1;
            word_data      = {4'h4, 26'd0, report_fabric, report_core | core_reset_seen};
            report_sent    = 1'b1;
            out_state_next = OUT_REPORT;
          end else if (response_pending) begin
            word_valid     = 1'b1;
            word_data      = {4'h5, 15'd0, response_count, response_address};
            out_state_next = OUT_RESPONSE;
          end else if (fifo_valid) begin
            case (fifo_tag)
              TAG_PHR: begin
                word_valid     = 1'b1;
                word_data      = {4'h1, 15'd0, fifo_data[12:0]};
                fifo_take      = 1'b1;
                out_state_next = OUT_PACKET;
              end
              TAG_CAPTURE: begin
                word_valid     = 1'b1;
                word_data      = {4'h2, 28'd0};
                out_state_next = OUT_PACKET;
              end
              TAG_STATUS: begin
                word_valid     = 1'b1;
                word_data      = {4'h3, 28'd0};
                out_state_next = OUT_PACKET;
              end
              // Drop a data word that no PHR word has opened
              default: begin
                fifo_take = 1'b1;
              end
            endcase
          end
        end
        OUT_REPORT: begin
          word_valid      = 1'b1;
          word_data       = read_data;
          word_last       = (word_index == 5'd1);
          word_index_next = word_index + 5'd1;
          if (word_last) begin
            out_state_next = OUT_IDLE;
          end
        end
        OUT_RESPONSE: begin
          word_valid      = 1'b1;
          word_data       = read_data;
          word_last       = (word_index == response_count - 5'd1);
          word_index_next = word_index + 5'd1;
          if (word_last) begin
            response_sent  = 1'b1;
            out_state_next = OUT_IDLE;
          end
        end
        default: begin
          if (flush_pending) begin
            word_valid        = 1'b1;
            word_last         = 1'b1;
            word_data         = FLUSHED_TRAILER;
            flush_sent        = 1'b1;
            capture_half_next = 1'b0;
            out_state_next    = OUT_IDLE;
          end else if (fifo_valid) begin
            word_valid = 1'b1;
            case (fifo_tag)
              TAG_STATUS: begin
                word_data      = fifo_data[31:0];
                word_last      = 1'b1;
                fifo_take      = 1'b1;
                out_state_next = OUT_IDLE;
              end
              TAG_CAPTURE: begin
                if (capture_half) begin
                  word_data = fifo_data[31:0];
                  fifo_take = 1'b1;
                end else begin
                  word_data = fifo_data[63:32];
                end
                capture_half_next = ~capture_half;
              end
              default: begin
                word_data = fifo_data[31:0];
                fifo_take = 1'b1;
              end
            endcase
          end
        end
      endcase
    end
  end

  // Hold the output word until it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      fab_out_last <= 1'b0;
      fab_out_data <= '0;
      out_state     <= OUT_IDLE;
      word_index    <= '0;
      capture_half  <= 1'b0;
    end else begin
      out_state    <= out_state_next;
      word_index   <= word_index_next;
      capture_half <= capture_half_next;
      if (out_load) begin
        out_valid    <= word_valid;
        fab_out_last <= word_last;
        fab_out_data <= word_data;
      end
    end
  end

  // Record resets for the report and close a packet cut by a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      report_pending    <= 1'b1;
      report_core       <= 1'b0;
      report_fabric     <= 1'b1;
      flush_pending     <= 1'b0;
      drop_packet_event <= 1'b0;
    end else begin
      drop_packet_event <= flush_sent;
      if (report_sent) begin
        report_pending <= 1'b0;
        report_core    <= 1'b0;
        report_fabric  <= 1'b0;
      end else if (core_reset_seen) begin
        report_pending <= 1'b1;
        report_core    <= 1'b1;
      end
      if (flush_sent) begin
        flush_pending <= 1'b0;
      end else if (core_reset_seen & (out_state == OUT_PACKET)) begin
        flush_pending <= 1'b1;
      end
    end
  end

endmodule
