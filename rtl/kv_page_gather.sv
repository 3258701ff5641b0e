// KV-page broadcast gather
module kv_page_gather #(
  parameter int BANKS = 4,
  localparam int BEATS = 64,
  localparam int ROWS_PER_SLOT = (BEATS + BANKS - 1) / BANKS,
  localparam int SLOTS = 256 / ROWS_PER_SLOT,
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int PORTS = 8,
  localparam int GROUPS = 8,
  localparam int CREDITS = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  output logic [39:0]          m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,
  input  logic [255:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [63:0]          desc_data,
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic [31:0]          hrdata,
  output logic                 hresp,
  output logic                 egress0_valid,
  output logic [255:0]         egress0_data,
  output logic [SLOT_BITS-1:0] egress0_slot,
  output logic [5:0]           egress0_beat,
  output logic                 egress0_last,
  output logic                 egress0_error,
  input  logic                 egress0_credit,
  input  logic                 egress0_ack_valid,
  input  logic [SLOT_BITS-1:0] egress0_ack_slot,
  output logic                 egress1_valid,
  output logic [255:0]         egress1_data,
  output logic [SLOT_BITS-1:0] egress1_slot,
  output logic [5:0]           egress1_beat,
  output logic                 egress1_last,
  output logic                 egress1_error,
  input  logic                 egress1_credit,
  input  logic                 egress1_ack_valid,
  input  logic [SLOT_BITS-1:0] egress1_ack_slot,
  output logic                 egress2_valid,
  output logic [255:0]         egress2_data,
  output logic [SLOT_BITS-1:0] egress2_slot,
  output logic [5:0]           egress2_beat,
  output logic                 egress2_last,
  output logic                 egress2_error,
  input  logic                 egress2_credit,
  input  logic                 egress2_ack_valid,
  input  logic [SLOT_BITS-1:0] egress2_ack_slot,
  output logic                 egress3_valid,
  output logic [255:0]         egress3_data,
  output logic [SLOT_BITS-1:0] egress3_slot,
  output logic [5:0]           egress3_beat,
  output logic                 egress3_last,
  output logic                 egress3_error,
  input  logic                 egress3_credit,
  input  logic                 egress3_ack_valid,
  input  logic [SLOT_BITS-1:0] egress3_ack_slot,
  output logic                 egress4_valid,
  output logic [255:0]         egress4_data,
  output logic [SLOT_BITS-1:0] egress4_slot,
  output logic [5:0]           egress4_beat,
  output logic                 egress4_last,
  output logic                 egress4_error,
  input  logic                 egress4_credit,
  input  logic                 egress4_ack_valid,
  input  logic [SLOT_BITS-1:0] egress4_ack_slot,
  output logic                 egress5_valid,
  output logic [255:0]         egress5_data,
  output logic [SLOT_BITS-1:0] egress5_slot,
  output logic [5:0]           egress5_beat,
  output logic                 egress5_last,
  output logic                 egress5_error,
  input  logic                 egress5_credit,
  input  logic                 egress5_ack_valid,
  input  logic [SLOT_BITS-1:0] egress5_ack_slot,
  output logic                 egress6_valid,
  output logic [255:0]         egress6_data,
  output logic [SLOT_BITS-1:0] egress6_slot,
  output logic [5:0]           egress6_beat,
  output logic                 egress6_last,
  output logic                 egress6_error,
  input  logic                 egress6_credit,
  input  logic                 egress6_ack_valid,
  input  logic [SLOT_BITS-1:0] egress6_ack_slot,
  output logic                 egress7_valid,
  output logic [255:0]         egress7_data,
  output logic [SLOT_BITS-1:0] egress7_slot,
  output logic [5:0]           egress7_beat,
  output logic                 egress7_last,
  output logic                 egress7_error,
  input  logic                 egress7_credit,
  input  logic                 egress7_ack_valid,
  input  logic [SLOT_BITS-1:0] egress7_ack_slot,
  input  logic [575:0]         score_in,
  output logic [575:0]         score_out,
  input  logic                 scan_enable,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int ROW_BITS = 8;
  localparam int DATA_BITS = 256;
  localparam int COUNT_BITS = $clog2(PORTS + 1);

  // Reset synchronizers
  logic core_reset_n;
  logic hclk_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hclk_reset_n)
  );

  // Registers and core copies
  logic [GROUPS*PORTS-1:0] group_mask;
  logic [GROUPS*5-1:0]     group_limit;
  logic                    config_loaded;
  logic                    event_desc_accepted;
  logic                    event_desc_dropped;
  logic                    event_page_done;
  logic                    event_error_beat;
  logic [SLOT_BITS-1:0]    error_slot;
  logic [1:0]              error_resp;
  logic [28:0]             error_page;
  logic [COUNT_BITS-1:0]   ack_error_count;
  logic [SLOTS-1:0]        slot_busy;

  kvg_regs #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS),
    .BANKS     (BANKS),
    .PORTS     (PORTS),
    .GROUPS    (GROUPS),
    .CREDITS   (CREDITS)
  ) u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hclk_rst_n          (hclk_reset_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_enable         (scan_enable),
    .group_mask          (group_mask),
    .group_limit         (group_limit),
    .config_loaded       (config_loaded),
    .event_desc_accepted (event_desc_accepted),
    .event_desc_dropped  (event_desc_dropped),
    .event_page_done     (event_page_done),
    .event_error_beat    (event_error_beat),
    .error_slot          (error_slot),
    .error_resp          (error_resp),
    .error_page          (error_page),
    .ack_error_count     (ack_error_count),
    .slots_busy          (slot_busy)
  );

  // Score feedthrough
  kvg_score_pipe u_score (
    .clk       (core_clk),
    .score_in  (score_in),
    .score_out (score_out)
  );

  // Page fetch
  logic                       alloc_stage;
  logic                       alloc_valid;
  logic [PORTS-1:0]           alloc_mask;
  logic [GROUP_BITS-1:0]      alloc_group;
  logic                       free_any;
  logic [SLOT_BITS-1:0]       free_slot;
  logic [SLOTS-1:0]           free_onehot;
  logic [GROUPS-1:0]          group_room;
  logic                       ingress_valid;
  logic [SLOT_BITS-1:0]       ingress_slot;
  logic [BEAT_BITS-1:0]       ingress_beat;
  logic                       ingress_error;
  logic [BANKS-1:0]           ingress_bank;
  logic [BANKS-1:0]           write_valid;
  logic [BANKS*ROW_BITS-1:0]  write_row;
  logic [BANKS*DATA_BITS-1:0] write_data;

  kvg_fetch #(
    .BANKS         (BANKS),
    .SLOTS         (SLOTS),
    .SLOT_BITS     (SLOT_BITS),
    .ROWS_PER_SLOT (ROWS_PER_SLOT),
    .PORTS         (PORTS),
    .GROUPS        (GROUPS),
    .BEATS         (BEATS)
  ) u_fetch (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .core_rst_n          (core_rst_n),
    .scan_enable         (scan_enable),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_page           (desc_data[39:11]),
    .desc_group          (desc_data[42:40]),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .group_mask          (group_mask),
    .config_loaded       (config_loaded),
    .free_any            (free_any),
    .free_slot           (free_slot),
    .group_room          (group_room),
    .alloc_stage         (alloc_stage),
    .alloc_valid         (alloc_valid),
    .alloc_mask          (alloc_mask),
    .alloc_group         (alloc_group),
    .ingress_valid       (ingress_valid),
    .ingress_slot        (ingress_slot),
    .ingress_beat        (ingress_beat),
    .ingress_error       (ingress_error),
    .ingress_bank        (ingress_bank),
    .write_valid         (write_valid),
    .write_row           (write_row),
    .write_data          (write_data),
    .event_desc_accepted (event_desc_accepted),
    .event_desc_dropped  (event_desc_dropped),
    .event_page_done     (event_page_done),
    .event_error_beat    (event_error_beat),
    .error_slot          (error_slot),
    .error_resp          (error_resp),
    .error_page          (error_page)
  );

  // Presence and release
  logic [SLOTS*BEATS-1:0]     beat_ready;
  logic [SLOTS-1:0]           slot_error;
  logic [PORTS-1:0]           ack_accept;
  logic [PORTS*SLOT_BITS-1:0] ack_slot;

  kvg_tracker #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS),
    .PORTS     (PORTS),
    .GROUPS    (GROUPS),
    .BEATS     (BEATS)
  ) u_tracker (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_enable   (scan_enable),
    .alloc_stage   (alloc_stage),
    .alloc_valid   (alloc_valid),
    .alloc_mask    (alloc_mask),
    .alloc_group   (alloc_group),
    .group_limit   (group_limit),
    .ingress_valid (ingress_valid),
    .ingress_slot  (ingress_slot),
    .ingress_beat  (ingress_beat),
    .ingress_error (ingress_error),
    .ack_accept    (ack_accept),
    .ack_slot      (ack_slot),
    .beat_ready    (beat_ready),
    .slot_error    (slot_error),
    .slot_busy     (slot_busy),
    .free_slot     (free_slot),
    .free_onehot   (free_onehot),
    .free_any      (free_any),
    .group_room    (group_room)
  );

  // Broadcast scheduler
  logic [PORTS-1:0]           egress_credit;
  logic [PORTS-1:0]           egress_ack_valid;
  logic [PORTS*SLOT_BITS-1:0] egress_ack_slot;
  logic [BANKS-1:0]           read_valid;
  logic [BANKS*ROW_BITS-1:0]  read_row;
  logic [BANKS*SLOT_BITS-1:0] read_slot;
  logic [BANKS*BEAT_BITS-1:0] read_beat;
  logic [BANKS-1:0]           read_error;
  logic [BANKS*PORTS-1:0]     read_mask;

  assign egress_credit[0] = egress0_credit;
  assign egress_ack_valid[0] = egress0_ack_valid;
  assign egress_ack_slot[0*SLOT_BITS +: SLOT_BITS] = egress0_ack_slot;
  assign egress_credit[1] = egress1_credit;
  assign egress_ack_valid[1] = egress1_ack_valid;
  assign egress_ack_slot[1*SLOT_BITS +: SLOT_BITS] = egress1_ack_slot;
  assign egress_credit[2] = egress2_credit;
  assign egress_ack_valid[2] = egress2_ack_valid;
  assign egress_ack_slot[2*SLOT_BITS +: SLOT_BITS] = egress2_ack_slot;
  assign egress_credit[3] = egress3_credit;
  assign egress_ack_valid[3] = egress3_ack_valid;
  assign egress_ack_slot[3*SLOT_BITS +: SLOT_BITS] = egress3_ack_slot;
  assign egress_credit[4] = egress4_credit;
  assign egress_ack_valid[4] = egress4_ack_valid;
  assign egress_ack_slot[4*SLOT_BITS +: SLOT_BITS] = egress4_ack_slot;
  assign egress_credit[5] = egress5_credit;
  assign egress_ack_valid[5] = egress5_ack_valid;
  assign egress_ack_slot[5*SLOT_BITS +: SLOT_BITS] = egress5_ack_slot;
  assign egress_credit[6] = egress6_credit;
  assign egress_ack_valid[6] = egress6_ack_valid;
  assign egress_ack_slot[6*SLOT_BITS +: SLOT_BITS] = egress6_ack_slot;
  assign egress_credit[7] = egress7_credit;
  assign egress_ack_valid[7] = egress7_ack_valid;
  assign egress_ack_slot[7*SLOT_BITS +: SLOT_BITS] = egress7_ack_slot;

  kvg_scheduler #(
    .BANKS         (BANKS),
    .SLOTS         (SLOTS),
    .SLOT_BITS     (SLOT_BITS),
    .ROWS_PER_SLOT (ROWS_PER_SLOT),
    .PORTS         (PORTS),
    .CREDITS       (CREDITS),
    .BEATS         (BEATS)
  ) u_sched (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_enable      (scan_enable),
    .egress_credit    (egress_credit),
    .egress_ack_valid (egress_ack_valid),
    .egress_ack_slot  (egress_ack_slot),
    .beat_ready       (beat_ready),
    .slot_error       (slot_error),
    .slot_busy        (slot_busy),
    .alloc_stage      (alloc_stage),
    .alloc_valid      (alloc_valid),
    .alloc_mask       (alloc_mask),
    .free_slot        (free_slot),
    .free_onehot      (free_onehot),
    .ingress_valid    (ingress_valid),
    .ingress_bank     (ingress_bank),
    .ack_accept       (ack_accept),
    .ack_slot         (ack_slot),
    .ack_error_count  (ack_error_count),
    .read_valid       (read_valid),
    .read_row         (read_row),
    .read_slot        (read_slot),
    .read_beat        (read_beat),
    .read_error       (read_error),
    .read_mask        (read_mask)
  );

  // Staging banks
  logic [BANKS*PORTS-1:0]     bank_pending;
  logic [BANKS*DATA_BITS-1:0] bank_data;
  logic [BANKS*SLOT_BITS-1:0] bank_slot;
  logic [BANKS*BEAT_BITS-1:0] bank_beat;
  logic [BANKS-1:0]           bank_error;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    kvg_bank #(
      .SLOT_BITS (SLOT_BITS),
      .PORTS     (PORTS),
      .BEATS     (BEATS)
    ) u_bank (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_enable  (scan_enable),
      .write_valid  (write_valid[bank]),
      .write_row    (write_row[bank*ROW_BITS +: ROW_BITS]),
      .write_data   (write_data[bank*DATA_BITS +: DATA_BITS]),
      .read_valid   (read_valid[bank]),
      .read_row     (read_row[bank*ROW_BITS +: ROW_BITS]),
      .read_slot    (read_slot[bank*SLOT_BITS +: SLOT_BITS]),
      .read_beat    (read_beat[bank*BEAT_BITS +: BEAT_BITS]),
      .read_error   (read_error[bank]),
      .read_mask    (read_mask[bank*PORTS +: PORTS]),
      .pending_mask (bank_pending[bank*PORTS +: PORTS]),
      .data         (bank_data[bank*DATA_BITS +: DATA_BITS]),
      .slot         (bank_slot[bank*SLOT_BITS +: SLOT_BITS]),
      .beat         (bank_beat[bank*BEAT_BITS +: BEAT_BITS]),
      .error        (bank_error[bank])
    );
  end

  // Egress ports
  logic                 port_valid [PORTS];
  logic [DATA_BITS-1:0] port_data [PORTS];
  logic [SLOT_BITS-1:0] port_slot [PORTS];
  logic [BEAT_BITS-1:0] port_beat [PORTS];
  logic                 port_last [PORTS];
  logic                 port_error [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [BANKS-1:0] pending_here;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_pending
      assign pending_here[bank] = bank_pending[bank*PORTS + port];
    end

    kvg_port #(
      .BANKS     (BANKS),
      .SLOT_BITS (SLOT_BITS),
      .BEATS     (BEATS)
    ) u_port (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .core_rst_n   (core_rst_n),
      .scan_enable  (scan_enable),
      .bank_pending (pending_here),
      .bank_data    (bank_data),
      .bank_slot    (bank_slot),
      .bank_beat    (bank_beat),
      .bank_error   (bank_error),
      .egress_valid (port_valid[port]),
      .egress_data  (port_data[port]),
      .egress_slot  (port_slot[port]),
      .egress_beat  (port_beat[port]),
      .egress_last  (port_last[port]),
      .egress_error (port_error[port])
    );
  end

  assign egress0_valid = port_valid[0];
  assign egress0_data = port_data[0];
  assign egress0_slot = port_slot[0];
  assign egress0_beat = port_beat[0];
  assign egress0_last = port_last[0];
  assign egress0_error = port_error[0];
  assign egress1_valid = port_valid[1];
  assign egress1_data = port_data[1];
  assign egress1_slot = port_slot[1];
  assign egress1_beat = port_beat[1];
  assign egress1_last = port_last[1];
  assign egress1_error = port_error[1];
  assign egress2_valid = port_valid[2];
  assign egress2_data = port_data[2];
  assign egress2_slot = port_slot[2];
  assign egress2_beat = port_beat[2];
  assign egress2_last = port_last[2];
  assign egress2_error = port_error[2];
  assign egress3_valid = port_valid[3];
  assign egress3_data = port_data[3];
  assign egress3_slot = port_slot[3];
  assign egress3_beat = port_beat[3];
  assign egress3_last = port_last[3];
  assign egress3_error = port_error[3];
  assign egress4_valid = port_valid[4];
  assign egress4_data = port_data[4];
  assign egress4_slot = port_slot[4];
  assign egress4_beat = port_beat[4];
  assign egress4_last = port_last[4];
  assign egress4_error = port_error[4];
  assign egress5_valid = port_valid[5];
  assign egress5_data = port_data[5];
  assign egress5_slot = port_slot[5];
  assign egress5_beat = port_beat[5];
  assign egress5_last = port_last[5];
  assign egress5_error = port_error[5];
  assign egress6_valid = port_valid[6];
  assign egress6_data = port_data[6];
  assign egress6_slot = port_slot[6];
  assign egress6_beat = port_beat[6];
  assign egress6_last = port_last[6];
  assign egress6_error = port_error[6];
  assign egress7_valid = port_valid[7];
  assign egress7_data = port_data[7];
  assign egress7_slot = port_slot[7];
  assign egress7_beat = port_beat[7];
  assign egress7_last = port_last[7];
  assign egress7_error = port_error[7];

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
