// Finger allocator at the macro's finger count

module finger_alloc_proof (
  input  logic                clk,
  input  logic                rst,
  input  logic                estimate_done,
  input  logic [1:0]          bank_full,
  output logic                scan_take,
  output logic                take_bank,
  output logic                scan_release,
  output logic                scan_read,
  output logic                scan_bank,
  output logic [7:0]          scan_address,
  input  logic [23:0]         bank0_read_data,
  input  logic [23:0]         bank1_read_data,
  input  logic [3:0]          cfg_finger_count,
  input  logic                set_take,
  output logic                set_staged,
  output logic                set_replaced,
  output logic                set_stage,
  output logic                set_building,
  output logic                stage_bank,
  output logic [6:0][5:0]     set_delay,
  output logic [6:0][11:0]    set_tap_i,
  output logic [6:0][11:0]    set_tap_q
);

  // Hold the gates in functional mode; the release form has no such port and leaves this net open
  logic scan_en;

  assign scan_en = 1'b0;

  // Connect every port by name, scan_en where the unit has it
  zrx_finger_alloc #(
    .NUM_FINGERS (7)
  ) u_finger_alloc (.*);

endmodule
