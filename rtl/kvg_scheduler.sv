// Broadcast scheduler
module kvg_scheduler #(
  parameter int BANKS = 4,
  parameter int SLOTS = 16,
  parameter int SLOT_BITS = 4,
  parameter int ROWS_PER_SLOT = 16,
  parameter int PORTS = 8,
  parameter int CREDITS = 8,
  parameter int BEATS = 64,
  localparam int BEAT_BITS = $clog2(BEATS),
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int ROW_BITS = 8,
  localparam int COUNT_BITS = $clog2(PORTS + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_enable,
  input  logic [PORTS-1:0]           egress_credit,
  input  logic [PORTS-1:0]           egress_ack_valid,
  input  logic [PORTS*SLOT_BITS-1:0] egress_ack_slot,
  input  logic [SLOTS*BEATS-1:0]     beat_ready,
  input  logic [SLOTS-1:0]           slot_error,
  input  logic [SLOTS-1:0]           slot_busy,
  input  logic                       alloc_stage,
  input  logic                       alloc_valid,
  input  logic [PORTS-1:0]           alloc_mask,
  input  logic [SLOT_BITS-1:0]       free_slot,
  input  logic [SLOTS-1:0]           free_onehot,
  input  logic                       ingress_valid,
  input  logic [BANKS-1:0]           ingress_bank,
  output logic [PORTS-1:0]           ack_accept,
  output logic [PORTS*SLOT_BITS-1:0] ack_slot,
  output logic [COUNT_BITS-1:0]      ack_error_count,
  output logic [BANKS-1:0]           read_valid,
  output logic [BANKS*ROW_BITS-1:0]  read_row,
  output logic [BANKS*SLOT_BITS-1:0] read_slot,
  output logic [BANKS*BEAT_BITS-1:0] read_beat,
  output logic [BANKS-1:0]           read_error,
  output logic [BANKS*PORTS-1:0]     read_mask
);

  localparam int LAST_BEAT = BEATS - 1;

  // Allocation age
  // Pair (s, n) with s below n holds one bit, set when s was allocated before n, and the column of n lists every older slot.
  // The lowest free slot is written as the youngest in every cycle that a descriptor waits, because a free slot's bits are unused.
  logic                   age_clock;
  logic [SLOTS*SLOTS-1:0] older_columns;

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (alloc_stage),
    .test_enable (scan_enable),
    .gated_clk   (age_clock)
  );

  for (genvar first = 0; first < SLOTS; first++) begin : g_age
    for (genvar second = 0; second < SLOTS; second++) begin : g_pair
      if (first < second) begin : g_stored
        logic older_q;

        always_ff @(posedge age_clock) begin
          if (free_onehot[first] | free_onehot[second]) begin
            older_q <= free_onehot[second];
          end
        end

        assign older_columns[second*SLOTS + first] = older_q;
        assign older_columns[first*SLOTS + second] = !older_q;
      end else if (first == second) begin : g_self
        assign older_columns[first*SLOTS + second] = 1'b0;
      end
    end
  end

  // Port state
  logic [PORTS-1:0]     request;
  logic [PORTS-1:0]     grant;
  logic [PORTS-1:0]     ack_reject;
  logic [SLOT_BITS-1:0] port_slot [PORTS];
  logic [SLOTS-1:0]     port_onehot [PORTS];
  logic [BEAT_BITS-1:0] port_beat [PORTS];
  logic [BANK_BITS-1:0] port_bank [PORTS];
  logic [ROW_BITS-1:0]  port_row [PORTS];
  logic [SLOTS-1:0]     port_older [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    kvg_sched_port #(
      .BANKS         (BANKS),
      .SLOTS         (SLOTS),
      .SLOT_BITS     (SLOT_BITS),
      .ROWS_PER_SLOT (ROWS_PER_SLOT),
      .BEATS         (BEATS),
      .CREDITS       (CREDITS)
    ) u_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_enable   (scan_enable),
      .credit_pin    (egress_credit[port]),
      .ack_valid_pin (egress_ack_valid[port]),
      .ack_slot_pin  (egress_ack_slot[port*SLOT_BITS +: SLOT_BITS]),
      .beat_ready    (beat_ready),
      .slot_busy     (slot_busy),
      .older_columns (older_columns),
      .stage         (alloc_stage & alloc_mask[port]),
      .push          (alloc_valid & alloc_mask[port]),
      .free_slot     (free_slot),
      .free_onehot   (free_onehot),
      .grant         (grant[port]),
      .request       (request[port]),
      .slot          (port_slot[port]),
      .slot_onehot   (port_onehot[port]),
      .beat          (port_beat[port]),
      .bank          (port_bank[port]),
      .row           (port_row[port]),
      .older         (port_older[port]),
      .ack_accept    (ack_accept[port]),
      .ack_reject    (ack_reject[port]),
      .ack_slot      (ack_slot[port*SLOT_BITS +: SLOT_BITS])
    );
  end

  // Compare every pair of ports
  // Port p yields to q on its bank when q's slot is older, or on the same slot when q is on a lower beat.
  logic [PORTS-1:0]     yields [PORTS];
  logic [PORTS-1:0]     blocked;
  logic [PORTS-1:0]     loses;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        if (other == port) begin
          yields[port][other] = 1'b0;
        end else begin
          yields[port][other] = (port_bank[port] == port_bank[other])
                              & (|(port_older[port] & port_onehot[other])
                                 | (|(port_onehot[port] & port_onehot[other]) & (port_beat[other] < port_beat[port])));
        end
      end
    end
  end

  // Grant the winners
  // The bank that the ingress beat writes at the next edge is held, because a read granted now would meet it.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      blocked[port] = ingress_valid & ingress_bank[port_bank[port]];
      loses[port] = |(request & yields[port]);
      grant[port] = request[port] & !blocked[port] & !loses[port];
    end
  end

  // Build each bank's read command
  logic [PORTS-1:0]     bank_mask [BANKS];
  logic [ROW_BITS-1:0]  bank_row [BANKS];
  logic [SLOT_BITS-1:0] bank_slot [BANKS];
  logic [BEAT_BITS-1:0] bank_beat [BANKS];
  logic [BANKS-1:0]     bank_error;
  logic [PORTS-1:0]     port_last_error;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_last_error[port] = (port_beat[port] == BEAT_BITS'(LAST_BEAT)) & |(slot_error & port_onehot[port]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_row[bank] = '0;
      bank_slot[bank] = '0;
      bank_beat[bank] = '0;
      bank_error[bank] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        bank_mask[bank][port] = grant[port] & (port_bank[port] == BANK_BITS'(bank));
        bank_row[bank] = bank_row[bank] | ({ROW_BITS{bank_mask[bank][port]}} & port_row[port]);
        bank_slot[bank] = bank_slot[bank] | ({SLOT_BITS{bank_mask[bank][port]}} & port_slot[port]);
        bank_beat[bank] = bank_beat[bank] | ({BEAT_BITS{bank_mask[bank][port]}} & port_beat[port]);
        bank_error[bank] = bank_error[bank] | (bank_mask[bank][port] & port_last_error[port]);
      end
    end
  end

  // Register the read commands
  // Fields load every cycle and fall to zero when a bank is idle, so they need no enable.
  logic [BANKS-1:0]     read_valid_q;
  logic [PORTS-1:0]     read_mask_q [BANKS];
  logic [ROW_BITS-1:0]  read_row_q [BANKS];
  logic [SLOT_BITS-1:0] read_slot_q [BANKS];
  logic [BEAT_BITS-1:0] read_beat_q [BANKS];
  logic [BANKS-1:0]     read_error_q;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        read_valid_q[bank] <= 1'b0;
        read_mask_q[bank] <= '0;
      end else begin
        read_valid_q[bank] <= |bank_mask[bank];
        read_mask_q[bank] <= bank_mask[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_row_q[bank] <= bank_row[bank];
      read_slot_q[bank] <= bank_slot[bank];
      read_beat_q[bank] <= bank_beat[bank];
      read_error_q[bank] <= bank_error[bank];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_command
    assign read_mask[bank*PORTS +: PORTS] = read_mask_q[bank];
    assign read_row[bank*ROW_BITS +: ROW_BITS] = read_row_q[bank];
    assign read_slot[bank*SLOT_BITS +: SLOT_BITS] = read_slot_q[bank];
    assign read_beat[bank*BEAT_BITS +: BEAT_BITS] = read_beat_q[bank];
  end

  assign read_valid = read_valid_q;
  assign read_error = read_error_q;

  // Count ignored acks
  // The ignored acks are registered before they are counted, to keep the count off the ack judge's path.
  logic [PORTS-1:0]      ack_reject_q;
  logic [COUNT_BITS-1:0] ack_error_count_q;
  logic [COUNT_BITS-1:0] ack_error_sum;

  always_comb begin
    ack_error_sum = '0;
    for (int port = 0; port < PORTS; port++) begin
      ack_error_sum = ack_error_sum + COUNT_BITS'(ack_reject_q[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_reject_q <= '0;
      ack_error_count_q <= '0;
    end else begin
      ack_reject_q <= ack_reject;
      ack_error_count_q <= ack_error_sum;
    end
  end

  assign ack_error_count = ack_error_count_q;

endmodule
