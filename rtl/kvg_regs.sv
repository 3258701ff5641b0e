// AHB-Lite register block
module kvg_regs #(
  parameter int SLOTS = 16,
  parameter int SLOT_BITS = 4,
  parameter int BANKS = 4,
  parameter int PORTS = 8,
  parameter int GROUPS = 8,
  parameter int CREDITS = 8
) (
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    hclk_rst_n,
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_enable,
  output logic [GROUPS*PORTS-1:0] group_mask,
  output logic [GROUPS*5-1:0]     group_limit,
  output logic                    config_loaded,
  input  logic                    event_desc_accepted,
  input  logic                    event_desc_dropped,
  input  logic                    event_page_done,
  input  logic                    event_error_beat,
  input  logic [SLOT_BITS-1:0]    error_slot,
  input  logic [1:0]              error_resp,
  input  logic [28:0]             error_page,
  input  logic [3:0]              ack_error_count,
  input  logic [SLOTS-1:0]        slots_busy
);

  localparam int GROUP_BITS = $clog2(GROUPS);

  logic                  request_hclk;
  logic                  request_core;
  logic                  acknowledge_core;
  logic                  acknowledge_hclk;
  logic                  core_running;
  logic                  hclk_running;
  logic                  transfer_config;
  logic                  transfer_write;
  logic [GROUP_BITS-1:0] transfer_index;
  logic [PORTS-1:0]      transfer_mask;
  logic [4:0]            transfer_limit;
  logic [31:0]           read_hold;

  // Answer the bus
  kvg_regs_host #(
    .SLOTS   (SLOTS),
    .BANKS   (BANKS),
    .PORTS   (PORTS),
    .GROUPS  (GROUPS),
    .CREDITS (CREDITS)
  ) u_host (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hclk_rst_n      (hclk_rst_n),
    .scan_enable     (scan_enable),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .core_running    (core_running),
    .acknowledge     (acknowledge_hclk),
    .read_hold       (read_hold),
    .request         (request_hclk),
    .transfer_config (transfer_config),
    .transfer_write  (transfer_write),
    .transfer_index  (transfer_index),
    .transfer_mask   (transfer_mask),
    .transfer_limit  (transfer_limit)
  );

  // Synchronize the request into core_clk
  sync_3ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_hclk),
    .q     (request_core)
  );

  // Synchronize the acknowledge into hclk
  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (acknowledge_core),
    .q     (acknowledge_hclk)
  );

  // Synchronize the core reset status into hclk
  // It has no reset, so that the first transfer after hresetn sees the core's real state.
  sync_3ff u_core_status_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Synchronize the hclk reset status into core_clk
  sync_3ff u_hclk_status_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (hclk_rst_n),
    .q     (hclk_running)
  );

  // Keep the core copies, counters and error record
  kvg_regs_core #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS),
    .PORTS     (PORTS),
    .GROUPS    (GROUPS)
  ) u_core (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_enable         (scan_enable),
    .request             (request_core),
    .hclk_running        (hclk_running),
    .transfer_config     (transfer_config),
    .transfer_write      (transfer_write),
    .transfer_index      (transfer_index),
    .transfer_mask       (transfer_mask),
    .transfer_limit      (transfer_limit),
    .acknowledge         (acknowledge_core),
    .read_hold           (read_hold),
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
    .slots_busy          (slots_busy)
  );

endmodule
