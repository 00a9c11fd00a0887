// Output FIFO between the core and fabric domains

module zrx_out_fifo (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_hold,
  input  logic        write_keep,
  input  logic        fifo_write,
  input  logic [63:0] fifo_data,
  output logic [6:0]  fifo_level,
  output logic        fifo_flush,
  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_hold,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_take,
  output logic [6:0]  drop_words
);

  localparam int DEPTH = 64;

  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_seen;
  logic [6:0] read_pointer_seen;
  logic       write_accept;

  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_seen;
  logic [6:0] write_pointer_seen;
  logic       read_issue;
  logic       read_held;
  logic       empty;

  logic       hold_seen;
  logic       hold_long;
  logic       hold_first;
  logic       hold_second;
  logic [6:0] read_taken;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Store the words
  zrx_ram_64x64 u_out_fifo_ram (
    .scan_en       (scan_en),
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[5:0]),
    .write_data    (fifo_data),
    .write_mask    ({64{1'b1}}),
    .read_clk      (read_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

  // Carry each Gray pointer to the other side
  zrx_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk (write_clk),
    .rst (write_hold),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Clear the write pointer's synchronizer from the second cycle of a read hold only, so that the drop count still
  // sees the core's last pointer
  zrx_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk (read_clk),
    .rst (read_hold & hold_seen),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // Accept a word while there is room
  assign write_accept       = fifo_write & (fifo_level != 7'(DEPTH)) & ~write_hold;
  assign write_pointer_next = write_pointer + 7'(write_accept);
  assign fifo_flush         = write_hold;

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      write_pointer     <= '0;
      read_pointer_seen <= '0;
      fifo_level        <= '0;
    end else begin
      write_pointer     <= write_pointer_next;
      read_pointer_seen <= gray_to_binary(read_gray_seen);
      fifo_level        <= write_pointer_next - read_pointer_seen;
    end
  end

  // Keep the last write pointer on the crossing while the core's reset request stands, so that the read side's drop
  // count takes in the words that it has not seen yet
  always_ff @(posedge write_clk) begin
    if (write_hold & ~write_keep) begin
      write_gray <= '0;
    end else if (~write_hold) begin
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Prefetch the next word into the macro's output register
  assign empty             = (write_pointer_seen == read_pointer);
  assign read_issue        = ~empty & (~read_held | read_take) & ~read_hold;
  assign read_pointer_next = read_pointer + 7'(read_issue);

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_pointer       <= '0;
      read_gray          <= '0;
      write_pointer_seen <= '0;
      read_held          <= 1'b0;
    end else begin
      read_pointer       <= read_pointer_next;
      read_gray          <= read_pointer_next ^ (read_pointer_next >> 1);
      write_pointer_seen <= gray_to_binary(write_gray_seen);
      read_held          <= read_issue | (read_held & ~read_take);
    end
  end

  // Offer no word once the hold has begun, so that every word is either taken or counted
  assign read_valid = read_held & ~read_hold;

  // Mark the first two cycles of a hold
  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      hold_seen <= 1'b1;
      hold_long <= 1'b1;
    end else begin
      hold_seen <= read_hold;
      hold_long <= read_hold & hold_seen;
    end
  end

  assign hold_first  = read_hold & ~hold_seen;
  assign hold_second = read_hold & hold_seen & ~hold_long;

  // Keep the number of words taken when the hold begins
  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_taken <= '0;
    end else if (hold_first) begin
      read_taken <= read_pointer - 7'(read_held);
    end
  end

  // Give the dropped words in the second cycle of the hold, in which the fabric side adds them to its counter. The
  // synchronizer then holds what its first stage took as the hold began, a fabric_clk period after the request
  // rose, which is the core's last write pointer.
  assign drop_words = hold_second ? gray_to_binary(write_gray_seen) - read_taken : '0;

endmodule
