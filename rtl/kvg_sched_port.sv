// Scheduler port state
module kvg_sched_port #(
  parameter int BANKS = 4,
  parameter int SLOTS = 16,
  parameter int SLOT_BITS = 4,
  parameter int ROWS_PER_SLOT = 16,
  parameter int BEATS = 64,
  parameter int CREDITS = 8,
  localparam int BEAT_BITS = $clog2(BEATS),
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int ROW_BITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   credit_pin,
  input  logic                   ack_valid_pin,
  input  logic [SLOT_BITS-1:0]   ack_slot_pin,
  input  logic [SLOTS*BEATS-1:0] beat_ready,
  input  logic [SLOTS-1:0]       slot_busy,
  input  logic [SLOTS*SLOTS-1:0] older_columns,
  input  logic                   stage,
  input  logic                   push,
  input  logic [SLOT_BITS-1:0]   free_slot,
  input  logic [SLOTS-1:0]       free_onehot,
  input  logic                   grant,
  output logic                   request,
  output logic [SLOT_BITS-1:0]   slot,
  output logic [SLOTS-1:0]       slot_onehot,
  output logic [BEAT_BITS-1:0]   beat,
  output logic [BANK_BITS-1:0]   bank,
  output logic [ROW_BITS-1:0]    row,
  output logic [SLOTS-1:0]       older,
  output logic                   ack_accept,
  output logic                   ack_reject,
  output logic [SLOT_BITS-1:0]   ack_slot
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int LAST_BEAT = BEATS - 1;

  logic                   credit_q;
  logic                   ack_valid_q;
  logic [SLOT_BITS-1:0]   ack_slot_q;
  logic [CREDIT_BITS-1:0] credit_count_q;
  logic [SLOT_BITS-1:0]   entry_q [SLOTS];
  logic [SLOT_BITS:0]     head_q;
  logic [SLOT_BITS:0]     deliver_q;
  logic [SLOT_BITS:0]     tail_q;
  logic [SLOT_BITS-1:0]   oldest_q;
  logic [SLOT_BITS-1:0]   slot_q;
  logic [SLOTS-1:0]       slot_onehot_q;
  logic [SLOT_BITS-1:0]   next_slot_q;
  logic [BEAT_BITS-1:0]   beat_q;
  logic [SLOTS-1:0]       older_q;
  logic                   advanced_q;
  logic                   stale_q;
  logic                   ready_stay_q;
  logic                   ready_advance_q;

  // Step a queue position, wrap bit above the index
  function automatic logic [SLOT_BITS:0] step(input logic [SLOT_BITS:0] position);
    if (position[SLOT_BITS-1:0] == SLOT_BITS'(SLOTS - 1)) begin
      return {~position[SLOT_BITS], {SLOT_BITS{1'b0}}};
    end
    return position + 1'b1;
  endfunction

  // Register the tile inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      ack_valid_q <= 1'b0;
    end else begin
      credit_q <= credit_pin;
      ack_valid_q <= ack_valid_pin;
    end
  end

  always_ff @(posedge clk) begin
    ack_slot_q <= ack_slot_pin;
  end

  // Queue positions
  logic                 active;
  logic                 next_valid;
  logic                 nonempty;
  logic [SLOT_BITS:0]   head_next;
  logic [SLOT_BITS:0]   deliver_next;
  logic [SLOT_BITS:0]   deliver_skip;

  assign head_next = step(head_q);

  assign deliver_next = step(deliver_q);
  assign deliver_skip = step(deliver_next);
  assign active = deliver_q != tail_q;
  assign next_valid = active & (deliver_next != tail_q);
  assign nonempty = head_q != tail_q;

  // Look up the next two beats
  // Bit BEATS of the row stands for beat 0 of the next slot, so one shifted pair covers both cases.
  logic [BEATS-1:0] ready_rows [SLOTS];
  logic [BEATS:0]   lookahead_row;
  logic [1:0]       beat_pair;
  logic             credit_one;
  logic             credit_two;

  for (genvar index = 0; index < SLOTS; index++) begin : g_ready
    assign ready_rows[index] = beat_ready[index*BEATS +: BEATS];
  end

  assign lookahead_row = {next_valid & ready_rows[next_slot_q][0], ready_rows[slot_q]};
  assign beat_pair = lookahead_row[{1'b0, beat_q} +: 2];
  assign credit_one = credit_count_q != '0;
  assign credit_two = credit_count_q > CREDIT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_stay_q <= 1'b0;
      ready_advance_q <= 1'b0;
    end else begin
      ready_stay_q <= active & beat_pair[0] & credit_one;
      ready_advance_q <= active & beat_pair[1] & credit_two;
    end
  end

  // Request from the lookahead
  // A port granted in the last cycle is one beat past its lookup and takes the second bit.
  assign request = !stale_q & (advanced_q ? ready_advance_q : ready_stay_q);

  // Judge the ack
  logic ack_jump;
  logic last_granted;
  logic advance;

  assign ack_accept = ack_valid_q & nonempty & (ack_slot_q == oldest_q);
  assign ack_reject = ack_valid_q & !ack_accept;
  assign ack_slot = ack_slot_q;
  assign ack_jump = ack_accept & (head_q == deliver_q);
  assign last_granted = grant & (beat_q == BEAT_BITS'(LAST_BEAT));
  assign advance = last_granted | ack_jump;

  // Slots around the head and delivery positions
  // The staged slot stands in at the tail, where a push at this edge puts it.
  logic [SLOT_BITS-1:0] view_oldest;
  logic [SLOT_BITS-1:0] view_after_oldest;
  logic [SLOT_BITS-1:0] view_current;
  logic [SLOT_BITS-1:0] view_next;
  logic [SLOT_BITS-1:0] view_skip;

  assign view_oldest = nonempty ? oldest_q : free_slot;
  assign view_after_oldest = (head_next == tail_q) ? free_slot : entry_q[head_next[SLOT_BITS-1:0]];
  assign view_current = active ? slot_q : free_slot;
  assign view_next = next_valid ? next_slot_q : free_slot;
  assign view_skip = (deliver_skip == tail_q) ? free_slot : entry_q[deliver_skip[SLOT_BITS-1:0]];

  // Older slots than the next delivery slot
  // The staged slot is cleared every cycle, since a slot allocated at this edge is younger than every live one.
  logic [SLOTS-1:0] older_column_next;
  logic [SLOTS-1:0] older_d;

  assign older_column_next = older_columns[next_slot_q*SLOTS +: SLOTS];

  always_comb begin
    if (advance) begin
      older_d = next_valid ? (older_column_next & ~free_onehot) : slot_busy;
    end else begin
      older_d = active ? (older_q & ~free_onehot) : slot_busy;
    end
  end

  // Count credits, ignoring a return above the full count
  logic [CREDIT_BITS-1:0] credit_kept;
  logic                   credit_full;

  assign credit_kept = credit_count_q - CREDIT_BITS'(grant);
  assign credit_full = credit_kept == CREDIT_BITS'(CREDITS);

  // Advance pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      deliver_q <= '0;
      tail_q <= '0;
      beat_q <= '0;
      credit_count_q <= CREDIT_BITS'(CREDITS);
      advanced_q <= 1'b0;
      stale_q <= 1'b0;
    end else begin
      if (ack_accept) begin
        head_q <= head_next;
      end
      if (advance) begin
        deliver_q <= deliver_next;
      end
      if (push) begin
        tail_q <= step(tail_q);
      end
      beat_q <= advance ? '0 : beat_q + BEAT_BITS'(grant);
      credit_count_q <= credit_kept + CREDIT_BITS'(credit_q & !credit_full);
      advanced_q <= grant;
      // An ack that moves delivery leaves a lookup of the old slot in the readiness register, so the port sits out one cycle.
      // Beat 63 granted at the same edge moves delivery there anyway, and the lookahead already covers it.
      stale_q <= ack_jump & !last_granted;
    end
  end

  // Decode the current and next slots
  // The arbiter compares slots through this one-hot copy, to keep the binary slot's readiness lookup off the grant loop.
  // With every slot busy the staged one-hot slot is zero, but a port is then idle and requests nothing.
  logic [SLOTS-1:0] view_current_onehot;
  logic [SLOTS-1:0] view_next_onehot;

  assign view_current_onehot = active ? slot_onehot_q : free_onehot;
  assign view_next_onehot = next_valid ? (SLOTS'(1) << next_slot_q) : free_onehot;

  always_ff @(posedge clk) begin
    oldest_q <= ack_accept ? view_after_oldest : view_oldest;
    slot_q <= advance ? view_next : view_current;
    slot_onehot_q <= advance ? view_next_onehot : view_current_onehot;
    next_slot_q <= advance ? view_skip : view_next;
    older_q <= older_d;
  end

  // Stage the lowest free slot at the tail
  // The tail entry is never live while a slot is free, so it is written whether or not the descriptor is taken.
  logic entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (stage),
    .test_enable (scan_enable),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_q[tail_q[SLOT_BITS-1:0]] <= free_slot;
  end

  // Bank and row of the next beat
  // Without a power-of-two bank count they are stepped with the beat pointer, to keep a division off the grant path.
  if ((BANKS & (BANKS - 1)) == 0) begin : g_wired
    assign bank = beat_q[BANK_BITS-1:0];
    assign row = ROW_BITS'(slot_q) * ROW_BITS'(ROWS_PER_SLOT) + ROW_BITS'(beat_q >> BANK_BITS);
  end else begin : g_stepped
    logic [BANK_BITS-1:0] bank_q;
    logic [ROW_BITS-1:0]  row_q;
    logic                 bank_wrap;

    assign bank_wrap = bank_q == BANK_BITS'(BANKS - 1);

    always_ff @(posedge clk) begin
      if (!rst_n || advance) begin
        bank_q <= '0;
      end else if (grant) begin
        bank_q <= bank_wrap ? '0 : bank_q + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        row_q <= ROW_BITS'(view_next) * ROW_BITS'(ROWS_PER_SLOT);
      end else if (!active) begin
        row_q <= ROW_BITS'(view_current) * ROW_BITS'(ROWS_PER_SLOT);
      end else if (grant & bank_wrap) begin
        row_q <= row_q + 1'b1;
      end
    end

    assign bank = bank_q;
    assign row = row_q;
  end

  assign slot = slot_q;
  assign slot_onehot = slot_onehot_q;
  assign beat = beat_q;
  assign older = older_q;

endmodule
