// Reset control for both clock domains

module zrx_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  output logic core_rst,
  output logic core_hold,
  output logic core_peer_reset,
  output logic core_reset_request,
  output logic fabric_rst,
  output logic fabric_hold,
  output logic fabric_reset_acked,
  output logic fabric_core_reset
);

  logic core_port_rst;
  logic core_request;
  logic core_ack;
  logic core_sees_fabric_request;
  logic core_sees_fabric_ack;
  logic core_waiting;
  logic core_raise;
  logic core_again;

  logic fabric_port_rst;
  logic fabric_request;
  logic fabric_ack;
  logic fabric_sees_core_request;
  logic fabric_sees_core_ack;
  logic fabric_waiting;
  logic fabric_raise;
  logic fabric_again;
  logic fabric_core_reset_pending;

  // Synchronize the reset ports
  zrx_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_port_rst)
  );

  zrx_reset_sync u_fabric_reset_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .rst   (fabric_port_rst)
  );

  // Carry the handshake signals across
  zrx_sync u_core_request_sync (
    .clk (fabric_clk),
    .rst (fabric_port_rst),
    .d   (core_request),
    .q   (fabric_sees_core_request)
  );

  // Each acknowledge synchronizer is held clear in a port reset while the
  // request is raised, as before, and follows the acknowledge while the side
  // waits for the acknowledge of its last request to drop
  zrx_sync u_fabric_ack_sync (
    .clk (core_clk),
    .rst (core_port_rst & core_request),
    .d   (fabric_ack),
    .q   (core_sees_fabric_ack)
  );

  zrx_sync u_fabric_request_sync (
    .clk (core_clk),
    .rst (core_port_rst),
    .d   (fabric_request),
    .q   (core_sees_fabric_request)
  );

  zrx_sync u_core_ack_sync (
    .clk (fabric_clk),
    .rst (fabric_port_rst & fabric_request),
    .d   (core_ack),
    .q   (fabric_sees_core_ack)
  );

  // Request while the core port is in reset, until the fabric has answered.
  // The request follows a four-phase handshake: it rises only while the
  // acknowledge of the last request is seen low, so a standing acknowledge is
  // never taken for a new request. A port reset that comes while the side
  // waits for that acknowledge to drop is kept, and the request rises again
  // once it has dropped. The acknowledge flops follow only the port reset, so
  // two domains that reset together never wait on each other.
  assign core_waiting = ~core_request & core_sees_fabric_ack;
  assign core_raise   = (core_port_rst | core_again) & ~core_waiting;

  always_ff @(posedge core_clk) begin
    if (core_port_rst) begin
      core_request <= ~core_waiting;
      core_ack     <= 1'b0;
    end else begin
      if (core_sees_fabric_ack) begin
        core_request <= 1'b0;
      end else if (core_raise) begin
        core_request <= 1'b1;
      end
      core_ack <= core_sees_fabric_request;
    end
  end

  // A port reset that comes while the side waits for the acknowledge to drop is
  // kept until the request rises again
  always_ff @(posedge core_clk) begin
    if (core_raise) begin
      core_again <= 1'b0;
    end else if (core_port_rst) begin
      core_again <= 1'b1;
    end
  end

  // Hold the core reset until the acknowledge has returned and dropped, and
  // while a kept port reset waits to raise the request again. Once released it
  // stays released: a fabric port reset in mid-handshake clears the
  // acknowledge early, and the acknowledge of the request that the fabric still
  // saw can return after that.
  always_ff @(posedge core_clk) begin
    if (core_port_rst) begin
      core_rst <= 1'b1;
    end else begin
      core_rst <= core_request | core_again | (core_rst & core_sees_fabric_ack);
    end
  end

  // The fabric side requests and holds its reset by the same rules
  assign fabric_waiting = ~fabric_request & fabric_sees_core_ack;
  assign fabric_raise   = (fabric_port_rst | fabric_again) & ~fabric_waiting;

  always_ff @(posedge fabric_clk) begin
    if (fabric_port_rst) begin
      fabric_request <= ~fabric_waiting;
      fabric_ack     <= 1'b0;
    end else begin
      if (fabric_sees_core_ack) begin
        fabric_request <= 1'b0;
      end else if (fabric_raise) begin
        fabric_request <= 1'b1;
      end
      fabric_ack <= fabric_sees_core_request;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_raise) begin
      fabric_again <= 1'b0;
    end else if (fabric_port_rst) begin
      fabric_again <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_port_rst) begin
      fabric_rst <= 1'b1;
    end else begin
      fabric_rst <= fabric_request | fabric_again | (fabric_rst & fabric_sees_core_ack);
    end
  end

  // Note a core reset for the fabric side until its own reset is over
  always_ff @(posedge fabric_clk) begin
    if (fabric_port_rst) begin
      fabric_core_reset_pending <= 1'b0;
    end else if (fabric_sees_core_request & ~fabric_ack) begin
      fabric_core_reset_pending <= 1'b1;
    end else if (~fabric_rst) begin
      fabric_core_reset_pending <= 1'b0;
    end
  end

  assign fabric_core_reset = fabric_core_reset_pending & ~fabric_rst;

  // Hold the FIFO sides and the configuration handshake empty. The synchronized
  // request enters without a register, so a hold starts no later than the
  // pointer reset of the other side arrives.
  assign core_peer_reset   = core_sees_fabric_request | core_ack;
  assign core_hold         = core_rst | core_peer_reset;
  assign fabric_hold       = fabric_rst | fabric_sees_core_request | fabric_ack;

  // Tell the FIFO that the core's request stands and its acknowledge has not
  // yet been seen. The FIFO keeps its last write pointer on the crossing that
  // long, for the drop count, and clears it with the request's drop.
  assign core_reset_request = core_request & ~core_sees_fabric_ack;

  // The core has seen the fabric's reset request and holds its side of the
  // configuration handshake
  assign fabric_reset_acked = fabric_sees_core_ack;

endmodule
