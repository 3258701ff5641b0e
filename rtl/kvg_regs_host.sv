// Register block, hclk side
module kvg_regs_host #(
  parameter int SLOTS = 16,
  parameter int BANKS = 4,
  parameter int PORTS = 8,
  parameter int GROUPS = 8,
  parameter int CREDITS = 8,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hclk_rst_n,
  input  logic                  scan_enable,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,
  input  logic                  core_running,
  input  logic                  acknowledge,
  input  logic [31:0]           read_hold,
  output logic                  request,
  output logic                  transfer_config,
  output logic                  transfer_write,
  output logic [GROUP_BITS-1:0] transfer_index,
  output logic [PORTS-1:0]      transfer_mask,
  output logic [4:0]            transfer_limit
);

  localparam logic [31:0] ID_VALUE = {8'(PORTS), 8'(SLOTS), 8'(BANKS), 8'(CREDITS)};

  logic                  hreadyout_q;
  logic                  hresp_q;
  logic [31:0]           hrdata_q;
  logic                  phase_valid_q;
  logic [9:0]            phase_address_q;
  logic                  phase_write_q;
  logic                  phase_bad_q;
  logic                  request_q;
  logic                  started_q;
  logic [GROUPS-1:0]     reload_q;
  logic                  transfer_config_q;
  logic                  transfer_write_q;
  logic [GROUP_BITS-1:0] transfer_index_q;
  logic [PORTS-1:0]      transfer_mask_q;
  logic [4:0]            transfer_limit_q;
  logic [PORTS-1:0]      group_mask [GROUPS];
  logic [4:0]            group_limit [GROUPS];

  // Select the waiting transfer, else the one in its address phase
  logic       accept;
  logic       candidate_valid;
  logic [9:0] candidate_address;
  logic       candidate_write;
  logic       candidate_bad;

  assign accept = hsel & htrans[1] & hready;
  assign candidate_valid = phase_valid_q | accept;
  assign candidate_address = phase_valid_q ? phase_address_q : haddr[11:2];
  assign candidate_write = phase_valid_q ? phase_write_q : hwrite;
  assign candidate_bad = phase_valid_q ? phase_bad_q : (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  // Decode the address map
  logic                  is_id;
  logic                  is_group;
  logic                  is_core_space;
  logic                  core_access;
  logic [GROUP_BITS-1:0] candidate_group;
  logic [31:0]           local_read_data;

  assign is_id = candidate_address == 10'd0;
  assign is_group = candidate_address[9:3] == 7'd2;
  assign is_core_space = candidate_address[9:3] == 7'd8;
  assign core_access = !candidate_bad & (is_core_space | (is_group & candidate_write));
  assign candidate_group = candidate_address[GROUP_BITS-1:0];

  always_comb begin
    local_read_data = '0;
    if (is_id) begin
      local_read_data = ID_VALUE;
    end else if (is_group) begin
      local_read_data[PORTS-1:0] = group_mask[candidate_group];
      local_read_data[12:8] = group_limit[candidate_group];
    end
  end

  // Decide the response
  logic error_first_cycle;
  logic answer_error;
  logic answer_local;
  logic access_done;
  logic answer_okay;

  assign error_first_cycle = hresp_q & !hreadyout_q;
  assign answer_error = hclk_rst_n & candidate_valid & (candidate_bad | (core_access & !core_running));
  assign answer_local = hclk_rst_n & candidate_valid & !candidate_bad & !core_access;
  assign access_done = phase_valid_q & started_q & request_q & acknowledge & core_running;
  assign answer_okay = answer_local | access_done;

  // Register the response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else if (error_first_cycle) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b1;
    end else if (answer_error) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b1;
    end else begin
      hreadyout_q <= answer_okay | !candidate_valid;
      hresp_q <= 1'b0;
    end
  end

  // Return read data
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else if (answer_local & !candidate_write) begin
      hrdata_q <= local_read_data;
    end else if (access_done & !phase_write_q) begin
      hrdata_q <= read_hold;
    end
  end

  // Hold a transfer that has wait states
  // These registers have no reset and load IDLE while hresetn is low, so that a transfer sampled while the internal reset is still active is kept until it ends.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid_q <= 1'b0;
    end else begin
      phase_valid_q <= candidate_valid & !answer_okay & !answer_error;
    end
  end

  always_ff @(posedge hclk) begin
    if (!phase_valid_q) begin
      phase_address_q <= haddr[11:2];
      phase_write_q <= hwrite;
      phase_bad_q <= (hsize != 3'd2) | (haddr[1:0] != 2'd0);
    end
  end

  // Arbitrate the channel, reloads first
  logic                  channel_idle;
  logic                  reload_pending;
  logic [GROUP_BITS-1:0] reload_group;
  logic                  launch_reload;
  logic                  launch_access;
  logic                  launch;
  logic                  reload_done;

  assign channel_idle = !request_q & !acknowledge;
  assign reload_pending = |reload_q;
  assign launch_reload = hclk_rst_n & core_running & channel_idle & reload_pending;
  assign launch_access = hclk_rst_n & core_running & channel_idle & !reload_pending & phase_valid_q & core_access & !started_q;
  assign launch = launch_reload | launch_access;
  assign reload_done = request_q & acknowledge & !started_q;

  always_comb begin
    reload_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (reload_q[group]) begin
        reload_group = GROUP_BITS'(group);
      end
    end
  end

  // Drive the request
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request_q <= 1'b0;
      started_q <= 1'b0;
    end else begin
      if (launch) begin
        request_q <= 1'b1;
      end else if (acknowledge | !core_running) begin
        request_q <= 1'b0;
      end
      if (launch_access) begin
        started_q <= 1'b1;
      end else if (answer_okay | answer_error) begin
        started_q <= 1'b0;
      end
    end
  end

  // Track groups whose core copy must be reloaded
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n | !core_running) begin
      reload_q <= '1;
    end else if (reload_done) begin
      reload_q[transfer_index_q] <= 1'b0;
    end
  end

  // Load the transfer register
  // It has no reset and loads only while request and acknowledge are both low, so the core never samples it while it changes.
  logic transfer_clock;

  clock_gate u_transfer_gate (
    .clk         (hclk),
    .enable      (launch),
    .test_enable (scan_enable),
    .gated_clk   (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    transfer_config_q <= launch_reload | is_group;
    transfer_write_q <= launch_reload | candidate_write;
    if (launch_reload) begin
      transfer_index_q <= reload_group;
      transfer_mask_q <= group_mask[reload_group];
      transfer_limit_q <= group_limit[reload_group];
    end else begin
      transfer_index_q <= candidate_address[GROUP_BITS-1:0];
      transfer_mask_q <= hwdata[PORTS-1:0];
      transfer_limit_q <= hwdata[12:8];
    end
  end

  // Write a group after its core copy has changed
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic             write_group;
    logic             group_clock;
    logic [PORTS-1:0] mask_q;
    logic [4:0]       limit_q;

    assign write_group = access_done & transfer_config_q & (transfer_index_q == GROUP_BITS'(group));

    clock_gate u_group_gate (
      .clk         (hclk),
      .enable      (write_group | !hclk_rst_n),
      .test_enable (scan_enable),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (!hclk_rst_n) begin
        mask_q <= '1;
        limit_q <= 5'(SLOTS);
      end else begin
        mask_q <= transfer_mask_q;
        limit_q <= transfer_limit_q;
      end
    end

    assign group_mask[group] = mask_q;
    assign group_limit[group] = limit_q;
  end

  // Answer OKAY with no wait state while hresetn is low
  // hresetn asserts asynchronously, and the registered response would keep its old value until the next edge.
  assign hreadyout = hreadyout_q | !hresetn;
  assign hresp = hresp_q & hresetn;
  assign hrdata = hrdata_q;
  assign request = request_q;
  assign transfer_config = transfer_config_q;
  assign transfer_write = transfer_write_q;
  assign transfer_index = transfer_index_q;
  assign transfer_mask = transfer_mask_q;
  assign transfer_limit = transfer_limit_q;

endmodule
