// Presence and release tracker
module kvg_tracker #(
  parameter int SLOTS = 16,
  parameter int SLOT_BITS = 4,
  parameter int PORTS = 8,
  parameter int GROUPS = 8,
  parameter int BEATS = 64,
  localparam int BEAT_BITS = $clog2(BEATS),
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_enable,
  input  logic                       alloc_stage,
  input  logic                       alloc_valid,
  input  logic [PORTS-1:0]           alloc_mask,
  input  logic [GROUP_BITS-1:0]      alloc_group,
  input  logic [GROUPS*5-1:0]        group_limit,
  input  logic                       ingress_valid,
  input  logic [SLOT_BITS-1:0]       ingress_slot,
  input  logic [BEAT_BITS-1:0]       ingress_beat,
  input  logic                       ingress_error,
  input  logic [PORTS-1:0]           ack_accept,
  input  logic [PORTS*SLOT_BITS-1:0] ack_slot,
  output logic [SLOTS*BEATS-1:0]     beat_ready,
  output logic [SLOTS-1:0]           slot_error,
  output logic [SLOTS-1:0]           slot_busy,
  output logic [SLOT_BITS-1:0]       free_slot,
  output logic [SLOTS-1:0]           free_onehot,
  output logic                       free_any,
  output logic [GROUPS-1:0]          group_room
);

  localparam int LAST_BEAT = BEATS - 1;
  localparam int HELD_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0]      busy_q;
  logic [PORTS-1:0]      slot_mask [SLOTS];
  logic [GROUPS-1:0]     slot_group [SLOTS];
  logic [BEATS-1:0]      slot_ready [SLOTS];

  // Find the lowest free slot
  always_comb begin
    free_onehot = '0;
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!busy_q[slot]) begin
        free_onehot = SLOTS'(1) << slot;
        free_slot = SLOT_BITS'(slot);
      end
    end
  end

  assign free_any = !(&busy_q);

  // Check every group's held slots against its limit
  // All groups are counted at once, so the head descriptor's group selects a finished result.
  logic [HELD_BITS-1:0] held [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      held[group] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        held[group] = held[group] + HELD_BITS'(busy_q[slot] & slot_group[slot][group]);
      end
      group_room[group] = 5'(held[group]) < group_limit[group*5 +: 5];
    end
  end

  // Clear consumer bits of accepted acks
  logic [PORTS-1:0] clear [SLOTS];
  logic [PORTS-1:0] mask_next [SLOTS];
  logic [SLOTS-1:0] release_now;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int port = 0; port < PORTS; port++) begin
        clear[slot][port] = ack_accept[port] & (ack_slot[port*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(slot));
      end
      mask_next[slot] = slot_mask[slot] & ~clear[slot];
      release_now[slot] = busy_q[slot] & slot_ready[slot][LAST_BEAT] & (mask_next[slot] == '0);
    end
  end

  // Free and allocate slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= (busy_q & ~release_now) | ({SLOTS{alloc_valid}} & free_onehot);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    // Load the consumer mask and group
    // The lowest free slot takes the head descriptor's values whether or not it is allocated, since a free slot's values are unused.
    logic                  stage_here;
    logic                  owner_clock;
    logic [PORTS-1:0]      mask_q;
    logic [GROUPS-1:0]     group_q;

    assign stage_here = alloc_stage & free_onehot[slot];

    clock_gate u_owner_gate (
      .clk         (clk),
      .enable      (stage_here | (|clear[slot])),
      .test_enable (scan_enable),
      .gated_clk   (owner_clock)
    );

    always_ff @(posedge owner_clock) begin
      if (stage_here) begin
        mask_q <= alloc_mask;
        group_q <= GROUPS'(1) << alloc_group;
      end else begin
        mask_q <= mask_next[slot];
      end
    end

    assign slot_mask[slot] = mask_q;
    assign slot_group[slot] = group_q;

    // Set ready bits from the ingress register
    // Bits clear when the slot is released, which leaves them clear for the next allocation.
    logic             set_here;
    logic             presence_clock;
    logic [BEATS-1:0] ready_q;
    logic             error_q;

    assign set_here = ingress_valid & (ingress_slot == SLOT_BITS'(slot));

    clock_gate u_presence_gate (
      .clk         (clk),
      .enable      (set_here | release_now[slot] | !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (presence_clock)
    );

    always_ff @(posedge presence_clock) begin
      if (!rst_n || release_now[slot]) begin
        ready_q <= '0;
        error_q <= 1'b0;
      end else if (set_here) begin
        ready_q[ingress_beat] <= 1'b1;
        error_q <= error_q | ingress_error;
      end
    end

    assign slot_ready[slot] = ready_q;
    assign beat_ready[slot*BEATS +: BEATS] = ready_q;
    assign slot_error[slot] = error_q;
  end

  assign slot_busy = busy_q;

endmodule
