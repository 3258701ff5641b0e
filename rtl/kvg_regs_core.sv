// Register block, core side
module kvg_regs_core #(
  parameter int SLOTS = 16,
  parameter int SLOT_BITS = 4,
  parameter int PORTS = 8,
  parameter int GROUPS = 8,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_enable,
  input  logic                      request,
  input  logic                      hclk_running,
  input  logic                      transfer_config,
  input  logic                      transfer_write,
  input  logic [GROUP_BITS-1:0]     transfer_index,
  input  logic [PORTS-1:0]          transfer_mask,
  input  logic [4:0]                transfer_limit,
  output logic                      acknowledge,
  output logic [31:0]               read_hold,
  output logic [GROUPS*PORTS-1:0]   group_mask,
  output logic [GROUPS*5-1:0]       group_limit,
  output logic                      config_loaded,
  input  logic                      event_desc_accepted,
  input  logic                      event_desc_dropped,
  input  logic                      event_page_done,
  input  logic                      event_error_beat,
  input  logic [SLOT_BITS-1:0]      error_slot,
  input  logic [1:0]                error_resp,
  input  logic [28:0]               error_page,
  input  logic [3:0]                ack_error_count,
  input  logic [SLOTS-1:0]          slots_busy
);

  logic                  acknowledge_q;
  logic                  command_valid_q;
  logic                  command_config_q;
  logic                  command_write_q;
  logic [GROUP_BITS-1:0] command_index_q;
  logic [PORTS-1:0]      command_mask_q;
  logic [4:0]            command_limit_q;
  logic [31:0]           read_hold_q;
  logic [GROUPS-1:0]     loaded_q;
  logic [31:0]           desc_accepted_q;
  logic [31:0]           desc_dropped_q;
  logic [31:0]           pages_done_q;
  logic [31:0]           error_beats_q;
  logic [31:0]           ack_errors_q;
  logic                  error_valid_q;
  logic [1:0]            error_resp_q;
  logic [SLOT_BITS-1:0]  error_slot_q;
  logic [28:0]           error_page_q;

  // Serve each request once
  logic serve;

  assign serve = request & !acknowledge_q & !command_valid_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_valid_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      command_valid_q <= serve;
      acknowledge_q <= command_valid_q | (acknowledge_q & request);
    end
  end

  // Capture the held transfer
  logic command_clock;

  clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (serve),
    .test_enable (scan_enable),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_config_q <= transfer_config;
    command_write_q <= transfer_write;
    command_index_q <= transfer_index;
    command_mask_q <= transfer_mask;
    command_limit_q <= transfer_limit;
  end

  // Decode the command
  logic [GROUPS-1:0] copy_load;
  logic              read_load;
  logic              error_clear;
  logic [4:0]        limit_saturated;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      copy_load[group] = command_valid_q & command_config_q & (command_index_q == GROUP_BITS'(group));
    end
  end

  assign read_load = command_valid_q & !command_config_q & !command_write_q;
  assign error_clear = command_valid_q & !command_config_q & command_write_q & (command_index_q == GROUP_BITS'(5));
  assign limit_saturated = (command_limit_q > 5'(SLOTS)) ? 5'(SLOTS) : command_limit_q;

  // Load the working copies
  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    logic             copy_clock;
    logic [PORTS-1:0] mask_q;
    logic [4:0]       limit_q;

    clock_gate u_copy_gate (
      .clk         (core_clk),
      .enable      (copy_load[group] | !core_rst_n),
      .test_enable (scan_enable),
      .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      if (!core_rst_n) begin
        mask_q <= '1;
        limit_q <= 5'(SLOTS);
      end else begin
        mask_q <= command_mask_q;
        limit_q <= limit_saturated;
      end
    end

    assign group_mask[group*PORTS +: PORTS] = mask_q;
    assign group_limit[group*5 +: 5] = limit_q;
  end

  // Track copies loaded since either reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n | !hclk_running) begin
      loaded_q <= '0;
    end else begin
      loaded_q <= loaded_q | copy_load;
    end
  end

  assign config_loaded = (&loaded_q) & hclk_running;

  // Count events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_accepted_q <= '0;
      desc_dropped_q <= '0;
      pages_done_q <= '0;
      error_beats_q <= '0;
      ack_errors_q <= '0;
    end else begin
      desc_accepted_q <= desc_accepted_q + 32'(event_desc_accepted);
      desc_dropped_q <= desc_dropped_q + 32'(event_desc_dropped);
      pages_done_q <= pages_done_q + 32'(event_page_done);
      error_beats_q <= error_beats_q + 32'(event_error_beat);
      ack_errors_q <= ack_errors_q + 32'(ack_error_count);
    end
  end

  // Record the first error beat
  // A clear and an error beat in one cycle leave the new beat recorded.
  logic error_record;
  logic error_clock;

  assign error_record = event_error_beat & (!error_valid_q | error_clear);

  clock_gate u_error_gate (
    .clk         (core_clk),
    .enable      (error_record | error_clear | !core_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (!core_rst_n) begin
      error_valid_q <= 1'b0;
      error_resp_q <= '0;
      error_slot_q <= '0;
      error_page_q <= '0;
    end else if (error_record) begin
      error_valid_q <= 1'b1;
      error_resp_q <= error_resp;
      error_slot_q <= error_slot;
      error_page_q <= error_page;
    end else begin
      error_valid_q <= 1'b0;
      error_resp_q <= '0;
      error_slot_q <= '0;
      error_page_q <= '0;
    end
  end

  // Select the register to read
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (command_index_q)
      3'd0: read_data = desc_accepted_q;
      3'd1: read_data = desc_dropped_q;
      3'd2: read_data = pages_done_q;
      3'd3: read_data = error_beats_q;
      3'd4: read_data = ack_errors_q;
      3'd5: begin
        read_data[31] = error_valid_q;
        read_data[9:8] = error_resp_q;
        read_data[SLOT_BITS-1:0] = error_slot_q;
      end
      3'd6: read_data[28:0] = error_page_q;
      default: read_data[SLOTS-1:0] = slots_busy;
    endcase
  end

  // Hold read data for the hclk side
  // It has no reset, so a core reset during a read never changes it while the hclk side samples it.
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_load),
    .test_enable (scan_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_hold_q <= read_data;
  end

  assign acknowledge = acknowledge_q;
  assign read_hold = read_hold_q;

endmodule
