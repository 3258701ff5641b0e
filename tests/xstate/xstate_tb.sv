// Four-state reset testbench
`timescale 1ns/1ps

module xstate_tb;
  localparam int BANKS = 4;
  localparam int ROWS_PER_SLOT = (64 + BANKS - 1) / BANKS;
  localparam int SLOTS = 256 / ROWS_PER_SLOT;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PORTS = 8;
  localparam real CORE_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam real INPUT_DELAY = 0.1;
  localparam real CORE_RESET_NS = 40.0;
  localparam int HCLK_RESET_CYCLES = 8;
  localparam real RUN_NS = 500.0;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic hresetn;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // Inputs, held at known values
  logic                 m_axi_arready = 1'b1;
  logic                 m_axi_rvalid = 1'b0;
  logic [255:0]         m_axi_rdata = '0;
  logic [1:0]           m_axi_rresp = '0;
  logic                 m_axi_rlast = 1'b0;
  logic                 desc_valid = 1'b0;
  logic [63:0]          desc_data = '0;
  logic                 hsel = 1'b0;
  logic [11:0]          haddr = '0;
  logic [1:0]           htrans = '0;
  logic                 hwrite = 1'b0;
  logic [2:0]           hsize = 3'd2;
  logic [31:0]          hwdata = '0;
  logic                 hready = 1'b1;
  logic [PORTS-1:0]     egress_credit = '0;
  logic [PORTS-1:0]     egress_ack_valid = '0;
  logic [PORTS*SLOT_BITS-1:0] egress_ack_slot = '0;
  logic [575:0]         score_in = '0;
  logic                 scan_enable = 1'b0;
  logic                 test_mode = 1'b0;
  logic [15:0]          scan_in = '0;

  // Outputs
  wire                 m_axi_arvalid;
  wire [39:0]          m_axi_araddr;
  wire [7:0]           m_axi_arlen;
  wire [2:0]           m_axi_arsize;
  wire [1:0]           m_axi_arburst;
  wire                 m_axi_rready;
  wire                 desc_ready;
  wire                 hreadyout;
  wire [31:0]          hrdata;
  wire                 hresp;
  wire [PORTS-1:0]     egress_valid;
  wire [255:0]         egress_data [PORTS];
  wire [SLOT_BITS-1:0] egress_slot [PORTS];
  wire [5:0]           egress_beat [PORTS];
  wire [PORTS-1:0]     egress_last;
  wire [PORTS-1:0]     egress_error;
  wire [575:0]         score_out;
  wire [15:0]          scan_out;

`define EGRESS_PORT(p) \
    .egress``p``_valid     (egress_valid[p]), \
    .egress``p``_data      (egress_data[p]), \
    .egress``p``_slot      (egress_slot[p]), \
    .egress``p``_beat      (egress_beat[p]), \
    .egress``p``_last      (egress_last[p]), \
    .egress``p``_error     (egress_error[p]), \
    .egress``p``_credit    (egress_credit[p]), \
    .egress``p``_ack_valid (egress_ack_valid[p]), \
    .egress``p``_ack_slot  (egress_ack_slot[p*SLOT_BITS +: SLOT_BITS]),

  kv_page_gather #(
    .BANKS (BANKS)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    `EGRESS_PORT(0)
    `EGRESS_PORT(1)
    `EGRESS_PORT(2)
    `EGRESS_PORT(3)
    `EGRESS_PORT(4)
    `EGRESS_PORT(5)
    `EGRESS_PORT(6)
    `EGRESS_PORT(7)
    .score_in      (score_in),
    .score_out     (score_out),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`undef EGRESS_PORT

  // Count unknown control outputs
  int samples = 0;
  int unknowns = 0;
  string first_unknown = "";

  task automatic sample(string name, logic [63:0] value, int width, string clock);
    logic [63:0] mask;
    string bits;
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 1);
    samples++;
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (first_unknown == "")
        first_unknown = $sformatf("%s at %0.3f ns", name, $realtime);
      if (unknowns <= REPORT_LIMIT) begin
        bits = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
          bits = {bits, $sformatf("%b", value[bit_index])};
        $display("xstate: %s is %s at the %s edge at %0.3f ns", name, bits, clock, $realtime);
      end
    end
  endtask

  // Sample core outputs from the second core_clk edge with core_rst_n low
  bit core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset_seen) begin
      sample("desc_ready", 64'(desc_ready), 1, "core_clk");
      sample("m_axi_arvalid", 64'(m_axi_arvalid), 1, "core_clk");
      sample("m_axi_rready", 64'(m_axi_rready), 1, "core_clk");
      sample("scan_out", 64'(scan_out), 16, "core_clk");
      for (int port = 0; port < PORTS; port++) begin
        sample($sformatf("egress%0d_valid", port), 64'(egress_valid[port]), 1, "core_clk");
        sample($sformatf("egress%0d_slot", port), 64'(egress_slot[port]), SLOT_BITS, "core_clk");
        sample($sformatf("egress%0d_beat", port), 64'(egress_beat[port]), 6, "core_clk");
        sample($sformatf("egress%0d_last", port), 64'(egress_last[port]), 1, "core_clk");
        sample($sformatf("egress%0d_error", port), 64'(egress_error[port]), 1, "core_clk");
      end
    end
    if (core_rst_n === 1'b0)
      core_reset_seen <= 1'b1;
  end

  // Sample AHB outputs from the second hclk edge with hresetn low
  bit hclk_reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (hclk_reset_seen) begin
      sample("hreadyout", 64'(hreadyout), 1, "hclk");
      sample("hresp", 64'(hresp), 1, "hclk");
    end
    if (hresetn === 1'b0)
      hclk_reset_seen <= 1'b1;
  end

  // Note when desc_ready first rises
  realtime desc_ready_at = -1.0;

  always @(posedge core_clk)
    if (desc_ready === 1'b1 && desc_ready_at < 0.0)
      desc_ready_at = $realtime;

  // Apply both resets at their minimum lengths
  // Each reset is asserted and released one input delay after an edge of its own clock, as a
  // register outside the block would drive it.
  initial begin
    $display("xstate: core_rst_n low for %0.1f ns, hresetn low for %0d hclk cycles",
             CORE_RESET_NS, HCLK_RESET_CYCLES);
    #(CORE_PERIOD / 2 + INPUT_DELAY);
    core_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
        $display("xstate: core_rst_n released at %0.3f ns", $realtime);
      end
      begin
        @(posedge hclk);
        #(INPUT_DELAY);
        hresetn = 1'b0;
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        #(INPUT_DELAY);
        hresetn = 1'b1;
        $display("xstate: hresetn released at %0.3f ns", $realtime);
      end
    join
  end

  // Run, then report
  initial begin
    #(RUN_NS);
    if (desc_ready_at >= 0.0)
      $display("xstate: desc_ready rose at %0.3f ns", desc_ready_at);
    else
      $display("xstate: desc_ready stayed low");
    $display("xstate: %0d samples of control outputs, %0d unknown", samples, unknowns);
    if (samples == 0)
      $display("CHECK xstate FAIL no output was sampled");
    else if (unknowns > 0)
      $display("CHECK xstate FAIL %0d unknown samples, the first %s", unknowns, first_unknown);
    else
      $display("CHECK xstate PASS %0d samples, none unknown", samples);
    $finish;
  end

endmodule
