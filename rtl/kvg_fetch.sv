// Page fetch
module kvg_fetch #(
  parameter int BANKS = 4,
  parameter int SLOTS = 16,
  parameter int SLOT_BITS = 4,
  parameter int ROWS_PER_SLOT = 16,
  parameter int PORTS = 8,
  parameter int GROUPS = 8,
  parameter int BEATS = 64,
  localparam int BEAT_BITS = $clog2(BEATS),
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int ROW_BITS = 8,
  localparam int PAGE_BITS = 29,
  localparam int DATA_BITS = 256
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_rst_n,
  input  logic                        scan_enable,
  input  logic                        desc_valid,
  output logic                        desc_ready,
  input  logic [PAGE_BITS-1:0]        desc_page,
  input  logic [GROUP_BITS-1:0]       desc_group,
  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  output logic [39:0]                 m_axi_araddr,
  output logic [7:0]                  m_axi_arlen,
  output logic [2:0]                  m_axi_arsize,
  output logic [1:0]                  m_axi_arburst,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,
  input  logic [DATA_BITS-1:0]        m_axi_rdata,
  input  logic [1:0]                  m_axi_rresp,
  input  logic                        m_axi_rlast,
  input  logic [GROUPS*PORTS-1:0]     group_mask,
  input  logic                        config_loaded,
  input  logic                        free_any,
  input  logic [SLOT_BITS-1:0]        free_slot,
  input  logic [GROUPS-1:0]           group_room,
  output logic                        alloc_stage,
  output logic                        alloc_valid,
  output logic [PORTS-1:0]            alloc_mask,
  output logic [GROUP_BITS-1:0]       alloc_group,
  output logic                        ingress_valid,
  output logic [SLOT_BITS-1:0]        ingress_slot,
  output logic [BEAT_BITS-1:0]        ingress_beat,
  output logic                        ingress_error,
  output logic [BANKS-1:0]            ingress_bank,
  output logic [BANKS-1:0]            write_valid,
  output logic [BANKS*ROW_BITS-1:0]   write_row,
  output logic [BANKS*DATA_BITS-1:0]  write_data,
  output logic                        event_desc_accepted,
  output logic                        event_desc_dropped,
  output logic                        event_page_done,
  output logic                        event_error_beat,
  output logic [SLOT_BITS-1:0]        error_slot,
  output logic [1:0]                  error_resp,
  output logic [PAGE_BITS-1:0]        error_page
);

  localparam int LAST_BEAT = BEATS - 1;

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [BEAT_BITS-1:0] beat);
    return BANK_BITS'(beat % BEAT_BITS'(BANKS));
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [SLOT_BITS-1:0] slot, input logic [BEAT_BITS-1:0] beat);
    return ROW_BITS'(slot) * ROW_BITS'(ROWS_PER_SLOT) + ROW_BITS'(beat / BEAT_BITS'(BANKS));
  endfunction

  function automatic logic [SLOT_BITS:0] step(input logic [SLOT_BITS:0] position);
    if (position[SLOT_BITS-1:0] == SLOT_BITS'(SLOTS - 1)) begin
      return {~position[SLOT_BITS], {SLOT_BITS{1'b0}}};
    end
    return position + 1'b1;
  endfunction

  // Descriptor buffer
  logic [1:0]            desc_count_q;
  logic                  desc_write_q;
  logic                  desc_read_q;
  logic                  desc_ready_q;
  logic [PAGE_BITS-1:0]  entry_page [2];
  logic [GROUP_BITS-1:0] entry_group [2];
  logic                  desc_in;

  assign desc_in = desc_valid & desc_ready_q;

  for (genvar entry = 0; entry < 2; entry++) begin : g_desc
    logic                  entry_clock;
    logic [PAGE_BITS-1:0]  page_q;
    logic [GROUP_BITS-1:0] group_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (desc_in & (desc_write_q == 1'(entry))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      page_q <= desc_page;
      group_q <= desc_group;
    end

    assign entry_page[entry] = page_q;
    assign entry_group[entry] = group_q;
  end

  // Take or drop the head descriptor
  logic                  head_valid;
  logic [PAGE_BITS-1:0]  head_page;
  logic [GROUP_BITS-1:0] head_group;
  logic [PORTS-1:0]      head_mask;
  logic                  head_mapped;
  logic                  take;
  logic                  drop;
  logic                  desc_out;
  logic [1:0]            desc_count_next;

  assign head_valid = desc_count_q != 2'd0;
  assign head_page = entry_page[desc_read_q];
  assign head_group = entry_group[desc_read_q];
  assign head_mask = group_mask[head_group*PORTS +: PORTS];
  assign head_mapped = head_mask != '0;
  assign drop = head_valid & !head_mapped;
  assign alloc_stage = head_valid & head_mapped & free_any;
  assign take = alloc_stage & group_room[head_group];
  assign desc_out = take | drop;
  assign desc_count_next = desc_count_q + 2'(desc_in) - 2'(desc_out);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count_q <= 2'd0;
      desc_write_q <= 1'b0;
      desc_read_q <= 1'b0;
      desc_ready_q <= 1'b0;
    end else begin
      desc_count_q <= desc_count_next;
      desc_write_q <= desc_write_q ^ desc_in;
      desc_read_q <= desc_read_q ^ desc_out;
      desc_ready_q <= config_loaded & (desc_count_next < 2'd2);
    end
  end

  // Force desc_ready low while core_rst_n is low
  // core_rst_n is asserted asynchronously, and the register takes the reset only at the next edge.
  assign desc_ready = desc_ready_q & core_rst_n;
  assign alloc_valid = take;
  assign alloc_mask = head_mask;
  assign alloc_group = head_group;

  // Fetch ring in allocation order
  // Positions run from the burst being received, past those issued, to those waiting for AR.
  logic [SLOT_BITS:0]   ring_tail_q;
  logic [SLOT_BITS:0]   ring_issue_q;
  logic [SLOT_BITS:0]   ring_receive_q;
  logic [SLOT_BITS-1:0] ring_slot_q [SLOTS];
  logic [PAGE_BITS-1:0] ring_page_q [SLOTS];
  logic                 ring_clock;

  // Stage the head descriptor at the ring tail
  // The tail entry is never live while a slot is free, so it is written whether or not the descriptor is taken.
  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (alloc_stage),
    .test_enable (scan_enable),
    .gated_clk   (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    ring_slot_q[ring_tail_q[SLOT_BITS-1:0]] <= free_slot;
    ring_page_q[ring_tail_q[SLOT_BITS-1:0]] <= head_page;
  end

  // Issue read addresses
  logic                 arvalid_q;
  logic [PAGE_BITS-1:0] address_page_q;
  logic                 issue_pending;
  logic                 address_load;
  logic                 address_clock;

  assign issue_pending = ring_issue_q != ring_tail_q;
  assign address_load = issue_pending & (!arvalid_q | m_axi_arready);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_page_q <= ring_page_q[ring_issue_q[SLOT_BITS-1:0]];
  end

  // Receive read data
  logic                 rready_q;
  logic [BEAT_BITS-1:0] receive_beat_q;
  logic                 receive;
  logic                 receive_last;
  logic [SLOT_BITS-1:0] receive_slot;
  logic                 beat_error;

  assign receive = m_axi_rvalid & rready_q;
  assign receive_last = receive_beat_q == BEAT_BITS'(LAST_BEAT);
  assign receive_slot = ring_slot_q[ring_receive_q[SLOT_BITS-1:0]];
  assign beat_error = m_axi_rresp[1] | (m_axi_rlast != receive_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tail_q <= '0;
      ring_issue_q <= '0;
      ring_receive_q <= '0;
      arvalid_q <= 1'b0;
      rready_q <= 1'b0;
      receive_beat_q <= '0;
    end else begin
      if (take) begin
        ring_tail_q <= step(ring_tail_q);
      end
      if (address_load) begin
        ring_issue_q <= step(ring_issue_q);
      end
      if (receive & receive_last) begin
        ring_receive_q <= step(ring_receive_q);
      end
      arvalid_q <= address_load | (arvalid_q & !m_axi_arready);
      rready_q <= 1'b1;
      receive_beat_q <= receive_beat_q + BEAT_BITS'(receive);
    end
  end

  // Force the AR and R handshakes low while core_rst_n is low
  assign m_axi_arvalid = arvalid_q & core_rst_n;
  assign m_axi_araddr = {address_page_q, 11'd0};
  assign m_axi_arlen = 8'(LAST_BEAT);
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_rready = rready_q & core_rst_n;

  // Capture the beat in the ingress register
  logic                 ingress_valid_q;
  logic [DATA_BITS-1:0] ingress_data_q;
  logic [SLOT_BITS-1:0] ingress_slot_q;
  logic [BEAT_BITS-1:0] ingress_beat_q;
  logic [ROW_BITS-1:0]  ingress_row_q;
  logic [BANKS-1:0]     ingress_bank_q;
  logic                 ingress_error_q;
  logic                 ingress_clock;

  clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (receive),
    .test_enable (scan_enable),
    .gated_clk   (ingress_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid_q <= 1'b0;
    end else begin
      ingress_valid_q <= receive;
    end
  end

  always_ff @(posedge ingress_clock) begin
    ingress_data_q <= m_axi_rdata;
    ingress_slot_q <= receive_slot;
    ingress_beat_q <= receive_beat_q;
    ingress_row_q <= row_of(receive_slot, receive_beat_q);
    ingress_bank_q <= BANKS'(1) << bank_of(receive_beat_q);
    ingress_error_q <= beat_error;
  end

  assign ingress_valid = ingress_valid_q;
  assign ingress_slot = ingress_slot_q;
  assign ingress_beat = ingress_beat_q;
  assign ingress_error = ingress_error_q;
  assign ingress_bank = ingress_bank_q;

  // Move the beat into its bank's write register
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    logic                 write_here;
    logic                 write_valid_q;
    logic [ROW_BITS-1:0]  write_row_q;
    logic [DATA_BITS-1:0] write_data_q;
    logic                 write_clock;

    assign write_here = ingress_valid_q & ingress_bank_q[bank];

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_enable),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid_q <= 1'b0;
      end else begin
        write_valid_q <= write_here;
      end
    end

    always_ff @(posedge write_clock) begin
      write_row_q <= ingress_row_q;
      write_data_q <= ingress_data_q;
    end

    assign write_valid[bank] = write_valid_q;
    assign write_row[bank*ROW_BITS +: ROW_BITS] = write_row_q;
    assign write_data[bank*DATA_BITS +: DATA_BITS] = write_data_q;
  end

  // Register the events for the counters
  logic                 desc_accepted_q;
  logic                 desc_dropped_q;
  logic                 page_done_q;
  logic                 error_beat_q;
  logic [SLOT_BITS-1:0] error_slot_q;
  logic [1:0]           error_resp_q;
  logic [PAGE_BITS-1:0] error_page_q;
  logic                 error_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_accepted_q <= 1'b0;
      desc_dropped_q <= 1'b0;
      page_done_q <= 1'b0;
      error_beat_q <= 1'b0;
    end else begin
      desc_accepted_q <= take;
      desc_dropped_q <= drop;
      page_done_q <= receive & receive_last;
      error_beat_q <= receive & beat_error;
    end
  end

  // Record the error beat's slot, response and page
  // A misplaced rlast with a good response records response 0.
  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (receive & beat_error),
    .test_enable (scan_enable),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_slot_q <= receive_slot;
    error_resp_q <= m_axi_rresp[1] ? m_axi_rresp : 2'd0;
    error_page_q <= ring_page_q[ring_receive_q[SLOT_BITS-1:0]];
  end

  assign event_desc_accepted = desc_accepted_q;
  assign event_desc_dropped = desc_dropped_q;
  assign event_page_done = page_done_q;
  assign event_error_beat = error_beat_q;
  assign error_slot = error_slot_q;
  assign error_resp = error_resp_q;
  assign error_page = error_page_q;

endmodule
