// Staging bank
module kvg_bank #(
  parameter int SLOT_BITS = 4,
  parameter int PORTS = 8,
  parameter int BEATS = 64,
  localparam int BEAT_BITS = $clog2(BEATS),
  localparam int ROW_BITS = 8,
  localparam int DATA_BITS = 256
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic                 write_valid,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic                 read_valid,
  input  logic [ROW_BITS-1:0]  read_row,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [BEAT_BITS-1:0] read_beat,
  input  logic                 read_error,
  input  logic [PORTS-1:0]     read_mask,
  output logic [PORTS-1:0]     pending_mask,
  output logic [DATA_BITS-1:0] data,
  output logic [SLOT_BITS-1:0] slot,
  output logic [BEAT_BITS-1:0] beat,
  output logic                 error
);

  // Drive the macros
  // The write always takes the pins, and the scheduler never grants a read into that cycle.
  logic                 chip_enable;
  logic [ROW_BITS-1:0]  address;
  logic [DATA_BITS-1:0] sram_data;

  assign chip_enable = write_valid | read_valid;
  assign address = write_valid ? write_row : read_row;

  sram_256x128 u_sram_low (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (sram_data[127:0])
  );

  sram_256x128 u_sram_high (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (write_data[255:128]),
    .read_data    (sram_data[255:128])
  );

  // Delay the sideband across the read
  logic                 pending_valid_q;
  logic [PORTS-1:0]     pending_mask_q;
  logic [SLOT_BITS-1:0] pending_slot_q;
  logic [BEAT_BITS-1:0] pending_beat_q;
  logic                 pending_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_mask_q <= '0;
    end else begin
      pending_valid_q <= read_valid;
      pending_mask_q <= read_mask;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot_q <= read_slot;
    pending_beat_q <= read_beat;
    pending_error_q <= read_error;
  end

  // Capture the read data
  // The register loads only after a real read, because the macro's output is undefined in any other cycle.
  logic                 read_clock;
  logic [DATA_BITS-1:0] data_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [BEAT_BITS-1:0] beat_q;
  logic                 error_q;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pending_valid_q),
    .test_enable (scan_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    data_q <= sram_data;
    slot_q <= pending_slot_q;
    beat_q <= pending_beat_q;
    error_q <= pending_error_q;
  end

  assign pending_mask = pending_mask_q;
  assign data = data_q;
  assign slot = slot_q;
  assign beat = beat_q;
  assign error = error_q;

endmodule
