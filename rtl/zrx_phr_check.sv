// PHR SECDED check

module zrx_phr_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        bits_valid,
  input  logic [18:0] bits,
  output logic        result_valid,
  output logic [12:0] header,
  output logic        corrected,
  output logic        error
);

  // Hamming positions of h[0] .. h[12]
  localparam logic [4:0] POSITION [13] = '{
    5'd3, 5'd5, 5'd6, 5'd7, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd17, 5'd18
  };

  logic [4:0]  syndrome;
  logic        overall;
  logic        check_valid;
  logic [12:0] check_header;
  logic [4:0]  check_syndrome;
  logic        check_overall;
  logic [12:0] flip;
  logic        header_hit;
  logic        check_hit;
  logic        fixable;
  logic        syndrome_zero;
  logic        result_enable;
  logic        result_clock;

  // Form the syndrome and the overall parity
  always_comb begin
    syndrome = bits[17:13];
    for (int j = 0; j < 13; j++) begin
      for (int i = 0; i < 5; i++) begin
        if (POSITION[j][i]) begin
          syndrome[i] = syndrome[i] ^ bits[j];
        end
      end
    end
  end

  assign overall = ^bits;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      check_valid    <= 1'b0;
      check_header   <= '0;
      check_syndrome <= '0;
      check_overall  <= 1'b0;
    end else begin
      check_valid    <= bits_valid;
      check_header   <= bits[12:0];
      check_syndrome <= syndrome;
      check_overall  <= overall;
    end
  end

  // Locate a single error
  always_comb begin
    for (int j = 0; j < 13; j++) begin
      flip[j] = check_overall & (check_syndrome == POSITION[j]);
    end
  end

  assign header_hit    = |flip;
  assign syndrome_zero = (check_syndrome == 5'd0);
  assign check_hit     = (check_syndrome == 5'd1) | (check_syndrome == 5'd2) | (check_syndrome == 5'd4)
                       | (check_syndrome == 5'd8) | (check_syndrome == 5'd16);
  assign fixable       = syndrome_zero | header_hit | check_hit;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= check_valid;
    end
  end

  // Correct the header and grade the PHR, clocked only when a check completes
  assign result_enable = rst | clear | check_valid;

  zrx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (rst | clear) begin
      header    <= '0;
      corrected <= 1'b0;
      error     <= 1'b0;
    end else begin
      header    <= check_header ^ flip;
      corrected <= check_overall & fixable;
      error     <= (check_overall & ~fixable) | (~check_overall & ~syndrome_zero);
    end
  end

endmodule
