// Egress port register
module kvg_port #(
  parameter int BANKS = 4,
  parameter int SLOT_BITS = 4,
  parameter int BEATS = 64,
  localparam int BEAT_BITS = $clog2(BEATS),
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int DATA_BITS = 256
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_rst_n,
  input  logic                       scan_enable,
  input  logic [BANKS-1:0]           bank_pending,
  input  logic [BANKS*DATA_BITS-1:0] bank_data,
  input  logic [BANKS*SLOT_BITS-1:0] bank_slot,
  input  logic [BANKS*BEAT_BITS-1:0] bank_beat,
  input  logic [BANKS-1:0]           bank_error,
  output logic                       egress_valid,
  output logic [DATA_BITS-1:0]       egress_data,
  output logic [SLOT_BITS-1:0]       egress_slot,
  output logic [BEAT_BITS-1:0]       egress_beat,
  output logic                       egress_last,
  output logic                       egress_error
);

  localparam int LAST_BEAT = BEATS - 1;

  // Register the crossbar select
  // A port is fed by at most one bank a cycle, so the pending bits are one-hot and encode to one index.
  logic                 select_valid_q;
  logic [BANK_BITS-1:0] select_q;
  logic [BANK_BITS-1:0] select_index;

  always_comb begin
    select_index = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      select_index = select_index | ({BANK_BITS{bank_pending[bank]}} & BANK_BITS'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= |bank_pending;
    end
  end

  always_ff @(posedge clk) begin
    select_q <= select_index;
  end

  // Load the port register from the selected bank
  // Outputs hold while no beat is sent, so the register is gated on the select valid and on reset.
  logic                 valid_q;
  logic [DATA_BITS-1:0] data_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [BEAT_BITS-1:0] beat_q;
  logic                 last_q;
  logic                 error_q;
  logic                 port_clock;
  logic [BEAT_BITS-1:0] selected_beat;

  assign selected_beat = bank_beat[select_q*BEAT_BITS +: BEAT_BITS];

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (select_valid_q | !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= select_valid_q;
    end
  end

  always_ff @(posedge port_clock) begin
    data_q <= bank_data[select_q*DATA_BITS +: DATA_BITS];
  end

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      slot_q <= '0;
      beat_q <= '0;
      last_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      slot_q <= bank_slot[select_q*SLOT_BITS +: SLOT_BITS];
      beat_q <= selected_beat;
      last_q <= selected_beat == BEAT_BITS'(LAST_BEAT);
      error_q <= bank_error[select_q];
    end
  end

  // Force valid low while core_rst_n is low
  // core_rst_n is asserted asynchronously, and the register takes the reset only at the next edge.
  assign egress_valid = valid_q & core_rst_n;
  assign egress_data = data_q;
  assign egress_slot = slot_q;
  assign egress_beat = beat_q;
  assign egress_last = last_q;
  assign egress_error = error_q;

endmodule
