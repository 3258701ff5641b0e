// Top-level testbench of kv_page_gather

module kv_page_gather_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Build parameters of the block
  localparam int BANKS = 4;
  localparam int BEATS = 64;
  localparam int ROWS_PER_SLOT = (BEATS + BANKS - 1) / BANKS;
  localparam int SLOTS = 256 / ROWS_PER_SLOT;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PORTS = 8;
  localparam int GROUPS = 8;
  localparam int CREDITS = 8;
  localparam int LATENCY = 7;
  localparam int EARLY_ACK_BOUND = 5;
  localparam logic [31:0] ID_VALUE = {8'(PORTS), 8'(SLOTS), 8'(BANKS), 8'(CREDITS)};
  localparam logic [31:0] GROUP_CFG_DEFAULT = {19'b0, 5'(SLOTS), 8'hFF};
  localparam logic [31:0] GROUP_CFG_BITS = 32'h0000_1FFF;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_GROUP_CFG = 12'h040;
  localparam logic [11:0] REG_DESC_ACCEPTED = 12'h100;
  localparam logic [11:0] REG_DESC_DROPPED = 12'h104;
  localparam logic [11:0] REG_PAGES_DONE = 12'h108;
  localparam logic [11:0] REG_ERROR_BEATS = 12'h10C;
  localparam logic [11:0] REG_ACK_ERRORS = 12'h110;
  localparam logic [11:0] REG_ERROR_SLOT = 12'h114;
  localparam logic [11:0] REG_ERROR_ADDR = 12'h118;
  localparam logic [11:0] REG_SLOTS_BUSY = 12'h11C;

  // Reset lengths and bounds of the interface specification
  localparam real CORE_RESET_NS = 40.0;
  localparam int HRESET_CYCLES = 8;
  localparam real HRESET_NS = 20.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RREADY_BOUND = 4;
  localparam int RREADY_TEST_BOUND = 1;
  localparam int DESC_READY_BOUND = 5;

  // Bench limits
  localparam int MAX_PAGES = 1024;
  localparam int MAX_VERSIONS = 256;
  localparam int MAX_AHB = 2048;
  localparam int MAX_MISMATCHES = 8;
  localparam int EARLY_ROUND_PAGES = 2 * SLOTS + 4;
  localparam real NEVER = 1.0e30;

  // Codes of the models
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  localparam int DRAIN_NOW = 0;
  localparam int DRAIN_RANDOM = 1;
  localparam int DRAIN_HOLD = 2;
  localparam int DRAIN_AFTER = 3;

  localparam int PLAN_NONE = 0;
  localparam int PLAN_NORMAL = 1;
  localparam int PLAN_EARLY = 2;
  localparam int PLAN_BEFORE = 3;

  localparam int BAD_ANY = 0;
  localparam int BAD_ORDER = 1;
  localparam int BAD_UNHELD = 2;

  localparam int ACK_NONE = 0;
  localparam int ACK_ACCEPT = 1;
  localparam int ACK_IGNORE = 2;

  localparam int DESC_CREATED = 0;
  localparam int DESC_WAITING = 1;
  localparam int DESC_TAKEN = 2;
  localparam int DESC_DROPPED = 3;
  localparam int DESC_VOID = 4;

  localparam int XFER_QUEUED = 0;
  localparam int XFER_ADDRESS = 1;
  localparam int XFER_DATA = 2;
  localparam int XFER_DONE = 3;
  localparam int XFER_DROPPED = 4;

  localparam int RELEASE_HELD = 0;
  localparam int RELEASE_DONE = 1;
  localparam int RELEASE_UNKNOWN = 2;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_ONES = 1;
  localparam int KIND_ZEROS = 2;

  // Ports of the block
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = 2'b00;
  logic m_axi_rlast = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic egress_valid [PORTS];
  logic [255:0] egress_data [PORTS];
  logic [SLOT_BITS-1:0] egress_slot [PORTS];
  logic [5:0] egress_beat [PORTS];
  logic egress_last [PORTS];
  logic egress_error [PORTS];
  logic egress_credit [PORTS];
  logic egress_ack_valid [PORTS];
  logic [SLOT_BITS-1:0] egress_ack_slot [PORTS];
  logic [575:0] score_in = '0;
  logic [575:0] score_out;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Bus ready of the AHB-Lite segment, selected by the owner of the data phase
  logic ahb_owner_dut = 1'b0;
  logic dummy_hready = 1'b1;
  assign hready = ahb_owner_dut ? hreadyout : dummy_hready;

  kv_page_gather dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .egress0_valid(egress_valid[0]),
    .egress0_data(egress_data[0]),
    .egress0_slot(egress_slot[0]),
    .egress0_beat(egress_beat[0]),
    .egress0_last(egress_last[0]),
    .egress0_error(egress_error[0]),
    .egress0_credit(egress_credit[0]),
    .egress0_ack_valid(egress_ack_valid[0]),
    .egress0_ack_slot(egress_ack_slot[0]),
    .egress1_valid(egress_valid[1]),
    .egress1_data(egress_data[1]),
    .egress1_slot(egress_slot[1]),
    .egress1_beat(egress_beat[1]),
    .egress1_last(egress_last[1]),
    .egress1_error(egress_error[1]),
    .egress1_credit(egress_credit[1]),
    .egress1_ack_valid(egress_ack_valid[1]),
    .egress1_ack_slot(egress_ack_slot[1]),
    .egress2_valid(egress_valid[2]),
    .egress2_data(egress_data[2]),
    .egress2_slot(egress_slot[2]),
    .egress2_beat(egress_beat[2]),
    .egress2_last(egress_last[2]),
    .egress2_error(egress_error[2]),
    .egress2_credit(egress_credit[2]),
    .egress2_ack_valid(egress_ack_valid[2]),
    .egress2_ack_slot(egress_ack_slot[2]),
    .egress3_valid(egress_valid[3]),
    .egress3_data(egress_data[3]),
    .egress3_slot(egress_slot[3]),
    .egress3_beat(egress_beat[3]),
    .egress3_last(egress_last[3]),
    .egress3_error(egress_error[3]),
    .egress3_credit(egress_credit[3]),
    .egress3_ack_valid(egress_ack_valid[3]),
    .egress3_ack_slot(egress_ack_slot[3]),
    .egress4_valid(egress_valid[4]),
    .egress4_data(egress_data[4]),
    .egress4_slot(egress_slot[4]),
    .egress4_beat(egress_beat[4]),
    .egress4_last(egress_last[4]),
    .egress4_error(egress_error[4]),
    .egress4_credit(egress_credit[4]),
    .egress4_ack_valid(egress_ack_valid[4]),
    .egress4_ack_slot(egress_ack_slot[4]),
    .egress5_valid(egress_valid[5]),
    .egress5_data(egress_data[5]),
    .egress5_slot(egress_slot[5]),
    .egress5_beat(egress_beat[5]),
    .egress5_last(egress_last[5]),
    .egress5_error(egress_error[5]),
    .egress5_credit(egress_credit[5]),
    .egress5_ack_valid(egress_ack_valid[5]),
    .egress5_ack_slot(egress_ack_slot[5]),
    .egress6_valid(egress_valid[6]),
    .egress6_data(egress_data[6]),
    .egress6_slot(egress_slot[6]),
    .egress6_beat(egress_beat[6]),
    .egress6_last(egress_last[6]),
    .egress6_error(egress_error[6]),
    .egress6_credit(egress_credit[6]),
    .egress6_ack_valid(egress_ack_valid[6]),
    .egress6_ack_slot(egress_ack_slot[6]),
    .egress7_valid(egress_valid[7]),
    .egress7_data(egress_data[7]),
    .egress7_slot(egress_slot[7]),
    .egress7_beat(egress_beat[7]),
    .egress7_last(egress_last[7]),
    .egress7_error(egress_error[7]),
    .egress7_credit(egress_credit[7]),
    .egress7_ack_valid(egress_ack_valid[7]),
    .egress7_ack_slot(egress_ack_slot[7]),
    .score_in(score_in),
    .score_out(score_out),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real core_period;
  real hclk_phase;
  longint unsigned rng_state [3];
  logic [31:0] data_seed;
  logic [6:0] run_tag;
  int mismatches;
  bit finished;
  bit uncontended;
  event core_tick;
  event hclk_tick;

  // Core-domain samples
  logic s_rst;
  logic s_desc_valid;
  logic s_desc_ready;
  logic s_arvalid;
  logic s_arready;
  logic [39:0] s_araddr;
  logic [7:0] s_arlen;
  logic [2:0] s_arsize;
  logic [1:0] s_arburst;
  logic s_rvalid;
  logic s_rready;
  logic s_valid [PORTS];
  logic [255:0] s_data [PORTS];
  logic [SLOT_BITS-1:0] s_slot [PORTS];
  logic [5:0] s_beat [PORTS];
  logic s_last [PORTS];
  logic s_error [PORTS];
  logic s_credit [PORTS];
  logic s_ack_valid [PORTS];
  logic [575:0] s_score_in;
  logic [575:0] s_score_out;
  logic [575:0] score_history [4];

  // Core-domain drives for the next edge
  logic nx_desc_valid;
  logic [63:0] nx_desc_data;
  logic nx_arready;
  logic nx_rvalid;
  logic [255:0] nx_rdata;
  logic [1:0] nx_rresp;
  logic nx_rlast;
  logic nx_credit [PORTS];
  logic nx_ack_valid [PORTS];
  logic [SLOT_BITS-1:0] nx_ack_slot [PORTS];
  logic [575:0] nx_score;

  // Reset tracking
  longint core_cycle;
  longint hclk_cycle;
  real now_core;
  int core_low_edges;
  bit core_live;
  bit core_ignore;
  int rready_bound;
  int epoch;
  real core_rise_time;
  real hreset_fall_time;
  real hreset_rise_time;
  bit default_pending;
  int default_version [GROUPS];
  int idle_cycles;
  int quiet_idle;
  string quiet_reason;

  // Descriptors and pages, indexed in creation order
  int n_desc;
  int desc_handshakes;
  logic [28:0] d_page [MAX_PAGES];
  int d_group [MAX_PAGES];
  int d_state [MAX_PAGES];
  int d_epoch [MAX_PAGES];
  longint d_hs_edge [MAX_PAGES];
  int c_low [MAX_PAGES];
  int c_high [MAX_PAGES];
  int m_latency [MAX_PAGES];
  int m_bubble [MAX_PAGES];
  int m_gap_beat [MAX_PAGES];
  int m_gap_len [MAX_PAGES];
  logic [63:0] m_slverr [MAX_PAGES];
  logic [63:0] m_decerr [MAX_PAGES];
  logic [63:0] m_exokay [MAX_PAGES];
  logic [63:0] m_last_flip [MAX_PAGES];
  bit m_uncontended [MAX_PAGES];
  int force_early [MAX_PAGES];
  int p_slot [MAX_PAGES];
  longint p_ar_edge [MAX_PAGES];
  longint p_r_edge [MAX_PAGES][BEATS];
  int p_r_count [MAX_PAGES];
  bit p_error [MAX_PAGES];
  logic [7:0] p_member [MAX_PAGES];
  logic [7:0] p_nonmember [MAX_PAGES];
  logic [7:0] p_acked [MAX_PAGES];
  int p_delivered [MAX_PAGES][PORTS];
  longint p_ack_edge [MAX_PAGES][PORTS];
  longint p_early_edge [MAX_PAGES][PORTS];
  longint p_free_min [MAX_PAGES];
  longint p_free_max [MAX_PAGES];
  int plan_kind [MAX_PAGES][PORTS];
  int plan_value [MAX_PAGES][PORTS];
  longint plan_due [MAX_PAGES][PORTS];

  // Map versions of each group, in the order they can reach the core copy
  int gv_n [GROUPS];
  logic [7:0] gv_mask [GROUPS][MAX_VERSIONS];
  int gv_limit [GROUPS][MAX_VERSIONS];
  real gv_possible [GROUPS][MAX_VERSIONS];
  real gv_definite [GROUPS][MAX_VERSIONS];
  logic [31:0] hreg_group [GROUPS];

  // Descriptor source
  int desc_queue [$];
  int desc_cur;
  logic [63:0] desc_word;
  bit desc_hold;
  int desc_gap_pct;
  int group_weight [GROUPS];

  // Memory
  int ar_cur;
  int ar_next;
  logic [52:0] ar_held;
  int mem_queue [$];
  longint mem_ready [MAX_PAGES];
  int mem_cur;
  int mem_beat;
  bit mem_show;
  bit mem_gap_done;
  longint mem_wait;
  int outstanding;
  int lat_min;
  int lat_max;
  int bubble_pct;
  int arready_pct;
  bit reset_garbage;

  // Tiles
  int port_cur [PORTS];
  int port_scan [PORTS];
  int ack_cursor [PORTS];
  int occ [PORTS];
  bit out_known [PORTS];
  logic [255:0] out_data [PORTS];
  logic [SLOT_BITS-1:0] out_slot [PORTS];
  logic [5:0] out_beat [PORTS];
  logic out_last [PORTS];
  logic out_error [PORTS];
  int drain_mode [PORTS];
  int drain_pct [PORTS];
  longint drain_after [PORTS];
  bit ack_hold [PORTS];
  int ack_delay_max [PORTS];
  int early_pct [PORTS];
  int before_pct [PORTS];
  int bad_pct [PORTS];
  int repeat_pct [PORTS];
  int bad_kind [PORTS];
  bit trace_acks;
  int spurious_left [PORTS];
  int ack_kind [PORTS];
  int ack_page [PORTS];
  bit repeat_due [PORTS];
  logic [SLOT_BITS-1:0] repeat_slot [PORTS];
  longint last_ack_edge [PORTS];
  bit bad_burst;

  // Expected counters and their event times
  int exp_accepted;
  int exp_dropped;
  int exp_pages_done;
  int exp_error_beats;
  int ack_err_low;
  int ack_err_high;
  real ev_accepted [$];
  real ev_handshake [$];
  real ev_done [$];
  real ev_error [$];
  int ev_error_page [$];
  int ev_error_code [$];
  real ev_ack_error [$];
  real clear_from;
  real clear_to;

  // Slot rules
  int slot_owner [SLOTS];
  int sc_next;
  longint sc_lo;
  int group_live [GROUPS][$];
  int quiet_from;

  // Rates and latency
  longint meas_from;
  longint in_first;
  longint in_last;
  longint in_beats;
  longint eg_first [PORTS];
  longint eg_last [PORTS];
  longint eg_beats [PORTS];
  int latency_max;
  real first_r_time;
  real last_egress_time;
  int watch_page;
  longint watch_edge [PORTS][BEATS];

  // AHB-Lite manager
  int x_count;
  logic [11:0] x_addr [MAX_AHB];
  bit x_write [MAX_AHB];
  logic [31:0] x_wdata [MAX_AHB];
  logic [2:0] x_size [MAX_AHB];
  bit x_dut [MAX_AHB];
  logic [1:0] x_trans [MAX_AHB];
  int x_state [MAX_AHB];
  bit x_resp [MAX_AHB];
  logic [31:0] x_rdata [MAX_AHB];
  real x_t_addr [MAX_AHB];
  real x_t_done [MAX_AHB];
  int x_waits [MAX_AHB];
  bit x_first [MAX_AHB];
  int x_version [MAX_AHB];
  int ahb_queue [$];
  int ah_address;
  int ah_data;
  bit ah_data_dut;
  bit ah_idle_dut;
  bit ah_error_first;
  bit ah_owner_next;
  int hreset_low_edges;
  bit ahb_live;
  bit hreset_release_wanted;
  bit ahb_first_after_reset;
  bit ahb_no_gap;
  int ahb_gap_pct;
  int dummy_wait_pct;

  // AHB response during hresetn
  string hreset_case;
  longint hreset_edges_checked;
  int hreset_low_run;
  bit hreset_monitor_on;

  // Core handshake outputs during core_rst_n
  string core_reset_case;
  longint core_reset_edges_checked;
  int core_reset_low_run;
  bit core_reset_monitor_on;

  // Random numbers, one stream each for the core models, the AHB manager and the test program
  function automatic longint unsigned rnd64(int stream);
    longint unsigned z;
    rng_state[stream] = rng_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    z = rng_state[stream];
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int rnd_below(int stream, int n);
    if (n <= 1) return 0;
    return int'(rnd64(stream) % 64'(n));
  endfunction

  function automatic bit rnd_pct(int stream, int percent);
    return rnd_below(stream, 100) < percent;
  endfunction

  function automatic logic [255:0] rnd256(int stream);
    return {rnd64(stream), rnd64(stream), rnd64(stream), rnd64(stream)};
  endfunction

  // Page data, a function of page address, beat and run seed
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] page_data(logic [28:0] page, int beat);
    logic [255:0] data;
    logic [31:0] base;
    if (page[28:27] == 2'b11) return '1;
    if (page[28:27] == 2'b10) return '0;
    base = mix32({3'b000, page} ^ data_seed);
    for (int w = 0; w < 8; w++) data[w*32 +: 32] = mix32(base ^ mix32(32'(beat * 8 + w) + data_seed));
    return data;
  endfunction

  // Verdicts
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", core_cycle);
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    mismatches++;
    $display("MISMATCH at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (mismatches >= MAX_MISMATCHES) finish_run();
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint max_long(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Map versions
  function automatic int version_add(int g, logic [31:0] value, real possible, real definite);
    int v;
    v = gv_n[g];
    if (v >= MAX_VERSIONS) begin
      fail("bench: too many map versions");
      return v - 1;
    end
    gv_mask[g][v] = value[7:0];
    gv_limit[g][v] = (int'(value[12:8]) > SLOTS) ? SLOTS : int'(value[12:8]);
    gv_possible[g][v] = possible;
    gv_definite[g][v] = definite;
    gv_n[g] = v + 1;
    return v;
  endfunction

  // Find the latest version that is certainly in the core copy at time t
  function automatic int version_floor(int g, real t);
    int floor_version;
    floor_version = 0;
    for (int v = 0; v < gv_n[g]; v++) if (gv_definite[g][v] <= t) floor_version = v;
    return floor_version;
  endfunction

  // Find the latest version that can be in the core copy at time t
  function automatic int version_ceiling(int g, real t);
    int top;
    top = 0;
    for (int v = 0; v < gv_n[g]; v++) if (gv_possible[g][v] <= t) top = v;
    return top;
  endfunction

  function automatic int cand_top(int j);
    return (c_high[j] < 0) ? gv_n[d_group[j]] - 1 : c_high[j];
  endfunction

  // A version stays a candidate while it agrees with the ports seen to receive the page, or not
  function automatic bit cand_live(int j, int v);
    logic [7:0] mask;
    mask = gv_mask[d_group[j]][v];
    return ((mask & p_member[j]) == p_member[j]) && ((mask & p_nonmember[j]) == 8'h00);
  endfunction

  function automatic bit cand_any(int j);
    for (int v = c_low[j]; v <= cand_top(j); v++) if (cand_live(j, v)) return 1;
    return 0;
  endfunction

  function automatic bit cand_mask(int j, output logic [7:0] mask);
    bit found;
    found = 0;
    mask = 8'h00;
    for (int v = c_low[j]; v <= cand_top(j); v++) begin
      if (!cand_live(j, v)) continue;
      if (found && gv_mask[d_group[j]][v] != mask) return 0;
      found = 1;
      mask = gv_mask[d_group[j]][v];
    end
    return found;
  endfunction

  function automatic int cand_limit(int j);
    int limit;
    limit = 0;
    for (int v = c_low[j]; v <= cand_top(j); v++)
      if (cand_live(j, v)) limit = max_int(limit, gv_limit[d_group[j]][v]);
    return limit;
  endfunction

  function automatic int membership(int j, int p);
    bit any_in;
    bit any_out;
    if (d_state[j] == DESC_CREATED || d_state[j] == DESC_DROPPED || d_state[j] == DESC_VOID) return NO;
    if (d_epoch[j] != epoch) return NO;
    if (p_member[j][p]) return YES;
    if (p_nonmember[j][p]) return NO;
    any_in = 0;
    any_out = 0;
    for (int v = c_low[j]; v <= cand_top(j); v++) begin
      if (!cand_live(j, v)) continue;
      if (gv_mask[d_group[j]][v][p]) any_in = 1;
      else any_out = 1;
    end
    if (any_in && !any_out) return YES;
    if (!any_in) return NO;
    return MAYBE;
  endfunction

  function automatic void resolve_port(int j, int p, bit member);
    if (member) p_member[j][p] = 1'b1;
    else p_nonmember[j][p] = 1'b1;
    if (!cand_any(j))
      fail($sformatf("page %0d (group %0d): ports seen to receive it (%08b) and not (%08b) match no whole group map",
                     j, d_group[j], p_member[j], p_nonmember[j]));
  endfunction

  // Pages
  function automatic int new_page(int group, int kind);
    int j;
    j = n_desc;
    if (j >= MAX_PAGES) begin
      fail("bench: too many pages");
      return MAX_PAGES - 1;
    end
    n_desc++;
    d_page[j] = {(kind == KIND_ONES) ? 2'b11 : ((kind == KIND_ZEROS) ? 2'b10 : 2'b00), run_tag, 20'(j)};
    d_group[j] = group;
    d_state[j] = DESC_CREATED;
    d_epoch[j] = -1;
    d_hs_edge[j] = 0;
    c_low[j] = 0;
    c_high[j] = -1;
    m_latency[j] = lat_min + rnd_below(2, lat_max - lat_min + 1);
    m_bubble[j] = bubble_pct;
    m_gap_beat[j] = -1;
    m_gap_len[j] = 0;
    m_slverr[j] = '0;
    m_decerr[j] = '0;
    m_exokay[j] = '0;
    m_last_flip[j] = '0;
    m_uncontended[j] = 0;
    force_early[j] = -1;
    p_slot[j] = -1;
    p_ar_edge[j] = 0;
    for (int b = 0; b < BEATS; b++) p_r_edge[j][b] = 0;
    p_r_count[j] = 0;
    p_error[j] = 0;
    p_member[j] = 8'h00;
    p_nonmember[j] = 8'h00;
    p_acked[j] = 8'h00;
    p_free_min[j] = -1;
    p_free_max[j] = -1;
    for (int p = 0; p < PORTS; p++) begin
      p_delivered[j][p] = 0;
      p_ack_edge[j][p] = 0;
      p_early_edge[j][p] = 0;
      plan_kind[j][p] = PLAN_NONE;
      plan_value[j][p] = 0;
      plan_due[j][p] = 0;
    end
    mem_ready[j] = 0;
    return j;
  endfunction

  function automatic void queue_page(int j);
    desc_queue.push_back(j);
  endfunction

  function automatic int pick_group();
    int total;
    int r;
    total = 0;
    for (int g = 0; g < GROUPS; g++) total += group_weight[g];
    r = rnd_below(2, total);
    for (int g = 0; g < GROUPS; g++) begin
      if (r < group_weight[g]) return g;
      r -= group_weight[g];
    end
    return 0;
  endfunction

  function automatic void send_pages(int count);
    for (int i = 0; i < count; i++) queue_page(new_page(pick_group(), KIND_RANDOM));
  endfunction

  // Slot release: a slot is free once every consumer has acked and all 64 beats arrived
  function automatic int release_state(int j);
    logic [7:0] mask;
    if (p_free_min[j] >= 0) return RELEASE_DONE;
    if (p_r_count[j] < BEATS) return RELEASE_HELD;
    for (int v = c_low[j]; v <= cand_top(j); v++) begin
      if (!cand_live(j, v)) continue;
      mask = gv_mask[d_group[j]][v];
      if ((p_acked[j] & mask) == mask) return RELEASE_UNKNOWN;
    end
    return RELEASE_HELD;
  endfunction

  // Record when a descriptor can take the slot: exactly ack + 2 after a complete burst, else a window
  function automatic void try_release(int j);
    logic [7:0] mask;
    longint t_ack;
    longint t_last;
    if (p_free_min[j] >= 0) return;
    if (p_r_count[j] < BEATS) return;
    if (!cand_mask(j, mask)) return;
    if ((p_acked[j] & mask) != mask) return;
    t_ack = 0;
    for (int p = 0; p < PORTS; p++) if (mask[p]) t_ack = max_long(t_ack, p_ack_edge[j][p]);
    t_last = p_r_edge[j][BEATS-1];
    p_free_min[j] = max_long(t_ack, t_last) + 2;
    p_free_max[j] = (t_ack >= t_last + 6) ? t_ack + 2 : t_last + 8;
  endfunction

  // Check slot numbers, slot reuse and group limits in allocation order
  function automatic void slot_checker();
    int j;
    int s;
    int g;
    int prev;
    int other;
    int held;
    int limit;
    int state;
    longint hi;
    longint lo;
    while (sc_next < n_desc) begin
      j = sc_next;
      if (d_state[j] == DESC_CREATED || d_state[j] == DESC_WAITING) break;
      if (d_state[j] != DESC_TAKEN || d_epoch[j] != epoch) begin
        sc_next++;
        continue;
      end
      if (p_slot[j] < 0) break;
      s = p_slot[j];
      g = d_group[j];
      hi = p_ar_edge[j] - 1;
      lo = max_long(d_hs_edge[j], sc_lo + 1);
      if (s >= SLOTS) fail($sformatf("page %0d went out in slot %0d, beyond the %0d slots", j, s, SLOTS));
      prev = (s < SLOTS) ? slot_owner[s] : -1;
      if (prev >= 0) begin
        try_release(prev);
        state = release_state(prev);
        if (state == RELEASE_UNKNOWN) break;
        if (state == RELEASE_HELD)
          fail($sformatf("page %0d took slot %0d, still held by page %0d (acks %08b, %0d beats in)",
                         j, s, prev, p_acked[prev], p_r_count[prev]));
        else begin
          if (p_free_min[prev] > hi)
            fail($sformatf("page %0d took slot %0d by edge %0d, but page %0d frees it at edge %0d at the earliest",
                           j, s, hi, prev, p_free_min[prev]));
          lo = max_long(lo, p_free_min[prev]);
        end
      end
      for (int lower = 0; lower < s && lower < SLOTS; lower++) begin
        other = slot_owner[lower];
        if (other < 0) begin
          fail($sformatf("page %0d took slot %0d while slot %0d had not been used since reset", j, s, lower));
          break;
        end
        try_release(other);
        if (release_state(other) == RELEASE_DONE && p_free_max[other] <= lo) begin
          fail($sformatf("page %0d took slot %0d at edge %0d or later, but slot %0d was free from edge %0d",
                         j, s, lo, lower, p_free_max[other]));
          break;
        end
      end
      held = 0;
      for (int i = group_live[g].size() - 1; i >= 0; i--) begin
        other = group_live[g][i];
        try_release(other);
        state = release_state(other);
        if (state == RELEASE_DONE && p_free_min[other] <= hi) group_live[g].delete(i);
        else if (state != RELEASE_UNKNOWN) held++;
      end
      limit = cand_limit(j);
      if (held >= limit)
        fail($sformatf("page %0d of group %0d was taken while the group held %0d slots, limit %0d", j, g, held, limit));
      group_live[g].push_back(j);
      if (s < SLOTS) slot_owner[s] = j;
      sc_lo = lo;
      sc_next++;
    end
  endfunction

  // Oldest page that port p has not acked, and whether its slot is known to the bench
  function automatic int oldest_unacked(int p, output bit known);
    int m;
    known = 1;
    while (ack_cursor[p] < n_desc) begin
      int j;
      j = ack_cursor[p];
      if (d_state[j] == DESC_DROPPED || d_state[j] == DESC_VOID || (d_state[j] != DESC_CREATED && d_epoch[j] != epoch)) ack_cursor[p]++;
      else if (d_state[j] == DESC_TAKEN && (membership(j, p) == NO || p_acked[j][p])) ack_cursor[p]++;
      else break;
    end
    for (int j = ack_cursor[p]; j < n_desc; j++) begin
      if (d_state[j] == DESC_CREATED) break;
      if (d_state[j] == DESC_DROPPED || d_state[j] == DESC_VOID || d_epoch[j] != epoch) continue;
      m = membership(j, p);
      if (m == NO || p_acked[j][p]) continue;
      if (m == MAYBE || p_slot[j] < 0) known = 0;
      return j;
    end
    return -1;
  endfunction

  // Next page after k that port p has started and not acked
  function automatic int second_unacked(int p, int k);
    for (int j = k + 1; j < n_desc; j++) begin
      if (d_state[j] == DESC_CREATED) break;
      if (d_state[j] != DESC_TAKEN || d_epoch[j] != epoch) continue;
      if (membership(j, p) != YES || p_acked[j][p]) continue;
      if (p_delivered[j][p] > 0 && p_slot[j] >= 0) return j;
      return -1;
    end
    return -1;
  endfunction

  function automatic bit port_idle(int p);
    bit known;
    if (port_cur[p] >= 0) return 0;
    if (core_cycle <= last_ack_edge[p] + EARLY_ACK_BOUND + 1) return 0;
    return (oldest_unacked(p, known) < 0) && known;
  endfunction

  // Clear every core-side model, as core_rst_n resets the memory controller, the source and the tiles
  function automatic void core_reset_models();
    epoch++;
    for (int j = 0; j < n_desc; j++)
      if (d_state[j] == DESC_WAITING || d_state[j] == DESC_TAKEN) d_state[j] = DESC_VOID;
    if (desc_cur >= 0) desc_queue.push_front(desc_cur);
    desc_cur = -1;
    ar_cur = -1;
    mem_queue.delete();
    mem_cur = -1;
    mem_show = 0;
    outstanding = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_cur[p] = -1;
      occ[p] = 0;
      out_known[p] = 0;
      out_slot[p] = '0;
      out_beat[p] = '0;
      out_last[p] = 1'b0;
      out_error[p] = 1'b0;
      ack_kind[p] = ACK_NONE;
      repeat_due[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) slot_owner[s] = -1;
    for (int g = 0; g < GROUPS; g++) group_live[g].delete();
    sc_lo = 0;
    exp_accepted = 0;
    exp_dropped = 0;
    exp_pages_done = 0;
    exp_error_beats = 0;
    ack_err_low = 0;
    ack_err_high = 0;
    ev_accepted.delete();
    ev_handshake.delete();
    ev_done.delete();
    ev_error.delete();
    ev_error_page.delete();
    ev_error_code.delete();
    ev_ack_error.delete();
    clear_from = $realtime;
    clear_to = $realtime;
  endfunction

  function automatic void check_in_reset();
    if (s_desc_ready !== 1'b0) fail("desc_ready is high while core_rst_n is low");
    if (s_arvalid !== 1'b0) fail("m_axi_arvalid is high while core_rst_n is low");
    if (s_rready !== 1'b0) fail("m_axi_rready is high while core_rst_n is low");
    for (int p = 0; p < PORTS; p++) begin
      if (s_valid[p] !== 1'b0) fail($sformatf("egress%0d_valid is high while core_rst_n is low", p));
      if (s_slot[p] !== '0 || s_beat[p] !== '0 || s_last[p] !== 1'b0 || s_error[p] !== 1'b0)
        fail($sformatf("egress%0d slot, beat, last or error is not 0 in reset", p));
    end
  endfunction

  function automatic void score_check();
    if (core_cycle >= 4 && s_score_out !== score_history[int'((core_cycle - 3) % 4)])
      fail("score_out is not score_in of exactly 3 cycles before");
    score_history[int'(core_cycle % 4)] = s_score_in;
  endfunction

  // Descriptor source
  function automatic void desc_handshake(int j);
    int g;
    bit zero_any;
    bit nonzero_any;
    g = d_group[j];
    d_state[j] = DESC_WAITING;
    d_epoch[j] = epoch;
    d_hs_edge[j] = core_cycle;
    desc_handshakes++;
    c_low[j] = version_floor(g, now_core);
    c_high[j] = -1;
    zero_any = 0;
    nonzero_any = 0;
    for (int v = c_low[j]; v <= cand_top(j); v++) begin
      if (gv_mask[g][v] == 8'h00) zero_any = 1;
      else nonzero_any = 1;
    end
    if (zero_any && nonzero_any) fail($sformatf("bench: descriptor %0d meets a map change to or from mask 0", j));
    if (!nonzero_any) begin
      d_state[j] = DESC_DROPPED;
      exp_dropped++;
    end else ev_handshake.push_back(now_core);
  endfunction

  function automatic void desc_decide();
    logic [63:0] r;
    r = rnd64(0);
    if (desc_cur < 0 && !desc_hold && desc_queue.size() > 0 && !rnd_pct(0, desc_gap_pct)) begin
      desc_cur = desc_queue.pop_front();
      desc_word = {r[63:43], 3'(d_group[desc_cur]), d_page[desc_cur], r[10:0]};
    end
    nx_desc_valid = (desc_cur >= 0);
    nx_desc_data = (desc_cur >= 0) ? desc_word : rnd64(0);
  endfunction

  // AR channel
  function automatic void ar_check();
    int j;
    logic [39:0] expected;
    if (s_arvalid) begin
      if (ar_cur < 0) begin
        while (ar_next < n_desc && (d_state[ar_next] == DESC_DROPPED || d_state[ar_next] == DESC_VOID)) ar_next++;
        if (ar_next >= n_desc || d_state[ar_next] != DESC_WAITING) begin
          fail($sformatf("read issued for address %h with no descriptor waiting for it", s_araddr));
          return;
        end
        j = ar_next;
        expected = {d_page[j], 11'b0};
        if (s_araddr !== expected) fail($sformatf("read address %h, expected %h for descriptor %0d", s_araddr, expected, j));
        if (s_arlen !== 8'd63 || s_arsize !== 3'd5 || s_arburst !== 2'd1)
          fail($sformatf("read burst len %0d size %0d burst %0d, expected 63, 5, 1", s_arlen, s_arsize, s_arburst));
        ar_cur = j;
        ar_held = {s_araddr, s_arlen, s_arsize, s_arburst};
        d_state[j] = DESC_TAKEN;
        p_ar_edge[j] = core_cycle;
        c_high[j] = max_int(c_low[j], version_ceiling(d_group[j], now_core - core_period));
        exp_accepted++;
        ev_accepted.push_back(now_core);
        ar_next = j + 1;
      end else if ({s_araddr, s_arlen, s_arsize, s_arburst} !== ar_held)
        fail("read address or control changed while m_axi_arvalid waited for m_axi_arready");
      if (s_arready) begin
        mem_queue.push_back(ar_cur);
        mem_ready[ar_cur] = core_cycle + m_latency[ar_cur];
        outstanding++;
        if (outstanding > SLOTS) fail($sformatf("%0d reads outstanding, more than %0d slots", outstanding, SLOTS));
        ar_cur = -1;
      end
    end else if (ar_cur >= 0) begin
      fail("m_axi_arvalid fell before m_axi_arready");
      ar_cur = -1;
    end
  endfunction

  // R channel
  function automatic void r_check();
    int j;
    int b;
    bit bad;
    if (!(mem_show && s_rvalid && s_rready)) return;
    j = mem_cur;
    b = mem_beat;
    p_r_edge[j][b] = core_cycle;
    p_r_count[j]++;
    bad = m_slverr[j][b] || m_decerr[j][b] || m_last_flip[j][b];
    if (bad) begin
      p_error[j] = 1;
      exp_error_beats++;
      ev_error.push_back(now_core);
      ev_error_page.push_back(j);
      ev_error_code.push_back(m_slverr[j][b] ? 2 : (m_decerr[j][b] ? 3 : 0));
    end
    if (core_cycle >= meas_from) begin
      if (in_beats == 0) in_first = core_cycle;
      in_last = core_cycle;
      in_beats++;
    end
    if (first_r_time < 0) first_r_time = now_core;
    mem_show = 0;
    mem_beat++;
    if (mem_beat == BEATS) begin
      exp_pages_done++;
      ev_done.push_back(now_core);
      outstanding--;
      mem_cur = -1;
    end
  endfunction

  function automatic void mem_decide();
    int j;
    if (!mem_show) begin
      if (mem_cur < 0 && mem_queue.size() > 0) begin
        mem_cur = mem_queue.pop_front();
        mem_beat = 0;
        mem_gap_done = 0;
        mem_wait = mem_ready[mem_cur];
      end
      if (mem_cur >= 0) begin
        j = mem_cur;
        if (!mem_gap_done && mem_beat == m_gap_beat[j]) begin
          mem_gap_done = 1;
          mem_wait = max_long(mem_wait, core_cycle + m_gap_len[j]);
        end
        if (core_cycle + 1 >= mem_wait && !rnd_pct(0, m_bubble[j])) mem_show = 1;
      end
    end
    nx_arready = rnd_pct(0, arready_pct);
    if (mem_show) begin
      j = mem_cur;
      nx_rvalid = 1'b1;
      nx_rdata = page_data(d_page[j], mem_beat);
      nx_rresp = m_slverr[j][mem_beat] ? 2'd2 : (m_decerr[j][mem_beat] ? 2'd3 : (m_exokay[j][mem_beat] ? 2'd1 : 2'd0));
      nx_rlast = (mem_beat == BEATS - 1) ^ m_last_flip[j][mem_beat];
    end else begin
      nx_rvalid = 1'b0;
      nx_rdata = rnd256(0);
      nx_rresp = 2'(rnd64(0));
      nx_rlast = rnd_pct(0, 50);
    end
  endfunction

  // Egress ports
  function automatic bit beat_matches(int j, int n, int p);
    if (s_beat[p] != 6'(n)) return 0;
    if (p_slot[j] >= 0 && s_slot[p] != SLOT_BITS'(p_slot[j])) return 0;
    return s_data[p] == page_data(d_page[j], n);
  endfunction

  // Find the page that a beat starting a new page belongs to, in port p's queue order
  function automatic int find_new_page(int p);
    int m;
    for (int j = port_scan[p]; j < n_desc; j++) begin
      if (d_state[j] == DESC_CREATED) return -1;
      if (d_state[j] == DESC_DROPPED || d_state[j] == DESC_VOID || d_epoch[j] != epoch) continue;
      m = membership(j, p);
      if (m == NO) continue;
      if (p_acked[j][p]) begin
        if (p_delivered[j][p] < BEATS && beat_matches(j, p_delivered[j][p], p)) begin
          if (core_cycle <= p_early_edge[j][p] + EARLY_ACK_BOUND) return j;
          fail($sformatf("port %0d got beat %0d of page %0d at edge %0d, more than %0d edges after its ack at edge %0d",
                         p, p_delivered[j][p], j, core_cycle, EARLY_ACK_BOUND, p_early_edge[j][p]));
          return -2;
        end
        continue;
      end
      if (m == MAYBE) begin
        if (d_state[j] == DESC_TAKEN && beat_matches(j, 0, p)) begin
          resolve_port(j, p, 1);
          return j;
        end
        resolve_port(j, p, 0);
        continue;
      end
      return j;
    end
    return -1;
  endfunction

  function automatic void accept_beat(int p, int j, int n);
    longint latency;
    bit expected_error;
    if (p_r_edge[j][n] == 0) fail($sformatf("port %0d sent beat %0d of page %0d before it arrived on R", p, n, j));
    else begin
      latency = core_cycle - p_r_edge[j][n];
      if (latency < LATENCY)
        fail($sformatf("port %0d sent beat %0d of page %0d %0d cycles after R, fewer than %0d", p, n, j, latency, LATENCY));
      else if ((uncontended || m_uncontended[j]) && latency != LATENCY)
        fail($sformatf("port %0d sent beat %0d of page %0d %0d cycles after R without contention, expected %0d",
                       p, n, j, latency, LATENCY));
      latency_max = max_int(latency_max, int'(latency));
    end
    if (p_slot[j] < 0) p_slot[j] = int'(s_slot[p]);
    else if (s_slot[p] != SLOT_BITS'(p_slot[j]))
      fail($sformatf("port %0d sent page %0d with slot %0d, expected %0d", p, j, s_slot[p], p_slot[j]));
    if (s_last[p] !== (n == BEATS - 1))
      fail($sformatf("port %0d: last is %0b on beat %0d", p, s_last[p], n));
    expected_error = (n == BEATS - 1) && p_error[j];
    if (s_error[p] !== expected_error)
      fail($sformatf("port %0d: error is %0b on beat %0d of page %0d, expected %0b", p, s_error[p], n, j, expected_error));
    if (!p_member[j][p]) p_member[j][p] = 1'b1;
    p_delivered[j][p]++;
    occ[p]++;
    if (occ[p] > CREDITS)
      fail($sformatf("port %0d sent a beat with no credit (%0d beats held by the tile)", p, occ[p]));
    if (core_cycle >= meas_from) begin
      if (eg_beats[p] == 0) eg_first[p] = core_cycle;
      eg_last[p] = core_cycle;
      eg_beats[p]++;
    end
    last_egress_time = now_core;
    if (j == watch_page) watch_edge[p][n] = core_cycle;
    if (n == BEATS - 1) begin
      port_cur[p] = -1;
      port_scan[p] = j + 1;
    end else port_cur[p] = j;
  endfunction

  function automatic void port_beat(int p);
    int j;
    int n;
    j = port_cur[p];
    if (j >= 0) begin
      n = p_delivered[j][p];
      if (beat_matches(j, n, p)) begin
        if (p_early_edge[j][p] > 0 && core_cycle > p_early_edge[j][p] + EARLY_ACK_BOUND)
          fail($sformatf("port %0d got beat %0d of page %0d at edge %0d, after the bound of its ack at edge %0d",
                         p, n, j, core_cycle, p_early_edge[j][p]));
        accept_beat(p, j, n);
        return;
      end
      if (!p_acked[j][p]) begin
        fail($sformatf("port %0d: expected beat %0d of page %0d (slot %0d), got slot %0d beat %0d",
                       p, n, j, p_slot[j], s_slot[p], s_beat[p]));
        return;
      end
      port_cur[p] = -1;
      port_scan[p] = j + 1;
    end
    j = find_new_page(p);
    if (j == -2) return;
    if (j < 0) begin
      fail($sformatf("port %0d sent slot %0d beat %0d, but no page is due there", p, s_slot[p], s_beat[p]));
      return;
    end
    n = p_delivered[j][p];
    if (!beat_matches(j, n, p)) begin
      fail($sformatf("port %0d: expected beat %0d of page %0d (slot %0d), got slot %0d beat %0d%s",
                     p, n, j, p_slot[j], s_slot[p], s_beat[p],
                     (d_state[j] == DESC_TAKEN) ? "" : " (its read was not yet issued)"));
      return;
    end
    accept_beat(p, j, n);
  endfunction

  function automatic void port_idle_check(int p);
    if (out_known[p] && s_data[p] !== out_data[p])
      fail($sformatf("egress%0d_data changed while valid is low", p));
    if (s_slot[p] !== out_slot[p] || s_beat[p] !== out_beat[p] || s_last[p] !== out_last[p] || s_error[p] !== out_error[p])
      fail($sformatf("egress%0d slot, beat, last or error changed while valid is low", p));
  endfunction

  function automatic void port_ack(int p);
    int k;
    if (core_ignore) begin
      ack_err_high++;
      ack_kind[p] = ACK_NONE;
      return;
    end
    if (ack_kind[p] == ACK_ACCEPT) begin
      k = ack_page[p];
      p_acked[k][p] = 1'b1;
      p_ack_edge[k][p] = core_cycle;
      last_ack_edge[p] = core_cycle;
      if (p_delivered[k][p] < BEATS) p_early_edge[k][p] = core_cycle;
    end else if (ack_kind[p] == ACK_IGNORE) begin
      ack_err_low++;
      ack_err_high++;
      ev_ack_error.push_back(now_core);
      if (trace_acks) $display("TRACEACK %0d port %0d slot %0d", core_cycle, p, egress_ack_slot[p]);
    end else fail("bench: an ack went out with no verdict");
    ack_kind[p] = ACK_NONE;
  endfunction

  function automatic void choose_plan(int k, int p);
    int r;
    if (force_early[k] >= 0) begin
      plan_kind[k][p] = PLAN_EARLY;
      plan_value[k][p] = force_early[k];
      return;
    end
    r = rnd_below(0, 100);
    if (r < before_pct[p] && p_delivered[k][p] == 0) plan_kind[k][p] = PLAN_BEFORE;
    else if (r < before_pct[p] + early_pct[p]) begin
      plan_kind[k][p] = PLAN_EARLY;
      plan_value[k][p] = rnd_below(0, BEATS - 1);
    end else begin
      plan_kind[k][p] = PLAN_NORMAL;
      plan_value[k][p] = rnd_below(0, ack_delay_max[p] + 1);
    end
  endfunction

  function automatic bit ack_ready(int k, int p);
    case (plan_kind[k][p])
      PLAN_NORMAL: begin
        if (p_delivered[k][p] < BEATS) return 0;
        if (plan_due[k][p] == 0) plan_due[k][p] = core_cycle + plan_value[k][p];
        return core_cycle >= plan_due[k][p];
      end
      PLAN_EARLY: return p_delivered[k][p] > plan_value[k][p];
      PLAN_BEFORE: return 1;
      default: return 0;
    endcase
  endfunction

  // Tile of port p: credit return and ack for the next edge
  function automatic void tile_decide(int p);
    int k;
    int other;
    bit known;
    logic [SLOT_BITS-1:0] slot;
    nx_credit[p] = 1'b0;
    if (drain_mode[p] == DRAIN_AFTER && core_cycle >= drain_after[p]) drain_mode[p] = DRAIN_NOW;
    if (occ[p] > 0) begin
      if (drain_mode[p] == DRAIN_NOW) nx_credit[p] = 1'b1;
      else if (drain_mode[p] == DRAIN_RANDOM && rnd_pct(0, drain_pct[p])) nx_credit[p] = 1'b1;
    end else if (spurious_left[p] > 0 && port_idle(p)) begin
      nx_credit[p] = 1'b1;
      spurious_left[p]--;
    end

    nx_ack_valid[p] = 1'b0;
    nx_ack_slot[p] = SLOT_BITS'(rnd64(0));
    ack_kind[p] = ACK_NONE;
    if (core_ignore) return;
    if (repeat_due[p]) begin
      nx_ack_valid[p] = 1'b1;
      nx_ack_slot[p] = repeat_slot[p];
      ack_kind[p] = ACK_IGNORE;
      repeat_due[p] = 0;
      return;
    end
    k = oldest_unacked(p, known);
    if (bad_burst) begin
      if (!known) return;
      slot = SLOT_BITS'(rnd64(0));
      while (k >= 0 && slot == SLOT_BITS'(p_slot[k])) slot = SLOT_BITS'(rnd64(0));
      nx_ack_valid[p] = 1'b1;
      nx_ack_slot[p] = slot;
      ack_kind[p] = ACK_IGNORE;
      return;
    end
    if (k >= 0 && known && !ack_hold[p]) begin
      if (plan_kind[k][p] == PLAN_NONE) choose_plan(k, p);
      if (ack_ready(k, p)) begin
        nx_ack_valid[p] = 1'b1;
        nx_ack_slot[p] = SLOT_BITS'(p_slot[k]);
        ack_kind[p] = ACK_ACCEPT;
        ack_page[p] = k;
        if (rnd_pct(0, repeat_pct[p])) begin
          repeat_due[p] = 1;
          repeat_slot[p] = SLOT_BITS'(p_slot[k]);
        end
        return;
      end
    end
    if (known && bad_pct[p] > 0 && rnd_pct(0, bad_pct[p])) begin
      other = (k >= 0 && bad_kind[p] != BAD_UNHELD) ? second_unacked(p, k) : -1;
      if (bad_kind[p] == BAD_ORDER && other < 0) return;
      if (other >= 0 && (bad_kind[p] == BAD_ORDER || rnd_pct(0, 50))) slot = SLOT_BITS'(p_slot[other]);
      else begin
        slot = SLOT_BITS'(rnd64(0));
        while (k >= 0 && slot == SLOT_BITS'(p_slot[k])) slot = SLOT_BITS'(rnd64(0));
      end
      nx_ack_valid[p] = 1'b1;
      nx_ack_slot[p] = slot;
      ack_kind[p] = ACK_IGNORE;
    end
  endfunction

  // One core_clk edge: sample, check, update the models
  function automatic void core_step();
    bit busy;
    core_cycle++;
    now_core = $realtime;
    s_rst = core_rst_n;
    s_desc_valid = desc_valid;
    s_desc_ready = desc_ready;
    s_arvalid = m_axi_arvalid;
    s_arready = m_axi_arready;
    s_araddr = m_axi_araddr;
    s_arlen = m_axi_arlen;
    s_arsize = m_axi_arsize;
    s_arburst = m_axi_arburst;
    s_rvalid = m_axi_rvalid;
    s_rready = m_axi_rready;
    for (int p = 0; p < PORTS; p++) begin
      s_valid[p] = egress_valid[p];
      s_data[p] = egress_data[p];
      s_slot[p] = egress_slot[p];
      s_beat[p] = egress_beat[p];
      s_last[p] = egress_last[p];
      s_error[p] = egress_error[p];
      s_credit[p] = egress_credit[p];
      s_ack_valid[p] = egress_ack_valid[p];
    end
    s_score_in = score_in;
    s_score_out = score_out;

    score_check();

    if (!s_rst) begin
      core_low_edges++;
      core_ignore = 1;
      idle_cycles = 0;
      if (core_low_edges == 1) core_reset_models();
      if (core_low_edges == 2) core_live = 1;
      if (core_low_edges >= 2) check_in_reset();
      return;
    end
    core_low_edges = 0;
    if (!core_live) return;

    // Bounds after each reset
    if (now_core > core_rise_time + rready_bound * core_period && s_rready !== 1'b1)
      fail($sformatf("m_axi_rready is low more than %0d cycles after core_rst_n rose", rready_bound));
    if (now_core > hreset_fall_time + DESC_READY_BOUND * core_period &&
        (hreset_rise_time < hreset_fall_time || now_core <= hreset_rise_time) && s_desc_ready !== 1'b0)
      fail($sformatf("desc_ready is high more than %0d cycles after hresetn fell", DESC_READY_BOUND));
    if (default_pending && s_desc_ready && now_core > hreset_rise_time) begin
      for (int g = 0; g < GROUPS; g++) gv_definite[g][default_version[g]] = now_core;
      default_pending = 0;
    end

    if (desc_cur >= 0 && s_desc_valid && s_desc_ready) begin
      desc_handshake(desc_cur);
      desc_cur = -1;
    end
    ar_check();
    r_check();
    for (int p = 0; p < PORTS; p++) begin
      if (s_valid[p]) begin
        port_beat(p);
        out_known[p] = 1;
        out_data[p] = s_data[p];
        out_slot[p] = s_slot[p];
        out_beat[p] = s_beat[p];
        out_last[p] = s_last[p];
        out_error[p] = s_error[p];
      end else port_idle_check(p);
    end
    for (int p = 0; p < PORTS; p++) if (s_credit[p] && occ[p] > 0) occ[p]--;
    for (int p = 0; p < PORTS; p++) if (s_ack_valid[p]) port_ack(p);
    for (int p = 0; p < PORTS; p++) begin
      int k;
      k = port_cur[p];
      if (k >= 0 && p_early_edge[k][p] > 0 && core_cycle >= p_early_edge[k][p] + EARLY_ACK_BOUND) begin
        port_cur[p] = -1;
        port_scan[p] = k + 1;
      end
    end
    slot_checker();

    busy = s_arvalid || (mem_show && s_rvalid);
    for (int p = 0; p < PORTS; p++) if (s_valid[p]) busy = 1;
    idle_cycles = busy ? 0 : idle_cycles + 1;
    if (core_ignore && s_desc_ready) core_ignore = 0;
  endfunction

  function automatic void core_decide();
    for (int w = 0; w < 9; w++) nx_score[w*64 +: 64] = rnd64(0);
    if (!s_rst || !core_live) begin
      nx_desc_valid = reset_garbage && !s_rst && rnd_pct(0, 50);
      nx_desc_data = rnd64(0);
      nx_arready = reset_garbage && !s_rst && rnd_pct(0, 50);
      nx_rvalid = reset_garbage && !s_rst && rnd_pct(0, 50);
      nx_rdata = rnd256(0);
      nx_rresp = 2'(rnd64(0));
      nx_rlast = rnd_pct(0, 50);
      for (int p = 0; p < PORTS; p++) begin
        nx_credit[p] = reset_garbage && !s_rst && rnd_pct(0, 50);
        nx_ack_valid[p] = reset_garbage && !s_rst && rnd_pct(0, 50);
        nx_ack_slot[p] = SLOT_BITS'(rnd64(0));
      end
      return;
    end
    desc_decide();
    mem_decide();
    for (int p = 0; p < PORTS; p++) tile_decide(p);
    bad_burst = 0;
  endfunction

  function automatic void core_drive();
    desc_valid = nx_desc_valid;
    desc_data = nx_desc_data;
    m_axi_arready = nx_arready;
    m_axi_rvalid = nx_rvalid;
    m_axi_rdata = nx_rdata;
    m_axi_rresp = nx_rresp;
    m_axi_rlast = nx_rlast;
    for (int p = 0; p < PORTS; p++) begin
      egress_credit[p] = nx_credit[p];
      egress_ack_valid[p] = nx_ack_valid[p];
      egress_ack_slot[p] = nx_ack_slot[p];
    end
    score_in = nx_score;
  endfunction

  // Inputs change a quarter period after the edge, so RTL and netlists sample the same values
  task automatic core_process();
    forever begin
      @(posedge core_clk);
      core_step();
      core_decide();
      #(core_period / 4.0);
      core_drive();
      -> core_tick;
    end
  endtask

  // AHB-Lite manager, one transfer table for the test program
  function automatic bit is_group_write(int id);
    return x_dut[id] && x_write[id] && x_size[id] == 3'd2 && x_addr[id][1:0] == 2'b00 &&
           x_addr[id] >= REG_GROUP_CFG && x_addr[id] < REG_GROUP_CFG + 12'(4 * GROUPS);
  endfunction

  function automatic void ahb_complete(int id, bit response, logic [31:0] data);
    int g;
    x_state[id] = XFER_DONE;
    x_resp[id] = response;
    x_rdata[id] = data;
    x_t_done[id] = $realtime;
    if (x_version[id] >= 0 && !response) begin
      g = int'(x_addr[id] - REG_GROUP_CFG) / 4;
      gv_definite[g][x_version[id]] = $realtime;
      hreg_group[g] = x_wdata[id] & GROUP_CFG_BITS;
    end
  endfunction

  function automatic void ahb_step();
    logic a_hresetn;
    logic a_hready;
    logic a_hreadyout;
    logic a_hresp;
    logic a_hsel;
    logic [1:0] a_htrans;
    logic [31:0] a_hrdata;
    int id;
    int g;
    hclk_cycle++;
    a_hresetn = hresetn;
    a_hready = hready;
    a_hreadyout = hreadyout;
    a_hresp = hresp;
    a_hrdata = hrdata;
    a_hsel = hsel;
    a_htrans = htrans;
    if (!a_hresetn) begin
      hreset_low_edges++;
      if (hreset_low_edges == 1) begin
        if (ah_address >= 0) x_state[ah_address] = XFER_DROPPED;
        if (ah_data >= 0) x_state[ah_data] = XFER_DROPPED;
        ah_address = -1;
        ah_data = -1;
        ah_data_dut = 0;
        ah_idle_dut = 0;
        ah_error_first = 0;
        ah_owner_next = 0;
        for (int k = 0; k < GROUPS; k++) hreg_group[k] = GROUP_CFG_DEFAULT;
      end
      if (hreset_low_edges == 2) ahb_live = 1;
      if (hreset_low_edges >= 2 && a_hreadyout !== 1'b1) fail("hreadyout is low while hresetn is low");
      return;
    end
    hreset_low_edges = 0;
    if (!ahb_live) return;

    // Response of the data phase
    if (ah_data_dut) begin
      if (ah_error_first) begin
        if (!(a_hresp && a_hreadyout)) fail("second cycle of an ERROR response does not have hresp and hreadyout high");
        ah_error_first = 0;
      end else if (a_hresp) begin
        if (a_hreadyout) fail("ERROR response without its first cycle (hresp high, hreadyout low)");
        else ah_error_first = 1;
      end
      if (ah_idle_dut && (!a_hreadyout || a_hresp)) fail("IDLE transfer not answered at once with OKAY");
    end

    // Pipeline advance
    if (a_hready) begin
      if (ah_data >= 0) ahb_complete(ah_data, ah_data_dut ? a_hresp : 1'b0, a_hrdata);
      ah_data = -1;
      ah_idle_dut = 0;
      ah_data_dut = 0;
      if (ah_address >= 0) begin
        id = ah_address;
        ah_address = -1;
        ah_data = id;
        ah_data_dut = x_dut[id];
        x_state[id] = XFER_DATA;
        x_t_addr[id] = $realtime;
        if (is_group_write(id)) begin
          g = int'(x_addr[id] - REG_GROUP_CFG) / 4;
          x_version[id] = version_add(g, x_wdata[id], $realtime, NEVER);
        end
      end else if (a_hsel && !a_htrans[1]) begin
        ah_data_dut = 1;
        ah_idle_dut = 1;
      end
    end else if (ah_data >= 0) begin
      x_waits[ah_data]++;
      if (x_waits[ah_data] == 4000) fail($sformatf("AHB transfer to %h never completes", x_addr[ah_data]));
    end
    ah_owner_next = ah_data_dut;
  endfunction

  function automatic void ahb_drive();
    logic [63:0] r;
    r = rnd64(1);
    if (!hresetn) begin
      if (hreset_release_wanted && hreset_low_edges >= HRESET_CYCLES && $realtime >= hreset_fall_time + HRESET_NS - 0.001) begin
        hresetn = 1'b1;
        hreset_rise_time = $realtime;
        hreset_release_wanted = 0;
        ahb_first_after_reset = 1;
        for (int g = 0; g < GROUPS; g++) default_version[g] = version_add(g, GROUP_CFG_DEFAULT, $realtime, NEVER);
        default_pending = 1;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = r[11:0];
        hwrite = r[12];
        hsize = r[15:13];
        hwdata = r[63:32];
        ahb_owner_dut = 1'b0;
        dummy_hready = 1'b1;
        return;
      end
    end
    ahb_owner_dut = ah_owner_next;
    if (ah_address < 0 && ahb_queue.size() > 0 && (ahb_first_after_reset || ahb_no_gap || !rnd_pct(1, ahb_gap_pct))) begin
      ah_address = ahb_queue.pop_front();
      x_state[ah_address] = XFER_ADDRESS;
      x_first[ah_address] = ahb_first_after_reset;
    end
    ahb_first_after_reset = 0;
    if (ah_address >= 0) begin
      hsel = x_dut[ah_address];
      htrans = x_trans[ah_address];
      haddr = x_addr[ah_address];
      hwrite = x_write[ah_address];
      hsize = x_size[ah_address];
    end else begin
      hsel = r[0];
      htrans = 2'b00;
      haddr = r[12:1];
      hwrite = r[13];
      hsize = r[16:14];
    end
    hwdata = (ah_data >= 0 && x_write[ah_data]) ? x_wdata[ah_data] : r[63:32];
    dummy_hready = (ah_data >= 0 && !x_dut[ah_data]) ? !rnd_pct(1, dummy_wait_pct) : 1'b1;
  endfunction

  // AHB inputs change 0.5 ns after the hclk edge, inside the 1.0 ns input budget
  task automatic hclk_process();
    forever begin
      @(posedge hclk);
      ahb_step();
      #(0.5);
      ahb_drive();
      -> hclk_tick;
    end
  endtask

  task automatic core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic hclk_clock();
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  endtask

  // Test program helpers
  function automatic int ahb_push(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size, bit to_dut, logic [1:0] trans);
    int id;
    id = x_count;
    if (id >= MAX_AHB) begin
      fail("bench: too many AHB transfers");
      return MAX_AHB - 1;
    end
    x_count++;
    x_addr[id] = addr;
    x_write[id] = write;
    x_wdata[id] = wdata;
    x_size[id] = size;
    x_dut[id] = to_dut;
    x_trans[id] = trans;
    x_state[id] = XFER_QUEUED;
    x_resp[id] = 0;
    x_rdata[id] = '0;
    x_t_addr[id] = -1.0;
    x_t_done[id] = -1.0;
    x_waits[id] = 0;
    x_first[id] = 0;
    x_version[id] = -1;
    ahb_queue.push_back(id);
    return id;
  endfunction

  task automatic ahb_wait(int id);
    int waited;
    waited = 0;
    while (x_state[id] != XFER_DONE && x_state[id] != XFER_DROPPED) begin
      @(hclk_tick);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("AHB transfer to %h not finished", x_addr[id]));
        return;
      end
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value, output bit error);
    int id;
    id = ahb_push(addr, 0, '0, 3'd2, 1, 2'b10);
    ahb_wait(id);
    value = x_rdata[id];
    error = x_resp[id] || x_state[id] != XFER_DONE;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value, output bit error);
    int id;
    id = ahb_push(addr, 1, value, 3'd2, 1, 2'b10);
    ahb_wait(id);
    error = x_resp[id] || x_state[id] != XFER_DONE;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    bit error;
    reg_read(addr, value, error);
    if (error) fail($sformatf("read of %s (%h) ended with ERROR", what, addr));
    else if (value !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic reg_write_ok(logic [11:0] addr, logic [31:0] value, string what);
    bit error;
    reg_write(addr, value, error);
    if (error) fail($sformatf("write of %s (%h) ended with ERROR", what, addr));
  endtask

  task automatic set_group(int g, logic [7:0] mask, int limit);
    reg_write_ok(REG_GROUP_CFG + 12'(4 * g), {19'b0, 5'(limit), mask}, $sformatf("GROUP_CFG[%0d]", g));
  endtask

  task automatic check_groups(string where);
    for (int g = 0; g < GROUPS; g++)
      reg_expect(REG_GROUP_CFG + 12'(4 * g), hreg_group[g], $sformatf("GROUP_CFG[%0d] %s", g, where));
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  // Move to the middle of a core cycle, away from both edges
  task automatic core_mid();
    @(core_tick);
    #(core_period / 4.0);
  endtask

  task automatic wait_desc_ready(int timeout, string where);
    int waited;
    waited = 0;
    while (!(s_rst && s_desc_ready)) begin
      @(core_tick);
      waited++;
      if (waited == timeout) begin
        fail($sformatf("desc_ready did not rise %s", where));
        return;
      end
    end
  endtask

  function automatic bit quiet();
    bit known;
    while (quiet_from < n_desc) begin
      int j;
      bit done;
      j = quiet_from;
      done = (d_state[j] == DESC_DROPPED || d_state[j] == DESC_VOID);
      if (d_state[j] == DESC_TAKEN && p_r_count[j] == BEATS) begin
        done = 1;
        for (int p = 0; p < PORTS; p++) if (membership(j, p) != NO && !p_acked[j][p]) done = 0;
      end
      if (!done) break;
      quiet_from++;
    end
    if (desc_queue.size() > 0 || desc_cur >= 0) begin
      quiet_reason = "descriptors are left to send";
      return 0;
    end
    if (ar_cur >= 0 || mem_cur >= 0 || mem_queue.size() > 0) begin
      quiet_reason = "reads are outstanding";
      return 0;
    end
    for (int j = quiet_from; j < n_desc; j++) begin
      if (d_state[j] == DESC_DROPPED || d_state[j] == DESC_VOID || d_epoch[j] != epoch) continue;
      if (d_state[j] == DESC_WAITING) begin
        quiet_reason = $sformatf("descriptor %0d was not taken", j);
        return 0;
      end
      for (int p = 0; p < PORTS; p++)
        if (membership(j, p) == YES && !p_acked[j][p]) begin
          quiet_reason = $sformatf("page %0d not acked by port %0d (%0d beats sent)", j, p, p_delivered[j][p]);
          return 0;
        end
    end
    for (int p = 0; p < PORTS; p++) if (occ[p] != 0) begin
      quiet_reason = $sformatf("tile %0d holds %0d credits", p, occ[p]);
      return 0;
    end
    if (idle_cycles < quiet_idle) begin
      quiet_reason = "settling";
      return 0;
    end
    return 1;
  endfunction

  // Decide what is left open at the end of a phase, then finish the slot checks
  function automatic void final_resolution();
    for (int j = 0; j < n_desc; j++) begin
      if (d_state[j] != DESC_TAKEN || d_epoch[j] != epoch) continue;
      for (int p = 0; p < PORTS; p++) if (membership(j, p) == MAYBE) resolve_port(j, p, 0);
      for (int p = 0; p < PORTS; p++)
        if (membership(j, p) == YES && !p_acked[j][p]) fail($sformatf("port %0d never finished page %0d", p, j));
    end
    slot_checker();
    if (sc_next < n_desc && d_state[sc_next] == DESC_TAKEN && d_epoch[sc_next] == epoch)
      fail($sformatf("page %0d never showed its slot", sc_next));
  endfunction

  task automatic wait_quiet(int timeout, string where);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(core_tick);
      waited++;
      if (waited == timeout) begin
        fail($sformatf("traffic did not finish %s: %s", where, quiet_reason));
        return;
      end
    end
    final_resolution();
  endtask

  // Bounds for a counter read while traffic runs
  function automatic int count_upto(real times [$], real t);
    int n;
    n = 0;
    foreach (times[i]) if (times[i] <= t) n++;
    return n;
  endfunction

  task automatic bounded_read(logic [11:0] addr, string what);
    int id;
    int low;
    int high;
    real t_low;
    id = ahb_push(addr, 0, '0, 3'd2, 1, 2'b10);
    ahb_wait(id);
    if (x_resp[id] || x_state[id] != XFER_DONE) begin
      fail($sformatf("read of %s ended with ERROR", what));
      return;
    end
    t_low = x_t_addr[id] - 8.0 * core_period;
    case (addr)
      REG_DESC_ACCEPTED: begin
        low = count_upto(ev_accepted, t_low);
        high = count_upto(ev_handshake, x_t_done[id]);
      end
      REG_PAGES_DONE: begin
        low = count_upto(ev_done, t_low);
        high = count_upto(ev_done, x_t_done[id]);
      end
      REG_ACK_ERRORS: begin
        low = count_upto(ev_ack_error, t_low);
        high = count_upto(ev_ack_error, x_t_done[id]);
      end
      default: begin
        low = count_upto(ev_error, t_low);
        high = count_upto(ev_error, x_t_done[id]);
      end
    endcase
    if (trace_acks) $display("TRACEREAD %0.1f %0d low %0d high %0d", x_t_addr[id], x_rdata[id], low, high);
    if (int'(x_rdata[id]) < low || int'(x_rdata[id]) > high)
      fail($sformatf("%s reads %0d during traffic, expected %0d to %0d", what, x_rdata[id], low, high));
  endtask

  // First error record: any error in the window of the last clear, or the first one after it
  task automatic check_error_record(string where);
    logic [31:0] slot_value;
    logic [31:0] addr_value;
    bit error;
    int id;
    real t_read;
    real t_done;
    bit matched;
    bit must_be_valid;
    bit first_seen;
    logic [31:0] want_slot;
    reg_read(REG_ERROR_SLOT, slot_value, error);
    if (error) fail($sformatf("read of ERROR_SLOT %s ended with ERROR", where));
    id = x_count - 1;
    t_read = x_t_addr[id];
    t_done = x_t_done[id];
    reg_read(REG_ERROR_ADDR, addr_value, error);
    if (error) fail($sformatf("read of ERROR_ADDR %s ended with ERROR", where));
    matched = 0;
    must_be_valid = 0;
    first_seen = 0;
    foreach (ev_error[i]) begin
      bit candidate;
      candidate = (ev_error[i] >= clear_from - 8.0 * core_period && ev_error[i] <= clear_to);
      if (ev_error[i] > clear_to && !first_seen && ev_error[i] <= t_done) begin
        first_seen = 1;
        candidate = 1;
        if (ev_error[i] <= t_read - 8.0 * core_period) must_be_valid = 1;
      end
      if (candidate) begin
        want_slot = {1'b1, 21'b0, 2'(ev_error_code[i]), 8'(p_slot[ev_error_page[i]])};
        if (slot_value === want_slot && addr_value === {3'b000, d_page[ev_error_page[i]]}) matched = 1;
      end
    end
    if (slot_value[31]) begin
      if (!matched) fail($sformatf("ERROR_SLOT %h and ERROR_ADDR %h %s match no first error beat", slot_value, addr_value, where));
    end else begin
      if (must_be_valid) fail($sformatf("ERROR_SLOT holds no error %s, but an error beat arrived", where));
      if (slot_value !== '0 || addr_value !== '0)
        fail($sformatf("ERROR_SLOT %h and ERROR_ADDR %h %s, expected both 0 with no error recorded", slot_value, addr_value, where));
    end
  endtask

  task automatic clear_error_record();
    int id;
    id = ahb_push(REG_ERROR_SLOT, 1, 32'(rnd64(2)), 3'd2, 1, 2'b10);
    ahb_wait(id);
    if (x_resp[id]) fail("write clearing ERROR_SLOT ended with ERROR");
    clear_from = x_t_addr[id];
    clear_to = x_t_done[id];
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    bit error;
    reg_expect(REG_DESC_ACCEPTED, exp_accepted, $sformatf("DESC_ACCEPTED %s", where));
    reg_expect(REG_DESC_DROPPED, exp_dropped, $sformatf("DESC_DROPPED %s", where));
    reg_expect(REG_PAGES_DONE, exp_pages_done, $sformatf("PAGES_DONE %s", where));
    reg_expect(REG_ERROR_BEATS, exp_error_beats, $sformatf("ERROR_BEATS %s", where));
    reg_read(REG_ACK_ERRORS, value, error);
    if (error) fail($sformatf("read of ACK_ERRORS %s ended with ERROR", where));
    else if (int'(value) < ack_err_low || int'(value) > ack_err_high)
      fail($sformatf("ACK_ERRORS %s reads %0d, expected %0d to %0d", where, value, ack_err_low, ack_err_high));
    reg_expect(REG_SLOTS_BUSY, '0, $sformatf("SLOTS_BUSY %s", where));
    check_error_record(where);
    $display("checked counters %s: %0d accepted, %0d dropped, %0d pages, %0d error beats, %0d to %0d ack errors",
             where, exp_accepted, exp_dropped, exp_pages_done, exp_error_beats, ack_err_low, ack_err_high);
  endtask

  // Resets at their minimum length, asserted and released in the middle of a core cycle
  task automatic core_reset_pulse(real length_ns, bit first_cycle_traffic);
    int cycles;
    cycles = int'($ceil(length_ns / core_period - 0.001));
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    if (first_cycle_traffic)
      for (int p = 0; p < PORTS; p++) begin
        egress_credit[p] = 1'b1;
        egress_ack_valid[p] = 1'b1;
        egress_ack_slot[p] = SLOT_BITS'(rnd64(2));
      end
  endtask

  // Assert hresetn now; the manager releases it at an hclk edge after the minimum length
  task automatic hreset_assert();
    hresetn = 1'b0;
    hreset_fall_time = $realtime;
    hreset_release_wanted = 1;
  endtask

  task automatic wait_hreset_done();
    while (!hresetn) @(hclk_tick);
  endtask

  // Reload the bench's map versions from the hclk registers, as the core copies are after a core reset
  task automatic reload_versions();
    logic [31:0] value;
    bit error;
    for (int g = 0; g < GROUPS; g++) begin
      reg_read(REG_GROUP_CFG + 12'(4 * g), value, error);
      if (error) fail($sformatf("read of GROUP_CFG[%0d] ended with ERROR", g));
      if (value !== hreg_group[g]) fail($sformatf("GROUP_CFG[%0d] reads %h after reset, expected %h", g, value, hreg_group[g]));
      void'(version_add(g, value, $realtime, $realtime));
    end
  endtask

  function automatic void tiles_plain();
    for (int p = 0; p < PORTS; p++) begin
      drain_mode[p] = DRAIN_NOW;
      drain_pct[p] = 100;
      ack_hold[p] = 0;
      ack_delay_max[p] = 0;
      early_pct[p] = 0;
      before_pct[p] = 0;
      bad_pct[p] = 0;
      bad_kind[p] = BAD_ANY;
      repeat_pct[p] = 0;
    end
  endfunction

  function automatic void meas_reset(longint from_edge);
    meas_from = from_edge;
    in_beats = 0;
    in_first = 0;
    in_last = 0;
    for (int p = 0; p < PORTS; p++) begin
      eg_beats[p] = 0;
      eg_first[p] = 0;
      eg_last[p] = 0;
    end
  endfunction

  function automatic real ingress_rate();
    if (in_beats == 0) return 0.0;
    return real'(in_beats) / real'(in_last - in_first + 1);
  endfunction

  function automatic real egress_rate();
    real total;
    total = 0.0;
    for (int p = 0; p < PORTS; p++)
      if (eg_beats[p] > 0) total += real'(eg_beats[p]) / real'(eg_last[p] - eg_first[p] + 1);
    return total / PORTS;
  endfunction

  task automatic run_start();
    #(50.0);
    core_mid();
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    wait_desc_ready(3000, "after the first reset");
  endtask

  function automatic void print_latency();
    $display("FIGURE latency_cycles %0d", latency_max);
  endfunction

  // Sustained workload: all ports in one group, one credit back in the cycle after each beat
  task automatic test_workload();
    real ingress;
    real egress;
    uncontended = 1;
    lat_min = 16;
    lat_max = 24;
    run_start();
    reg_expect(REG_ID, ID_VALUE, "ID");
    meas_reset(core_cycle);
    $display("workload: 200 pages to all eight ports");
    for (int i = 0; i < 200; i++) queue_page(new_page(rnd_below(2, GROUPS), KIND_RANDOM));
    fork
      begin
        repeat (4) begin
          core_wait(2500);
          bounded_read(REG_DESC_ACCEPTED, "DESC_ACCEPTED");
          bounded_read(REG_PAGES_DONE, "PAGES_DONE");
        end
      end
      wait_quiet(30000, "in the workload");
    join
    ingress = ingress_rate();
    egress = egress_rate();
    $display("FIGURE ingress_beats_per_cycle %0.4f", ingress);
    $display("FIGURE egress_beats_per_cycle %0.4f", egress);
    $display("FIGURE traffic_start_ns %0.1f", first_r_time);
    $display("FIGURE traffic_end_ns %0.1f", last_egress_time);
    print_latency();
    if (ingress < 1.0) fail($sformatf("ingress rate %0.4f beats a cycle, below 1", ingress));
    if (egress < 1.0) fail($sformatf("egress rate %0.4f beats a cycle, below 1", egress));
    check_counters("after the workload");
  endtask

  // Uncontended traffic to mixed groups: every beat takes exactly 7 cycles
  task automatic test_latency();
    uncontended = 1;
    lat_min = 4;
    lat_max = 60;
    bubble_pct = 25;
    arready_pct = 70;
    desc_gap_pct = 30;
    for (int p = 0; p < PORTS; p++) ack_delay_max[p] = 30;
    run_start();
    set_group(0, 8'h01, 16);
    set_group(1, 8'h06, 16);
    set_group(2, 8'h18, 16);
    set_group(3, 8'hE0, 16);
    set_group(4, 8'hFF, 16);
    set_group(5, 8'h80, 16);
    set_group(6, 8'h5A, 16);
    set_group(7, 8'h21, 16);
    $display("latency: 60 pages to mixed groups, R with bubbles");
    for (int i = 0; i < 60; i++) begin
      int j;
      j = new_page(rnd_below(2, GROUPS), KIND_RANDOM);
      m_exokay[j] = {rnd64(2)} & {rnd64(2)};
      queue_page(j);
    end
    wait_quiet(20000, "in the latency run");
    print_latency();
    check_counters("after the latency run");
  endtask

  // Mixed groups, slot limits, dropped descriptors and head-of-line blocking
  task automatic test_groups();
    int handshakes;
    int accepted;
    int j;
    lat_min = 8;
    lat_max = 40;
    bubble_pct = 10;
    arready_pct = 80;
    desc_gap_pct = 20;
    for (int p = 0; p < PORTS; p++) begin
      drain_mode[p] = DRAIN_RANDOM;
      drain_pct[p] = 40 + rnd_below(2, 61);
      ack_delay_max[p] = 40;
    end
    drain_pct[4] = 30;
    run_start();
    set_group(0, 8'h03, 2);
    set_group(1, 8'h0C, 3);
    set_group(2, 8'h00, 4);
    set_group(3, 8'hF0, 1);
    set_group(4, 8'hFF, 16);
    set_group(5, 8'h81, 4);
    set_group(6, 8'h00, 5);
    reg_write_ok(REG_GROUP_CFG + 12'(4 * 7), 32'hABCD_FF55, "GROUP_CFG[7]");
    check_groups("after set-up");
    group_weight = '{3, 3, 2, 2, 3, 2, 1, 2};
    $display("groups: 110 pages to mixed groups, two of them dropped");
    send_pages(110);
    wait_quiet(40000, "with mixed groups");
    check_counters("after mixed groups");

    $display("groups: a limit of 0 holds the queue");
    tiles_plain();
    set_group(3, 8'hF0, 0);
    handshakes = desc_handshakes;
    accepted = exp_accepted;
    queue_page(new_page(4, KIND_RANDOM));
    queue_page(new_page(3, KIND_RANDOM));
    queue_page(new_page(1, KIND_RANDOM));
    queue_page(new_page(4, KIND_RANDOM));
    queue_page(new_page(0, KIND_RANDOM));
    core_wait(400);
    if (desc_handshakes - handshakes != 3)
      fail($sformatf("%0d descriptors taken in while the head waits, expected 3", desc_handshakes - handshakes));
    if (exp_accepted - accepted != 1)
      fail($sformatf("%0d reads issued while the head waits, expected 1", exp_accepted - accepted));
    if (s_desc_ready) fail("desc_ready is high with the descriptor buffer full");
    set_group(3, 8'hF0, 1);
    wait_quiet(4000, "after the limit was raised");

    $display("groups: a group at its limit holds the queue");
    for (int p = 4; p < 8; p++) ack_hold[p] = 1;
    handshakes = desc_handshakes;
    accepted = exp_accepted;
    queue_page(new_page(3, KIND_RANDOM));
    queue_page(new_page(3, KIND_RANDOM));
    queue_page(new_page(0, KIND_RANDOM));
    queue_page(new_page(0, KIND_RANDOM));
    core_wait(400);
    if (desc_handshakes - handshakes != 3)
      fail($sformatf("%0d descriptors taken in behind a group at its limit, expected 3", desc_handshakes - handshakes));
    if (exp_accepted - accepted != 1)
      fail($sformatf("%0d reads issued behind a group at its limit, expected 1", exp_accepted - accepted));
    for (int p = 4; p < 8; p++) ack_hold[p] = 0;
    wait_quiet(4000, "after the group's page was released");
    check_counters("after head-of-line blocking");
  endtask

  // Credit back-pressure, slot exhaustion and the exact credit count
  task automatic test_backpressure();
    int handshakes;
    int accepted;
    bit stop;
    lat_min = 8;
    lat_max = 30;
    bubble_pct = 5;
    arready_pct = 90;
    for (int p = 0; p < PORTS; p++) ack_delay_max[p] = 10;
    run_start();
    set_group(1, 8'h0F, 16);
    set_group(2, 8'hF0, 16);
    group_weight = '{3, 2, 2, 0, 0, 0, 0, 0};
    $display("backpressure: 80 pages with tiles returning credits at random rates");
    send_pages(80);
    stop = 0;
    fork
      begin
        while (!stop) begin
          for (int p = 0; p < PORTS; p++) begin
            drain_mode[p] = DRAIN_RANDOM;
            drain_pct[p] = 20 + rnd_below(2, 71);
          end
          core_wait(500);
        end
      end
      begin
        wait_quiet(40000, "under credit back-pressure");
        stop = 1;
      end
    join
    tiles_plain();
    check_counters("after credit back-pressure");

    $display("backpressure: every slot held");
    for (int p = 0; p < PORTS; p++) ack_hold[p] = 1;
    handshakes = desc_handshakes;
    accepted = exp_accepted;
    for (int i = 0; i < 20; i++) queue_page(new_page(0, KIND_RANDOM));
    core_wait(1500);
    if (exp_accepted - accepted != SLOTS)
      fail($sformatf("%0d reads issued with every slot held, expected %0d", exp_accepted - accepted, SLOTS));
    if (desc_handshakes - handshakes != SLOTS + 2)
      fail($sformatf("%0d descriptors taken in with every slot held, expected %0d", desc_handshakes - handshakes, SLOTS + 2));
    if (s_desc_ready) fail("desc_ready is high with every slot held and the buffer full");
    reg_expect(REG_SLOTS_BUSY, {SLOTS{1'b1}}, "SLOTS_BUSY with every slot held");
    for (int p = 0; p < PORTS; p++) ack_hold[p] = 0;
    wait_quiet(6000, "after the slots were released");

    $display("backpressure: a tile that returns no credit gets exactly %0d beats", CREDITS);
    drain_mode[3] = DRAIN_HOLD;
    queue_page(new_page(1, KIND_RANDOM));
    queue_page(new_page(1, KIND_RANDOM));
    core_wait(400);
    if (occ[3] != CREDITS) fail($sformatf("port 3 sent %0d beats without a credit return, expected %0d", occ[3], CREDITS));
    drain_mode[3] = DRAIN_NOW;
    wait_quiet(3000, "after port 3 returned its credits");

    $display("backpressure: credit returns above the full count are ignored");
    spurious_left[5] = 6;
    core_wait(40);
    if (spurious_left[5] != 0) fail("bench: spurious credits were not sent");
    drain_mode[5] = DRAIN_HOLD;
    queue_page(new_page(2, KIND_RANDOM));
    queue_page(new_page(2, KIND_RANDOM));
    core_wait(400);
    if (occ[5] != CREDITS) fail($sformatf("port 5 sent %0d beats without a credit return, expected %0d", occ[5], CREDITS));
    drain_mode[5] = DRAIN_NOW;
    wait_quiet(3000, "after port 5 returned its credits");
    check_counters("after back-pressure");
  endtask

  // Full rate after drifted ports resume; a stored page streams while the next burst waits
  task automatic test_drift();
    longint first_edge;
    longint stall_end;
    real ingress;
    real egress;
    real stored;
    int waited;
    int a;
    int b;
    lat_min = 20;
    lat_max = 20;
    for (int p = 1; p < PORTS; p++) drain_mode[p] = DRAIN_HOLD;
    run_start();
    $display("drift: port p withholds credits for 64*p cycles, then all return at full rate");
    for (int i = 0; i < 150; i++) queue_page(new_page(0, KIND_RANDOM));
    waited = 0;
    while (eg_beats[0] == 0 && waited < 3000) begin
      core_wait(1);
      waited++;
    end
    first_edge = eg_first[0];
    for (int p = 1; p < PORTS; p++) begin
      drain_after[p] = first_edge + 64 * p;
      drain_mode[p] = DRAIN_AFTER;
    end
    stall_end = first_edge + 64 * (PORTS - 1);
    while (core_cycle < stall_end) core_wait(1);
    meas_reset(stall_end + 1);
    wait_quiet(20000, "after the drift");
    ingress = ingress_rate();
    egress = egress_rate();
    $display("FIGURE drift_ingress_beats_per_cycle %0.4f", ingress);
    $display("FIGURE drift_egress_beats_per_cycle %0.4f", egress);
    if (in_beats < 4096) fail($sformatf("bench: only %0d beats arrived after the stall, too few to measure", in_beats));
    if (ingress < 1.0) fail($sformatf("ingress rate %0.4f after the drift, below 1", ingress));
    // A port ahead waits at a shared bank until the one behind closes the gap, so this mean stays just under 1
    if (egress < 0.99) fail($sformatf("egress rate %0.4f after the drift, below 0.99", egress));
    check_counters("after the drift");

    $display("drift: a stored page streams while the next burst waits 100 cycles");
    set_group(1, 8'h0F, 16);
    for (int p = 0; p < 4; p++) drain_mode[p] = DRAIN_HOLD;
    a = new_page(1, KIND_RANDOM);
    queue_page(a);
    waited = 0;
    while (!(p_r_count[a] == BEATS && occ[0] == CREDITS && occ[1] == CREDITS && occ[2] == CREDITS && occ[3] == CREDITS) && waited < 2000) begin
      core_wait(1);
      waited++;
    end
    if (waited == 2000) fail("stored page did not arrive");
    core_wait(20);
    b = new_page(1, KIND_RANDOM);
    m_latency[b] = 100;
    m_bubble[b] = 30;
    m_uncontended[b] = 1;
    queue_page(b);
    waited = 0;
    while (mem_ready[b] == 0 && waited < 2000) begin
      core_wait(1);
      waited++;
    end
    watch_page = a;
    for (int p = 0; p < 4; p++) drain_mode[p] = DRAIN_NOW;
    wait_quiet(3000, "after the stored page");
    stored = 0.0;
    for (int p = 0; p < 4; p++) begin
      real rate;
      rate = real'(BEATS - CREDITS) / real'(watch_edge[p][BEATS-1] - watch_edge[p][CREDITS] + 1);
      stored += rate / 4.0;
      if (rate < 1.0) fail($sformatf("port %0d streamed the stored page at %0.4f beats a cycle, below 1", p, rate));
    end
    $display("FIGURE stored_page_beats_per_cycle %0.4f", stored);
    watch_page = -1;
    check_counters("after the stored page");
  endtask

  task automatic check_ack_errors(string where);
    logic [31:0] value;
    bit error;
    reg_read(REG_ACK_ERRORS, value, error);
    if (error) fail($sformatf("read of ACK_ERRORS %s ended with ERROR", where));
    else if (int'(value) < ack_err_low || int'(value) > ack_err_high)
      fail($sformatf("ACK_ERRORS %s reads %0d, expected %0d to %0d", where, value, ack_err_low, ack_err_high));
  endtask

  // One kind of ack at a time, each counted exactly
  task automatic directed_acks();
    int pages [3];
    int waited;
    int special;
    int first;
    logic [31:0] busy;
    bit error;
    tiles_plain();
    $display("acks: an ack repeated in the next cycle");
    repeat_pct[0] = 100;
    queue_page(new_page(0, KIND_RANDOM));
    wait_quiet(3000, "after a repeated ack");
    repeat_pct[0] = 0;
    check_ack_errors("after a repeated ack");

    $display("acks: an ack of the second page held");
    ack_hold[1] = 1;
    pages[0] = new_page(0, KIND_RANDOM);
    pages[1] = new_page(0, KIND_RANDOM);
    queue_page(pages[0]);
    queue_page(pages[1]);
    waited = 0;
    while (p_delivered[pages[1]][1] != BEATS && waited < 2000) begin
      core_wait(1);
      waited++;
    end
    bad_kind[1] = BAD_ORDER;
    bad_pct[1] = 100;
    core_wait(3);
    bad_pct[1] = 0;
    bad_kind[1] = BAD_ANY;
    ack_hold[1] = 0;
    wait_quiet(3000, "after out-of-order acks");
    check_ack_errors("after out-of-order acks");

    $display("acks: eight ignored acks in one cycle");
    bad_burst = 1;
    core_wait(20);
    check_ack_errors("after eight ignored acks in one cycle");
    core_wait(200);
    check_ack_errors("200 cycles after eight ignored acks in one cycle");

    $display("acks: acks of slots that the port does not hold");
    bad_kind[2] = BAD_UNHELD;
    bad_pct[2] = 100;
    core_wait(3);
    bad_pct[2] = 0;
    bad_kind[2] = BAD_ANY;
    core_wait(5);
    check_ack_errors("after acks of unheld slots");

    $display("acks: an early ack, then an ack before the first beat");
    drain_mode[3] = DRAIN_HOLD;
    before_pct[3] = 100;
    for (int i = 0; i < 3; i++) pages[i] = new_page(0, KIND_RANDOM);
    force_early[pages[0]] = 3;
    for (int i = 0; i < 3; i++) queue_page(pages[i]);
    waited = 0;
    while (!p_acked[pages[1]][3] && waited < 3000) begin
      core_wait(1);
      waited++;
    end
    if (!p_acked[pages[1]][3]) fail("bench: port 3 did not ack the page it had not started");
    core_wait(20);
    drain_mode[3] = DRAIN_NOW;
    before_pct[3] = 0;
    wait_quiet(3000, "after early acks");
    if (p_delivered[pages[1]][3] != 0) fail("port 3 got beats of a page it acked before any credit was free");
    check_ack_errors("after early acks");

    // Every consumer acks a page early while its burst is paused: the slot stays busy
    $display("acks: every consumer acks a page while its burst is paused");
    special = new_page(1, KIND_RANDOM);
    m_gap_beat[special] = 20;
    m_gap_len[special] = 300;
    force_early[special] = 4;
    queue_page(special);
    waited = 0;
    while (p_acked[special] != 8'h0F && waited < 3000) begin
      core_wait(1);
      waited++;
    end
    if (p_acked[special] != 8'h0F) fail("bench: the early acks of the paused page were not sent");
    else begin
      reg_read(REG_SLOTS_BUSY, busy, error);
      if (p_r_count[special] == BEATS) fail("bench: the paused burst ended before SLOTS_BUSY was read");
      else if (error || !busy[p_slot[special]])
        fail($sformatf("SLOTS_BUSY %h does not show slot %0d, acked by every consumer while its burst still arrives",
                       busy, p_slot[special]));
    end
    queue_page(new_page(1, KIND_RANDOM));
    wait_quiet(3000, "after the paused page");
    check_ack_errors("after the paused page");

    // Keep descriptors waiting behind full slots, where a slot freed early goes to the next one
    $display("acks: %0d pages, each acked by every consumer after beat 2, so that every slot waits for its last beat",
             EARLY_ROUND_PAGES);
    first = n_desc;
    for (int i = 0; i < EARLY_ROUND_PAGES; i++) begin
      int j;
      j = new_page(1, KIND_RANDOM);
      force_early[j] = 2;
      queue_page(j);
    end
    wait_quiet(10000, "after the pages acked early");
    check_early_release(first, n_desc);
    check_ack_errors("after the pages acked early");
  endtask

  // A slot acked early by every consumer goes to the next page only after its own last beat
  function automatic void check_early_release(int first, int last);
    int previous [SLOTS];
    bit reused [SLOTS];
    int count;
    for (int s = 0; s < SLOTS; s++) begin
      previous[s] = -1;
      reused[s] = 0;
    end
    for (int j = first; j < last; j++) begin
      int s;
      int k;
      s = p_slot[j];
      if (s < 0 || s >= SLOTS) begin
        fail($sformatf("bench: page %0d of the early-ack round shows no slot", j));
        continue;
      end
      for (int p = 0; p < PORTS; p++)
        if (p_member[j][p] && (!p_acked[j][p] || p_ack_edge[j][p] >= p_r_edge[j][BEATS-1]))
          fail($sformatf("bench: port %0d did not ack page %0d before its last beat", p, j));
      k = previous[s];
      if (k >= 0) begin
        if (p_ar_edge[j] <= p_r_edge[k][BEATS-1])
          fail($sformatf("page %0d took slot %0d with its read at edge %0d, but page %0d, acked early by every consumer, wrote its last beat at edge %0d",
                         j, s, p_ar_edge[j], k, p_r_edge[k][BEATS-1]));
        reused[s] = 1;
      end
      previous[s] = j;
    end
    count = 0;
    for (int s = 0; s < SLOTS; s++) count += reused[s];
    if (count != SLOTS) fail($sformatf("bench: only %0d of %0d slots were reused in the early-ack round", count, SLOTS));
    else $display("acks: all %0d slots waited for their last beat after early acks", SLOTS);
  endfunction

  // Normal, early, out-of-order, repeated and unheld acks
  task automatic test_acks();
    lat_min = 8;
    lat_max = 40;
    bubble_pct = 15;
    arready_pct = 90;
    desc_gap_pct = 10;
    run_start();
    set_group(0, 8'hFF, 16);
    set_group(1, 8'h0F, 16);
    set_group(2, 8'hF0, 16);
    set_group(3, 8'h3C, 16);
    set_group(4, 8'h81, 16);
    set_group(5, 8'h42, 16);
    set_group(6, 8'h24, 16);
    set_group(7, 8'h18, 16);
    directed_acks();
    drain_pct = '{90, 80, 35, 100, 70, 35, 95, 60};
    for (int p = 0; p < PORTS; p++) begin
      drain_mode[p] = DRAIN_RANDOM;
      ack_delay_max[p] = 20;
      early_pct[p] = 25;
      before_pct[p] = 15;
      bad_pct[p] = 2;
      repeat_pct[p] = 20;
    end
    $display("acks: 130 pages with every kind of ack");
    for (int i = 0; i < 130; i++) begin
      int j;
      j = new_page(pick_group(), KIND_RANDOM);
      if (rnd_pct(2, 15)) begin
        m_gap_beat[j] = 10 + rnd_below(2, 41);
        m_gap_len[j] = 60 + rnd_below(2, 91);
      end
      queue_page(j);
    end

    fork
      begin
        while (!quiet()) begin
          core_wait(300);
          bounded_read(REG_ACK_ERRORS, "ACK_ERRORS");
        end
      end
      wait_quiet(60000, "with every kind of ack");
    join

    // Stop wrong acks before the counters are read exactly
    for (int p = 0; p < PORTS; p++) begin
      bad_pct[p] = 0;
      repeat_pct[p] = 0;
    end
    core_wait(20);
    $display("acks: eight ignored acks in one cycle");
    bad_burst = 1;
    core_wait(1);
    bad_burst = 0;
    core_wait(20);
    check_counters("after every kind of ack");
    $display("acks: 40 more pages reuse the freed slots");
    for (int p = 0; p < PORTS; p++) begin
      bad_pct[p] = 2;
      repeat_pct[p] = 20;
    end
    send_pages(40);
    wait_quiet(20000, "after the acks");

    // Stop wrong acks before the counters are read exactly
    for (int p = 0; p < PORTS; p++) begin
      bad_pct[p] = 0;
      repeat_pct[p] = 0;
    end
    core_wait(20);
    check_counters("after the second round of acks");
  endtask

  // Every slot reused, a page of all ones followed in the same slot by a page of all zeros
  task automatic reuse_round(int kind);
    int pages [SLOTS];
    int waited;
    bit done;
    for (int p = 0; p < PORTS; p++) ack_hold[p] = 1;
    for (int i = 0; i < SLOTS; i++) begin
      pages[i] = new_page(0, kind);
      queue_page(pages[i]);
    end
    waited = 0;
    done = 0;
    while (!done && waited < 5000) begin
      core_wait(1);
      waited++;
      done = 1;
      for (int i = 0; i < SLOTS; i++)
        for (int p = 0; p < PORTS; p++) if (p_delivered[pages[i]][p] != BEATS) done = 0;
    end
    if (!done) fail("pages of the reuse round were not delivered");
    for (int i = 0; i < SLOTS; i++)
      if (p_slot[pages[i]] != i) fail($sformatf("page %0d of the round went to slot %0d, expected %0d", i, p_slot[pages[i]], i));
    reg_expect(REG_SLOTS_BUSY, {SLOTS{1'b1}}, "SLOTS_BUSY with every slot held");
    for (int p = 0; p < PORTS; p++) ack_hold[p] = 0;
    wait_quiet(3000, "after the reuse round");
    reg_expect(REG_SLOTS_BUSY, '0, "SLOTS_BUSY after every slot was released");
  endtask

  task automatic test_reuse();
    uncontended = 1;
    lat_min = 10;
    lat_max = 10;
    run_start();
    $display("reuse: 16 pages of all ones, then 16 of all zeros in the same slots");
    reuse_round(KIND_ONES);
    reuse_round(KIND_ZEROS);
    reuse_round(KIND_ONES);
    reuse_round(KIND_RANDOM);
    print_latency();
    check_counters("after slot reuse");
  endtask

  // Group maps and limits rewritten over AHB while traffic runs
  function automatic logic [31:0] random_cfg();
    logic [7:0] mask;
    mask = 8'(rnd64(2));
    if (mask == 8'h00) mask = 8'h01 << rnd_below(2, 8);
    return {19'b0, 5'(1 + rnd_below(2, SLOTS)), mask};
  endfunction

  task automatic hreset_during_write();
    int g;
    int h;
    int id;
    int first;
    g = rnd_below(2, GROUPS);
    h = (g + 1 + rnd_below(2, GROUPS - 1)) % GROUPS;
    id = ahb_push(REG_GROUP_CFG + 12'(4 * g), 1, random_cfg(), 3'd2, 1, 2'b10);
    while (x_state[id] < XFER_DATA) @(hclk_tick);
    repeat (1 + rnd_below(2, 3)) @(hclk_tick);
    $display("config: hresetn pulse while the write of GROUP_CFG[%0d] crosses (%s)", g,
             (x_state[id] == XFER_DONE) ? "already done" : "in progress");
    hreset_assert();
    first = ahb_push(REG_GROUP_CFG + 12'(4 * h), 1, random_cfg(), 3'd2, 1, 2'b10);
    wait_hreset_done();
    ahb_wait(first);
    if (!x_first[first]) fail("bench: the first transfer after hresetn was not at the first edge");
    if (x_resp[first]) fail("write of GROUP_CFG at the first edge after hresetn ended with ERROR");
    wait_desc_ready(3000, "after hresetn");
    check_groups("after hresetn");
  endtask

  task automatic test_config();
    bit stop;
    lat_min = 8;
    lat_max = 30;
    bubble_pct = 10;
    arready_pct = 90;
    desc_gap_pct = 10;
    for (int p = 0; p < PORTS; p++) begin
      drain_mode[p] = rnd_pct(2, 50) ? DRAIN_NOW : DRAIN_RANDOM;
      drain_pct[p] = 60 + rnd_below(2, 41);
      ack_delay_max[p] = 15;
    end
    run_start();
    for (int g = 0; g < GROUPS; g++) begin
      logic [31:0] value;
      value = random_cfg();
      set_group(g, value[7:0], int'(value[12:8]));
    end
    $display("config: 170 pages while group maps and limits are rewritten");
    send_pages(170);
    stop = 0;
    fork
      begin
        for (int n = 0; n < 30 && !stop; n++) begin
          int g;
          int id;
          int other;
          core_wait(150 + rnd_below(2, 250));
          g = rnd_below(2, GROUPS);
          case (rnd_below(2, 4))
            0, 1: reg_write_ok(REG_GROUP_CFG + 12'(4 * g), random_cfg(), "GROUP_CFG");
            2: begin
              id = ahb_push(REG_GROUP_CFG + 12'(4 * g), 1, random_cfg(), 3'd2, 1, 2'b10);
              other = ahb_push(REG_GROUP_CFG + 12'(4 * ((g + 3) % GROUPS)), 1, random_cfg(), 3'd2, 1, 2'b10);
              ahb_wait(id);
              ahb_wait(other);
              if (x_resp[id] || x_resp[other]) fail("back-to-back GROUP_CFG writes ended with ERROR");
            end
            default: begin
              id = ahb_push(REG_GROUP_CFG + 12'(4 * g), 1, random_cfg(), 3'd2, 1, 2'b10);
              other = ahb_push(REG_GROUP_CFG + 12'(4 * g), 0, '0, 3'd2, 1, 2'b10);
              ahb_wait(other);
              if (x_resp[id] || x_resp[other]) fail("GROUP_CFG write and read-back ended with ERROR");
              else if (x_rdata[other] !== (x_wdata[id] & GROUP_CFG_BITS))
                fail($sformatf("GROUP_CFG[%0d] reads %h right after a write of %h", g, x_rdata[other], x_wdata[id]));
            end
          endcase
          if (n == 15) hreset_during_write();
        end
      end
      begin
        wait_quiet(60000, "while maps were rewritten");
        stop = 1;
      end
    join
    check_monotonic();
    check_counters("after map rewrites");
  endtask

  // Every allocation of a group uses a map at least as new as the one before it
  function automatic void check_monotonic();
    int newest [GROUPS];
    int low;
    int high;
    for (int g = 0; g < GROUPS; g++) newest[g] = 0;
    for (int j = 0; j < n_desc; j++) begin
      if (d_state[j] != DESC_TAKEN || d_epoch[j] != epoch) continue;
      low = -1;
      high = -1;
      for (int v = c_low[j]; v <= cand_top(j); v++) if (cand_live(j, v)) begin
        if (low < 0) low = v;
        high = v;
      end
      if (high < newest[d_group[j]])
        fail($sformatf("page %0d of group %0d used a map older than an earlier page did", j, d_group[j]));
      if (low > newest[d_group[j]]) newest[d_group[j]] = low;
    end
  endfunction

  // Error responses, misplaced rlast and the first-error record
  task automatic ahb_register_checks();
    int ids [4];
    int id;
    $display("errors: register map, sizes, alignment and wait states");
    id = ahb_push(REG_ID, 0, '0, 3'd2, 1, 2'b10);
    ahb_wait(id);
    if (x_resp[id] || x_rdata[id] !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", x_rdata[id], ID_VALUE));
    if (x_waits[id] != 0) fail($sformatf("read of ID took %0d wait states, expected none", x_waits[id]));
    for (int g = 0; g < GROUPS; g++) begin
      id = ahb_push(REG_GROUP_CFG + 12'(4 * g), 0, '0, 3'd2, 1, 2'b10);
      ahb_wait(id);
      if (x_resp[id] || x_rdata[id] !== GROUP_CFG_DEFAULT)
        fail($sformatf("GROUP_CFG[%0d] reads %h after reset, expected %h", g, x_rdata[id], GROUP_CFG_DEFAULT));
      if (x_waits[id] != 0) fail($sformatf("read of GROUP_CFG[%0d] took %0d wait states, expected none", g, x_waits[id]));
    end
    id = ahb_push(REG_ID, 1, 32'hFFFF_FFFF, 3'd2, 1, 2'b10);
    ahb_wait(id);
    if (x_resp[id]) fail("write of ID ended with ERROR");
    if (x_waits[id] != 0) fail($sformatf("write of ID took %0d wait states, expected none", x_waits[id]));
    reg_expect(REG_ID, ID_VALUE, "ID after a write");

    reg_write_ok(REG_GROUP_CFG + 12'(4 * 3), 32'hFFFF_FFFF, "GROUP_CFG[3]");
    reg_expect(REG_GROUP_CFG + 12'(4 * 3), GROUP_CFG_BITS, "GROUP_CFG[3] after writing all ones");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      id = ahb_push(REG_GROUP_CFG + 12'(4 * 3), 1, 32'h0000_0055, 3'(size), 1, 2'b10);
      ahb_wait(id);
      if (!x_resp[id]) fail($sformatf("write of size %0d to GROUP_CFG[3] did not end with ERROR", size));
      id = ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'(size), 1, 2'b10);
      ahb_wait(id);
      if (!x_resp[id]) fail($sformatf("read of size %0d of DESC_ACCEPTED did not end with ERROR", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      id = ahb_push(REG_GROUP_CFG + 12'(4 * 3 + offset), 1, 32'h0000_0055, 3'd2, 1, 2'b10);
      ahb_wait(id);
      if (!x_resp[id]) fail($sformatf("misaligned write to %h did not end with ERROR", REG_GROUP_CFG + 12'(4 * 3 + offset)));
      id = ahb_push(REG_PAGES_DONE + 12'(offset), 0, '0, 3'd2, 1, 2'b10);
      ahb_wait(id);
      if (!x_resp[id]) fail($sformatf("misaligned read of %h did not end with ERROR", REG_PAGES_DONE + 12'(offset)));
    end
    reg_expect(REG_GROUP_CFG + 12'(4 * 3), GROUP_CFG_BITS, "GROUP_CFG[3] after refused writes");
    set_group(3, 8'hFF, SLOTS);

    for (int i = 0; i < 7; i++) begin
      logic [11:0] addr;
      addr = (i == 0) ? 12'h004 : (i == 1) ? 12'h03C : (i == 2) ? 12'h060 : (i == 3) ? 12'h0FC :
             (i == 4) ? 12'h120 : (i == 5) ? 12'h400 : 12'hFFC;
      reg_write_ok(addr, 32'h1234_5678, $sformatf("unmapped %h", addr));
      reg_expect(addr, '0, $sformatf("unmapped %h", addr));
    end
    reg_write_ok(REG_DESC_ACCEPTED, 32'hDEAD_BEEF, "DESC_ACCEPTED");
    reg_write_ok(REG_SLOTS_BUSY, 32'hFFFF_FFFF, "SLOTS_BUSY");
    reg_write_ok(REG_ERROR_ADDR, 32'hFFFF_FFFF, "ERROR_ADDR");
    reg_expect(REG_DESC_ACCEPTED, exp_accepted, "DESC_ACCEPTED after a write");
    reg_expect(REG_SLOTS_BUSY, '0, "SLOTS_BUSY after a write");
    reg_expect(REG_ERROR_ADDR, '0, "ERROR_ADDR after a write");

    // Back-to-back reads, sequential in address, with a write and its read-back behind them
    dummy_wait_pct = 60;
    ahb_no_gap = 1;
    for (int i = 0; i < 4; i++) ids[i] = ahb_push(REG_DESC_ACCEPTED + 12'(4 * i), 0, '0, 3'd2, 1, (i == 0) ? 2'b10 : 2'b11);
    void'(ahb_push(12'h7F0, 0, '0, 3'd2, 0, 2'b10));
    void'(ahb_push(REG_GROUP_CFG + 12'(4 * 5), 1, 32'h0000_0A5A, 3'd2, 1, 2'b10));
    void'(ahb_push(12'h7F4, 1, 32'h0, 3'd2, 0, 2'b10));
    id = ahb_push(REG_GROUP_CFG + 12'(4 * 5), 0, '0, 3'd2, 1, 2'b10);
    ahb_wait(id);
    ahb_no_gap = 0;
    for (int i = 0; i < 4; i++) if (x_resp[ids[i]]) fail("back-to-back counter read ended with ERROR");
    if (x_rdata[ids[0]] !== exp_accepted || x_rdata[ids[1]] !== exp_dropped || x_rdata[ids[2]] !== exp_pages_done ||
        x_rdata[ids[3]] !== exp_error_beats)
      fail("back-to-back counter reads returned wrong values");
    if (x_resp[id] || x_rdata[id] !== 32'h0000_0A5A) fail($sformatf("GROUP_CFG[5] reads %h right after a write of 0A5A", x_rdata[id]));
    set_group(5, 8'hFF, SLOTS);
    dummy_wait_pct = 30;
  endtask

  task automatic test_errors();
    int j;
    int k;
    int waited;
    uncontended = 1;
    lat_min = 10;
    lat_max = 30;
    bubble_pct = 10;
    for (int p = 0; p < PORTS; p++) ack_delay_max[p] = 5;
    run_start();
    ahb_register_checks();

    $display("errors: SLVERR on beat 17");
    queue_page(new_page(0, KIND_RANDOM));
    j = new_page(0, KIND_RANDOM);
    m_slverr[j][17] = 1'b1;
    queue_page(j);
    wait_quiet(3000, "after the first error");
    check_counters("after the first error");

    $display("errors: DECERR, misplaced rlast, EXOKAY and SLVERR on the last beat");
    j = new_page(1, KIND_RANDOM);
    m_decerr[j][0] = 1'b1;
    m_decerr[j][63] = 1'b1;
    queue_page(j);
    j = new_page(2, KIND_RANDOM);
    m_last_flip[j][30] = 1'b1;
    queue_page(j);
    j = new_page(3, KIND_RANDOM);
    m_last_flip[j][63] = 1'b1;
    queue_page(j);
    j = new_page(4, KIND_RANDOM);
    m_exokay[j] = '1;
    queue_page(j);
    j = new_page(5, KIND_RANDOM);
    m_slverr[j][63] = 1'b1;
    queue_page(j);
    wait_quiet(5000, "after the error responses");
    check_counters("with the first error still recorded");

    $display("errors: record cleared, then an early rlast is recorded");
    clear_error_record();
    check_error_record("after the clear");
    j = new_page(6, KIND_RANDOM);
    m_last_flip[j][5] = 1'b1;
    queue_page(j);
    wait_quiet(3000, "after the early rlast");
    check_counters("after the early rlast");

    $display("errors: record cleared while error beats arrive");
    j = new_page(7, KIND_RANDOM);
    m_slverr[j] = '1;
    m_bubble[j] = 50;
    queue_page(j);
    waited = 0;
    while (p_r_count[j] < 10 && waited < 2000) begin
      core_wait(1);
      waited++;
    end
    clear_error_record();
    if (p_r_count[j] == BEATS) fail("bench: the error burst ended before the clear completed");
    wait_quiet(3000, "after the clear during errors");
    check_counters("after the clear during errors");

    $display("errors: a clean page in the slot of a page with an error");
    j = new_page(0, KIND_RANDOM);
    m_slverr[j][3] = 1'b1;
    queue_page(j);
    wait_quiet(3000, "after the error page");
    k = new_page(0, KIND_RANDOM);
    queue_page(k);
    wait_quiet(3000, "after the clean page");
    if (p_slot[j] != p_slot[k]) fail($sformatf("bench: the clean page went to slot %0d, not %0d", p_slot[k], p_slot[j]));
    print_latency();
    check_counters("after the errors");
  endtask

  // Non-default maps, so that a reload from the hclk registers can be told from the defaults
  task automatic set_reset_maps();
    set_group(0, 8'h0F, 8);
    set_group(1, 8'hF0, 8);
    set_group(2, 8'h33, 4);
    set_group(3, 8'hCC, 4);
    set_group(4, 8'hFF, 16);
    set_group(5, 8'h01, 2);
    set_group(6, 8'h80, 2);
    set_group(7, 8'h5A, 6);
  endtask

  function automatic real next_hclk_edge(real t);
    real n;
    n = $ceil((t - hclk_phase) / HCLK_PERIOD + 0.0001);
    return hclk_phase + n * HCLK_PERIOD;
  endfunction

  // A tile that returns no credit gets exactly CREDITS beats
  task automatic credit_probe(int p, int group);
    drain_mode[p] = DRAIN_HOLD;
    queue_page(new_page(group, KIND_RANDOM));
    queue_page(new_page(group, KIND_RANDOM));
    core_wait(400);
    if (occ[p] != CREDITS) fail($sformatf("port %0d sent %0d beats without a credit return, expected %0d", p, occ[p], CREDITS));
    drain_mode[p] = DRAIN_RANDOM;
  endtask

  // Core reset alone in mid-traffic, with an AHB read and write at the first hclk edge after it
  task automatic reset_core_alone(bit write_first);
    int read_id;
    int write_id;
    int cycles;
    real release_time;
    real edge_time;
    logic [31:0] value;
    $display("resets: core_rst_n alone for %0.0f ns in mid-traffic", CORE_RESET_NS);
    send_pages(30);
    core_wait(500 + rnd_below(2, 300));
    desc_hold = 1;
    value = random_cfg();
    core_mid();
    cycles = int'($ceil(CORE_RESET_NS / core_period - 0.001));
    release_time = $realtime + cycles * core_period;
    edge_time = next_hclk_edge(release_time);
    fork
      core_reset_pulse(CORE_RESET_NS, 1);
      begin
        #(edge_time - 2.0 * HCLK_PERIOD + 1.0 - $realtime);
        ahb_no_gap = 1;
        if (write_first) begin
          write_id = ahb_push(REG_GROUP_CFG + 12'(4 * 2), 1, value, 3'd2, 1, 2'b10);
          read_id = ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'd2, 1, 2'b10);
        end else begin
          read_id = ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'd2, 1, 2'b10);
          write_id = ahb_push(REG_GROUP_CFG + 12'(4 * 2), 1, value, 3'd2, 1, 2'b10);
        end
      end
    join
    ahb_wait(read_id);
    ahb_wait(write_id);
    ahb_no_gap = 0;
    if ((write_first ? x_t_addr[write_id] : x_t_addr[read_id]) > edge_time + 0.01)
      fail("bench: the first transfer after core_rst_n missed the first hclk edge");
    if (!x_resp[read_id] && x_rdata[read_id] !== '0)
      fail($sformatf("DESC_ACCEPTED read right after a core reset returned %0d, expected ERROR or 0", x_rdata[read_id]));
    $display("resets: first read after core_rst_n %s, first write %s", x_resp[read_id] ? "ERROR" : "OKAY",
             x_resp[write_id] ? "ERROR" : "OKAY");
    wait_desc_ready(4000, "after core_rst_n");
    reload_versions();
    desc_hold = 0;
    wait_quiet(20000, "after core_rst_n");
    credit_probe(1, 4);
    credit_probe(6, 4);
    wait_quiet(4000, "after the credit probes");
    check_counters("after core_rst_n alone");
  endtask

  // hresetn alone in mid-traffic, with a transfer at the first hclk edge after it
  task automatic reset_hclk_alone(int kind);
    int first;
    int low;
    int high;
    $display("resets: hresetn alone for %0d hclk cycles in mid-traffic, first transfer kind %0d", HRESET_CYCLES, kind);
    send_pages(20);
    core_wait(300 + rnd_below(2, 300));
    @(hclk_tick);
    if (seed % 2 == 0) #(0.75);
    hreset_assert();
    case (kind)
      0: first = ahb_push(REG_ID, 0, '0, 3'd2, 1, 2'b10);
      1: first = ahb_push(REG_GROUP_CFG + 12'(4 * 4), 1, random_cfg(), 3'd2, 1, 2'b10);
      2: first = ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'd2, 1, 2'b10);
      default: first = ahb_push(REG_GROUP_CFG + 12'(4 * 4), 1, random_cfg(), (seed % 2 == 1) ? 3'd1 : 3'd3, 1, 2'b10);
    endcase
    wait_hreset_done();
    ahb_wait(first);
    if (!x_first[first]) fail("bench: the first transfer after hresetn was not at the first edge");
    if (kind == 3) begin
      if (!x_resp[first])
        fail($sformatf("write of GROUP_CFG[4] with hsize %0d at the first edge after hresetn did not end with ERROR", x_size[first]));
    end else if (x_resp[first]) fail($sformatf("transfer at the first edge after hresetn (kind %0d) ended with ERROR", kind));
    else if (kind == 0 && x_rdata[first] !== ID_VALUE)
      fail($sformatf("ID at the first edge after hresetn reads %h", x_rdata[first]));
    else if (kind == 2) begin
      low = count_upto(ev_accepted, x_t_addr[first] - 8.0 * core_period);
      high = count_upto(ev_handshake, x_t_done[first]);
      if (int'(x_rdata[first]) < low || int'(x_rdata[first]) > high)
        fail($sformatf("DESC_ACCEPTED at the first edge after hresetn reads %0d, expected %0d to %0d", x_rdata[first], low, high));
    end
    wait_desc_ready(4000, "after hresetn");
    check_groups("after hresetn");
    set_reset_maps();
  endtask

  // Core reset with every slot allocated and all its beats written, then slow bursts into the same slots
  task automatic reset_core_full();
    int pages [SLOTS];
    int waited;
    bit done;
    $display("resets: core_rst_n with every slot holding a whole page");
    for (int p = 0; p < PORTS; p++) ack_hold[p] = 1;
    for (int i = 0; i < SLOTS; i++) begin
      pages[i] = new_page(4, KIND_RANDOM);
      queue_page(pages[i]);
    end
    waited = 0;
    done = 0;
    while (!done && waited < 4000) begin
      core_wait(1);
      waited++;
      done = 1;
      for (int i = 0; i < SLOTS; i++) if (p_r_count[pages[i]] != BEATS) done = 0;
    end
    if (!done) fail("bench: the pages that fill every slot did not arrive");
    reg_expect(REG_SLOTS_BUSY, {SLOTS{1'b1}}, "SLOTS_BUSY before the core reset");

    desc_hold = 1;
    core_mid();
    core_reset_pulse(CORE_RESET_NS, 1);
    for (int p = 0; p < PORTS; p++) ack_hold[p] = 0;
    wait_desc_ready(4000, "after core_rst_n with every slot held");
    reg_expect(REG_SLOTS_BUSY, '0, "SLOTS_BUSY after core_rst_n with every slot held");
    reload_versions();
    desc_hold = 0;

    // Bubbles on R let a port run ahead of the writes if any ready bit survived the reset
    $display("resets: %0d pages with slow bursts into the slots that were held", SLOTS);
    for (int i = 0; i < SLOTS; i++) begin
      int j;
      j = new_page(4, KIND_RANDOM);
      m_latency[j] = 40;
      m_bubble[j] = 40;
      queue_page(j);
    end
    wait_quiet(20000, "after core_rst_n with every slot held");
    check_counters("after core_rst_n with every slot held");
  endtask

  // A descriptor waiting for desc_ready after hresetn takes the default map, also in the group written last
  task automatic reset_hclk_waiting();
    int j;
    $display("resets: hresetn after a write of GROUP_CFG[7], a group 7 descriptor waiting for desc_ready");
    wait_quiet(20000, "before hresetn with a descriptor waiting");
    desc_hold = 1;
    set_group(7, 8'h5A, 6);
    j = new_page(7, KIND_RANDOM);
    queue_page(j);
    queue_page(new_page(7, KIND_RANDOM));
    @(hclk_tick);
    hreset_assert();
    wait_hreset_done();
    desc_hold = 0;
    wait_desc_ready(4000, "after hresetn with a descriptor waiting");
    wait_quiet(4000, "after hresetn with a descriptor waiting");
    if (p_member[j] !== 8'hFF)
      fail($sformatf("group 7 descriptor taken as desc_ready rose after hresetn went to ports %08b, expected the default 11111111",
                     p_member[j]));
    check_groups("after hresetn with a descriptor waiting");
    set_reset_maps();
  endtask

  // test_mode holds both reset synchronizers open, so each reset pin drives its internal reset directly
  task automatic reset_test_mode();
    int first;
    $display("resets: test_mode high, registers and traffic as in functional mode");
    core_mid();
    test_mode = 1'b1;
    check_groups("with test_mode high");
    reg_write_ok(REG_GROUP_CFG + 12'(4 * 6), 32'h0000_0381, "GROUP_CFG[6] with test_mode high");
    reg_expect(REG_GROUP_CFG + 12'(4 * 6), 32'h0000_0381, "GROUP_CFG[6] with test_mode high");
    send_pages(10);
    wait_quiet(6000, "with test_mode high");

    // The internal hclk reset ends with the pin, and the first transfer is answered at once
    $display("resets: hresetn with test_mode high, an ID read at the first edge after it");
    hreset_assert();
    first = ahb_push(REG_ID, 0, '0, 3'd2, 1, 2'b10);
    wait_hreset_done();
    ahb_wait(first);
    if (!x_first[first]) fail("bench: the first transfer after hresetn was not at the first edge");
    if (x_resp[first] || x_rdata[first] !== ID_VALUE)
      fail($sformatf("ID read at the first edge after hresetn with test_mode high returned %h, %s", x_rdata[first],
                     x_resp[first] ? "ERROR" : "OKAY"));
    else if (x_waits[first] != 0)
      fail($sformatf("ID read at the first edge after hresetn with test_mode high took %0d wait states, expected none",
                     x_waits[first]));
    wait_desc_ready(4000, "after hresetn with test_mode high");
    check_groups("after hresetn with test_mode high");
    set_reset_maps();

    // The internal core reset ends with the pin, and m_axi_rready follows from its flop one edge later
    $display("resets: core_rst_n with test_mode high, m_axi_rready within %0d cycle", RREADY_TEST_BOUND);
    send_pages(10);
    core_wait(200);
    desc_hold = 1;
    rready_bound = RREADY_TEST_BOUND;
    core_mid();
    core_reset_pulse(CORE_RESET_NS, 1);
    wait_desc_ready(4000, "after core_rst_n with test_mode high");
    reload_versions();
    desc_hold = 0;
    send_pages(10);
    wait_quiet(10000, "after core_rst_n with test_mode high");
    check_counters("with test_mode high");

    core_mid();
    test_mode = 1'b0;
    rready_bound = RREADY_BOUND;
  endtask

  // Both resets, together and overlapping
  task automatic reset_both(int kind);
    int first;
    int second;
    $display("resets: both resets, case %0d", kind);
    send_pages(20);
    core_wait(300 + rnd_below(2, 300));
    desc_hold = 1;
    core_mid();
    case (kind)
      0: begin
        hreset_assert();
        first = ahb_push(REG_GROUP_CFG + 12'(4 * 1), 1, random_cfg(), 3'd2, 1, 2'b10);
        second = ahb_push(REG_ID, 0, '0, 3'd2, 1, 2'b10);
        core_reset_pulse(CORE_RESET_NS, 1);
      end
      1: fork
        core_reset_pulse(1.5 * CORE_RESET_NS, 1);
        begin
          #(10.0);
          hreset_assert();
          first = ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'd2, 1, 2'b10);
          second = ahb_push(REG_ID, 0, '0, 3'd2, 1, 2'b10);
        end
      join
      default: begin
        hreset_assert();
        first = ahb_push(REG_ERROR_SLOT, 1, '0, 3'd2, 1, 2'b10);
        second = ahb_push(REG_ID, 0, '0, 3'd2, 1, 2'b10);
        #(5.0);
        core_reset_pulse(CORE_RESET_NS, 1);
      end
    endcase
    ahb_wait(first);
    ahb_wait(second);
    if (!x_resp[first]) fail($sformatf("access to core state at the first edge after hresetn, core in reset (case %0d), did not end with ERROR", kind));
    if (x_resp[second] || x_rdata[second] !== ID_VALUE) fail("ID read after hresetn failed");
    wait_desc_ready(4000, "after both resets");
    check_groups("after both resets");
    reload_versions();
    set_reset_maps();
    desc_hold = 0;
    wait_quiet(20000, "after both resets");
    check_counters("after both resets");
  endtask

  task automatic test_resets();
    reset_garbage = 1;
    lat_min = 8;
    lat_max = 30;
    bubble_pct = 10;
    arready_pct = 90;
    for (int p = 0; p < PORTS; p++) begin
      drain_mode[p] = DRAIN_RANDOM;
      drain_pct[p] = 60 + rnd_below(2, 41);
      ack_delay_max[p] = 10;
    end
    run_start();
    set_reset_maps();
    reset_core_alone(seed % 2 == 1);
    reset_core_alone(seed % 2 == 0);
    reset_core_full();
    for (int kind = 0; kind < 4; kind++) reset_hclk_alone(kind);
    reset_hclk_waiting();
    wait_quiet(20000, "after hresetn alone");
    check_counters("after hresetn alone");
    for (int kind = 0; kind < 3; kind++) reset_both(kind);
    reset_test_mode();
  endtask

  // Core reset edge swept over the cycles of a GROUP_CFG write or a counter read
  task automatic sweep_core_point(bit write, int offset);
    int id;
    int expected;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] readback;
    bit error;
    real target;
    old_value = hreg_group[2];
    value = random_cfg();
    while ((value & GROUP_CFG_BITS) == old_value) value = random_cfg();
    expected = exp_accepted;
    if (write) id = ahb_push(REG_GROUP_CFG + 12'(4 * 2), 1, value, 3'd2, 1, 2'b10);
    else id = ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'd2, 1, 2'b10);
    while (x_state[id] < XFER_DATA) @(hclk_tick);
    target = x_t_addr[id] + offset * core_period;
    core_mid();
    while ($realtime < target) #(core_period);
    desc_hold = 1;
    core_reset_pulse(CORE_RESET_NS, 1);
    ahb_wait(id);
    wait_desc_ready(4000, "after a swept core reset");
    if (write && x_resp[id]) begin
      reg_read(REG_GROUP_CFG + 12'(4 * 2), readback, error);
      if (readback !== old_value && readback !== (value & GROUP_CFG_BITS))
        fail($sformatf("GROUP_CFG[2] reads %h after a refused write of %h over %h", readback, value, old_value));
      hreg_group[2] = readback;
    end
    if (!write && !x_resp[id] && x_rdata[id] !== expected)
      fail($sformatf("DESC_ACCEPTED read across a core reset returned %0d, expected %0d or ERROR", x_rdata[id], expected));
    $display("sweep: core reset %0d cycles into a %s: %s", offset, write ? "GROUP_CFG write" : "counter read",
             x_resp[id] ? "ERROR" : "OKAY");
    reload_versions();
    desc_hold = 0;
    if (write) begin
      queue_page(new_page(2, KIND_RANDOM));
      wait_quiet(3000, "after a swept core reset");
    end
  endtask

  // hresetn edge swept over the cycles of a GROUP_CFG write or a counter read
  task automatic sweep_hreset_point(bit write, int offset);
    int id;
    int first;
    int expected;
    logic [31:0] value;
    value = random_cfg();
    expected = exp_accepted;
    if (write) id = ahb_push(REG_GROUP_CFG + 12'(4 * 3), 1, value, 3'd2, 1, 2'b10);
    else id = ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'd2, 1, 2'b10);
    while (x_state[id] < XFER_DATA) @(hclk_tick);
    repeat (offset) @(hclk_tick);
    if (seed % 2 == 0) #(0.75);
    hreset_assert();
    case (offset % 3)
      0: first = ahb_push(REG_ID, 0, '0, 3'd2, 1, 2'b10);
      1: first = ahb_push(REG_GROUP_CFG + 12'(4 * 5), 1, random_cfg(), 3'd2, 1, 2'b10);
      default: first = ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'd2, 1, 2'b10);
    endcase
    wait_hreset_done();
    ahb_wait(first);
    ahb_wait(id);
    if (x_state[id] == XFER_DONE) begin
      if (x_resp[id]) fail("swept transfer that completed before hresetn ended with ERROR");
      if (!write && x_rdata[id] !== expected) fail($sformatf("DESC_ACCEPTED reads %0d, expected %0d", x_rdata[id], expected));
    end
    if (x_resp[first]) fail("transfer at the first edge after hresetn ended with ERROR");
    if (offset % 3 == 0 && x_rdata[first] !== ID_VALUE) fail("ID at the first edge after hresetn is wrong");
    if (offset % 3 == 2 && x_rdata[first] !== expected) fail("DESC_ACCEPTED at the first edge after hresetn is wrong");
    $display("sweep: hresetn %0d hclk cycles into a %s: %s", offset, write ? "GROUP_CFG write" : "counter read",
             (x_state[id] == XFER_DONE) ? "completed before" : "dropped");
    wait_desc_ready(4000, "after a swept hresetn");
    check_groups("after a swept hresetn");
    queue_page(new_page(3, KIND_RANDOM));
    wait_quiet(3000, "after a swept hresetn");
  endtask

  task automatic test_sweep();
    int id;
    real write_ns;
    real read_ns;
    lat_min = 5;
    lat_max = 5;
    quiet_idle = 24;
    run_start();
    set_reset_maps();
    id = ahb_push(REG_GROUP_CFG + 12'(4 * 2), 1, random_cfg(), 3'd2, 1, 2'b10);
    ahb_wait(id);
    write_ns = x_t_done[id] - x_t_addr[id];
    id = ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'd2, 1, 2'b10);
    ahb_wait(id);
    read_ns = x_t_done[id] - x_t_addr[id];
    $display("sweep: a GROUP_CFG write takes %0.1f ns, a counter read %0.1f ns", write_ns, read_ns);
    for (int k = 0; k <= int'($ceil(write_ns / core_period)) + 3; k++) sweep_core_point(1, k);
    for (int k = 0; k <= int'($ceil(read_ns / core_period)) + 3; k++) sweep_core_point(0, k);
    for (int k = 0; k <= int'($ceil(write_ns / HCLK_PERIOD)) + 2; k++) sweep_hreset_point(1, k);
    for (int k = 0; k <= int'($ceil(read_ns / HCLK_PERIOD)) + 2; k++) sweep_hreset_point(0, k);
    check_counters("after the sweeps");
    hreset_ready_trials();
    core_reset_trials();
  endtask

  // Check hreadyout and hresp at every hclk edge with hresetn low, the first one included
  task automatic hreset_ready_monitor();
    forever begin
      @(posedge hclk);
      if (hresetn) hreset_low_run = 0;
      else begin
        hreset_low_run++;
        hreset_edges_checked++;
        if (hreadyout !== 1'b1)
          fail($sformatf("ahb_reset: %s: hreadyout is %b at hclk edge %0d with hresetn low", hreset_case, hreadyout,
                         hreset_low_run));
        if (hresp !== 1'b0)
          fail($sformatf("ahb_reset: %s: hresp is %b at hclk edge %0d with hresetn low", hreset_case, hresp,
                         hreset_low_run));
      end
    end
  endtask

  task automatic hreset_monitor_start();
    if (hreset_monitor_on) return;
    hreset_monitor_on = 1;
    fork
      hreset_ready_monitor();
    join_none
  endtask

  function automatic string hreset_access_name(int kind);
    case (kind)
      0: return "DESC_ACCEPTED read";
      1: return "GROUP_CFG[6] write";
      2: return "halfword read of 102 (ERROR)";
      default: return "word write to 042 (ERROR)";
    endcase
  endfunction

  function automatic int hreset_access_push(int kind);
    case (kind)
      0: return ahb_push(REG_DESC_ACCEPTED, 0, '0, 3'd2, 1, 2'b10);
      1: return ahb_push(REG_GROUP_CFG + 12'(4 * 6), 1, random_cfg(), 3'd2, 1, 2'b10);
      2: return ahb_push(REG_DESC_ACCEPTED + 12'h002, 0, '0, 3'd1, 1, 2'b10);
      default: return ahb_push(REG_GROUP_CFG + 12'h002, 1, random_cfg(), 3'd2, 1, 2'b10);
    endcase
  endfunction

  // Measure the wait states of one access kind at both hclk phases against core_clk
  task automatic hreset_probe(int kind, output int waits);
    int id;
    waits = 0;
    for (int k = 0; k < 2; k++) begin
      repeat (8 + k) @(hclk_tick);
      id = hreset_access_push(kind);
      ahb_wait(id);
      if (x_resp[id] !== (kind >= 2))
        fail($sformatf("ahb_reset: %s without reset ended with %s", hreset_access_name(kind), x_resp[id] ? "ERROR" : "OKAY"));
      else if (kind == 0 && x_rdata[id] !== exp_accepted)
        fail($sformatf("ahb_reset: DESC_ACCEPTED reads %0d, expected %0d", x_rdata[id], exp_accepted));
      waits = max_int(waits, x_waits[id]);
    end
    repeat (8) @(hclk_tick);
  endtask

  // Assert hresetn offset ns after the edge that opens cycle position of the access's data phase
  task automatic hreset_trial(int kind, int position, real offset);
    int id;
    longint checked_before;
    real sampled;
    string outcome;
    id = hreset_access_push(kind);
    while (x_state[id] < XFER_ADDRESS) @(hclk_tick);
    sampled = next_hclk_edge($realtime);
    #(sampled + (position - 1) * HCLK_PERIOD + offset - $realtime);
    hreset_case = $sformatf("%s, hresetn falling %0.3f ns into cycle %0d of the data phase", hreset_access_name(kind),
                            offset, position);
    checked_before = hreset_edges_checked;
    hreset_assert();
    wait_hreset_done();
    ahb_wait(id);
    if (x_t_addr[id] < sampled - 0.001 || x_t_addr[id] > sampled + 0.001)
      fail($sformatf("bench: %s sampled at %0.3f ns, planned for %0.3f ns", hreset_case, x_t_addr[id], sampled));
    if (hreset_edges_checked - checked_before < HRESET_CYCLES)
      fail($sformatf("bench: %s: only %0d edges with hresetn low", hreset_case, hreset_edges_checked - checked_before));
    outcome = (x_state[id] == XFER_DROPPED) ? "dropped" : "completed";
    $display("ahb_reset: %s: %0d edges with hresetn low checked, transfer %s", hreset_case,
             hreset_edges_checked - checked_before, outcome);

    // Wait for the default maps and a free channel
    wait_desc_ready(4000, $sformatf("after %s", hreset_case));
    if (kind == 1) reg_expect(x_addr[id], GROUP_CFG_DEFAULT, $sformatf("GROUP_CFG after %s", hreset_case));
    repeat (8) @(hclk_tick);
  endtask

  // Sweep hresetn over the wait states of core accesses and the first cycle of an ERROR
  task automatic hreset_ready_trials();
    int last [4];
    int positions;
    real early;
    real middle;
    real late;
    early = 0.1;
    middle = 1.3;
    late = HCLK_PERIOD - 0.115;
    hreset_monitor_start();
    ahb_no_gap = 1;

    // Measure each access kind
    positions = 0;
    for (int kind = 0; kind < 4; kind++) begin
      int waits;
      hreset_probe(kind, waits);
      last[kind] = (kind < 2) ? waits + 1 : waits;
      if (kind >= 2 && waits != 1)
        fail($sformatf("ahb_reset: %s has %0d cycles with hreadyout low, expected 1", hreset_access_name(kind), waits));
      positions = max_int(positions, last[kind]);
      $display("ahb_reset: %s, wait states without reset: %0d", hreset_access_name(kind), waits);
    end

    // Cover core accesses up to their last cycle, ERROR responses in their first
    for (int position = 1; position <= positions; position++) begin
      for (int kind = 0; kind < 4; kind++) if (position <= last[kind]) hreset_trial(kind, position, early);
      for (int kind = 2; kind < 4; kind++) if (position <= last[kind]) hreset_trial(kind, position, middle);
      for (int kind = 0; kind < 4; kind++) if (position <= last[kind]) hreset_trial(kind, position, late);
    end
    ahb_no_gap = 0;
  endtask

  task automatic test_ahb_reset();
    hreset_monitor_start();
    run_start();
    hreset_ready_trials();
    check_groups("after the hresetn trials");
  endtask

  function automatic void core_reset_fail(string what);
    fail($sformatf("core_reset: %s: %s at core_clk edge %0d with core_rst_n low", core_reset_case, what, core_reset_low_run));
  endfunction

  // Check the handshake outputs at every core_clk edge with core_rst_n low, the first one included
  task automatic core_reset_monitor();
    forever begin
      @(posedge core_clk);
      if (core_rst_n) core_reset_low_run = 0;
      else begin
        core_reset_low_run++;
        core_reset_edges_checked++;
        if (desc_ready !== 1'b0) core_reset_fail($sformatf("desc_ready is %b", desc_ready));
        if (m_axi_arvalid !== 1'b0) core_reset_fail($sformatf("m_axi_arvalid is %b", m_axi_arvalid));
        if (m_axi_rready !== 1'b0) core_reset_fail($sformatf("m_axi_rready is %b", m_axi_rready));
        for (int p = 0; p < PORTS; p++)
          if (egress_valid[p] !== 1'b0) core_reset_fail($sformatf("egress%0d_valid is %b", p, egress_valid[p]));
        if (desc_valid === 1'b1 && desc_ready === 1'b1) core_reset_fail("a descriptor was taken");
        if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) core_reset_fail("a read address was taken");
        if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) core_reset_fail("a read beat was taken");
      end
    end
  endtask

  task automatic core_reset_monitor_start();
    if (core_reset_monitor_on) return;
    core_reset_monitor_on = 1;
    fork
      core_reset_monitor();
    join_none
  endtask

  function automatic string core_reset_kind_name(int kind);
    case (kind)
      0: return "descriptor offered";
      1: return "read address waiting";
      default: return "pages streaming";
    endcase
  endfunction

  // Assert core_rst_n offset ns before the edge at which a transfer of the given kind is due
  task automatic core_reset_trial(int kind, int index, real offset);
    int saved_arready;
    int saved_bubble;
    int beat;
    int waited;
    int cycles;
    longint checked_before;
    real target;
    bit reached;
    bit streaming;
    saved_arready = arready_pct;
    saved_bubble = bubble_pct;

    // Set up the transfer, due at the second edge from now
    case (kind)
      0: begin
        @(core_tick);
        queue_page(new_page(index % GROUPS, KIND_RANDOM));
      end
      1: begin
        arready_pct = 0;
        queue_page(new_page(index % GROUPS, KIND_RANDOM));
        waited = 0;
        do begin
          @(core_tick);
          waited++;
        end while (!s_arvalid && waited < 200);
      end
      default: begin
        bubble_pct = 0;
        for (int i = 0; i < 3; i++) queue_page(new_page(4, KIND_RANDOM));
        beat = 8 + rnd_below(2, 40);
        waited = 0;
        do begin
          @(core_tick);
          waited++;
          streaming = 0;
          for (int p = 0; p < PORTS; p++) if (s_valid[p]) streaming = 1;
          streaming = streaming && s_rvalid && s_rready && mem_cur >= 0 && mem_beat >= beat;
        end while (!streaming && waited < 2000);
      end
    endcase
    target = now_core + 2.0 * core_period;
    #(target - offset - $realtime);

    // Confirm the edge before and the inputs due at the edge itself
    case (kind)
      0: reached = s_desc_ready && nx_desc_valid;
      1: reached = s_arvalid && !s_arready && !nx_arready;
      default: begin
        reached = 0;
        for (int p = 0; p < PORTS; p++) if (s_valid[p]) reached = 1;
        reached = reached && s_rvalid && s_rready && nx_rvalid;
      end
    endcase
    core_reset_case = $sformatf("%s, core_rst_n falling %0.3f ns before an edge", core_reset_kind_name(kind), offset);
    if (!reached) fail($sformatf("bench: %s: the transfer was not due at the first edge", core_reset_case));

    checked_before = core_reset_edges_checked;
    desc_hold = 1;
    core_reset_pulse(CORE_RESET_NS, 1);
    arready_pct = saved_arready;
    bubble_pct = saved_bubble;
    cycles = int'($ceil(CORE_RESET_NS / core_period - 0.001));
    if (core_reset_edges_checked - checked_before < cycles)
      fail($sformatf("bench: %s: only %0d edges with core_rst_n low", core_reset_case,
                     core_reset_edges_checked - checked_before));
    $display("core_reset: %s: %0d edges with core_rst_n low checked", core_reset_case,
             core_reset_edges_checked - checked_before);

    // Wait for the reloaded maps and the pages left over
    wait_desc_ready(4000, $sformatf("after %s", core_reset_case));
    reload_versions();
    desc_hold = 0;
    wait_quiet(8000, $sformatf("after %s", core_reset_case));
  endtask

  // Run ten trials of each kind, with core_rst_n falling 0.5 to 0.95 cycles before the edge
  task automatic core_reset_trials();
    real fractions [10];
    int saved_garbage;
    fractions = '{0.5, 0.55, 0.6, 0.65, 0.7, 0.78, 0.816, 0.85, 0.9, 0.95};
    core_reset_monitor_start();
    saved_garbage = reset_garbage;
    reset_garbage = 1;
    wait_quiet(8000, "before the core reset trials");
    set_reset_maps();
    $display("core_reset: %0d trials with core_rst_n falling before a descriptor, read address or read beat",
             3 * $size(fractions));
    for (int i = 0; i < $size(fractions); i++)
      for (int kind = 0; kind < 3; kind++) core_reset_trial(kind, i, fractions[i] * core_period);
    reset_garbage = saved_garbage;

    // Send traffic through the recovered block
    send_pages(8);
    wait_quiet(8000, "after the core reset trials");
    check_counters("after the core reset trials");
  endtask

  task automatic test_core_reset();
    run_start();
    core_reset_trials();
  endtask

  // Set-up
  function automatic void init();
    longint unsigned h;
    h = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < test_name.len(); i++) h = (h ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    for (int i = 0; i < 3; i++) rng_state[i] = h ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15) ^ (64'(i) << 56);
    data_seed = 32'(rnd64(2));
    run_tag = 7'(rnd64(2));
    if (seed == 1) hclk_phase = 0.37;
    else begin
      hclk_phase = 0.1 + real'(rnd_below(2, 2300)) / 1000.0;
      if ($floor(hclk_phase * 2.0 + 0.1) != $floor(hclk_phase * 2.0 - 0.1)) hclk_phase += 0.2;
    end
    core_cycle = 0;
    hclk_cycle = 0;
    mismatches = 0;
    finished = 0;
    uncontended = 0;
    core_low_edges = 0;
    core_live = 0;
    core_ignore = 1;
    epoch = 0;
    core_rise_time = NEVER;
    hreset_fall_time = 0.0;
    hreset_rise_time = -1.0;
    hreset_release_wanted = 1;
    default_pending = 0;
    idle_cycles = 0;
    quiet_idle = 64;
    rready_bound = RREADY_BOUND;
    quiet_from = 0;
    n_desc = 0;
    desc_handshakes = 0;
    desc_cur = -1;
    desc_hold = 0;
    desc_gap_pct = 0;
    ar_cur = -1;
    ar_next = 0;
    ar_held = '0;
    mem_cur = -1;
    mem_beat = 0;
    mem_show = 0;
    mem_gap_done = 0;
    mem_wait = 0;
    outstanding = 0;
    lat_min = 8;
    lat_max = 16;
    bubble_pct = 0;
    arready_pct = 100;
    reset_garbage = 0;
    bad_burst = 0;
    sc_next = 0;
    sc_lo = 0;
    latency_max = 0;
    first_r_time = -1.0;
    last_egress_time = -1.0;
    watch_page = -1;
    exp_accepted = 0;
    exp_dropped = 0;
    exp_pages_done = 0;
    exp_error_beats = 0;
    ack_err_low = 0;
    ack_err_high = 0;
    clear_from = 0.0;
    clear_to = 0.0;
    x_count = 0;
    ah_address = -1;
    ah_data = -1;
    ah_data_dut = 0;
    ah_idle_dut = 0;
    ah_error_first = 0;
    ah_owner_next = 0;
    hreset_low_edges = 0;
    ahb_live = 0;
    ahb_first_after_reset = 0;
    ahb_no_gap = 0;
    ahb_gap_pct = 30;
    dummy_wait_pct = 30;
    hreset_case = "power-up reset";
    hreset_edges_checked = 0;
    hreset_low_run = 0;
    hreset_monitor_on = 0;
    core_reset_case = "";
    core_reset_edges_checked = 0;
    core_reset_low_run = 0;
    core_reset_monitor_on = 0;
    for (int i = 0; i < 4; i++) score_history[i] = '0;
    for (int s = 0; s < SLOTS; s++) slot_owner[s] = -1;
    for (int g = 0; g < GROUPS; g++) begin
      gv_n[g] = 0;
      void'(version_add(g, GROUP_CFG_DEFAULT, 0.0, 0.0));
      hreg_group[g] = GROUP_CFG_DEFAULT;
      default_version[g] = 0;
      group_weight[g] = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_cur[p] = -1;
      port_scan[p] = 0;
      ack_cursor[p] = 0;
      occ[p] = 0;
      out_known[p] = 0;
      out_data[p] = '0;
      out_slot[p] = '0;
      out_beat[p] = '0;
      out_last[p] = 0;
      out_error[p] = 0;
      drain_after[p] = 0;
      spurious_left[p] = 0;
      ack_kind[p] = ACK_NONE;
      ack_page[p] = -1;
      repeat_due[p] = 0;
      repeat_slot[p] = '0;
      last_ack_edge[p] = 0;
      egress_credit[p] = 1'b0;
      egress_ack_valid[p] = 1'b0;
      egress_ack_slot[p] = '0;
      nx_credit[p] = 1'b0;
      nx_ack_valid[p] = 1'b0;
      nx_ack_slot[p] = '0;
      for (int b = 0; b < BEATS; b++) watch_edge[p][b] = 0;
    end
    tiles_plain();
    meas_reset(0);
  endfunction

  // Watchdog of every run
  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
    finish_run();
  endtask

  initial begin : main
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    init();
    trace_acks = $test$plusargs("trace_acks");
    if (test_name == "workload") limit_ns = 60000.0;
    else if (test_name == "resets" || test_name == "sweep") limit_ns = 120000.0;
    else if (test_name == "ahb_reset") limit_ns = 20000.0;
    else if (test_name == "core_reset") limit_ns = 40000.0;
    else limit_ns = 80000.0;
    $display("kv_page_gather_tb: test %s, seed %0d, core_clk %0.3f ns, hclk %0.1f ns at phase %0.3f ns",
             test_name, seed, core_period, HCLK_PERIOD, hclk_phase);
    fork
      core_clock();
      hclk_clock();
      core_process();
      hclk_process();
      watchdog(limit_ns);
    join_none
    if (test_name == "workload") test_workload();
    else if (test_name == "latency") test_latency();
    else if (test_name == "groups") test_groups();
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "drift") test_drift();
    else if (test_name == "acks") test_acks();
    else if (test_name == "reuse") test_reuse();
    else if (test_name == "config") test_config();
    else if (test_name == "errors") test_errors();
    else if (test_name == "resets") test_resets();
    else if (test_name == "sweep") test_sweep();
    else if (test_name == "ahb_reset") test_ahb_reset();
    else if (test_name == "core_reset") test_core_reset();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
