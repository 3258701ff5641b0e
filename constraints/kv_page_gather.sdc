# KV-page gather constraints

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
}
if {$mode ni {func shift}} {
  error "kv_page_gather.sdc: unknown mode '$mode'"
}
set scan_enable_free [expr {[info exists ::env(FLOW_SCAN_ENABLE_FREE)] && $::env(FLOW_SCAN_ENABLE_FREE)}]

# Clocks
set core_period [dict get {func 1000 shift 10000} $mode]
set hclk_period [dict get {func 2500 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
# Limit clock-path slew to the sign-off bar, which the tree meets at the slow corner
set_max_transition -clock_path 60 [get_clocks {core_clk hclk}]

# Test inputs
if {$mode eq "func"} {
  # Hold test_mode at 0 in func, where it never opens the reset synchronizers.
  set_case_analysis 0 [get_ports test_mode]
  if {!$scan_enable_free} {
    # Hold scan_enable at 0 in func. The flow leaves it free so that repair also sees the shift paths.
    set_case_analysis 0 [get_ports scan_enable]
  }
} else {
  # Hold test_mode at 1 in shift, where the reset synchronizers are open to the tester.
  set_case_analysis 1 [get_ports test_mode]
  # Hold scan_enable at 1 in shift, where every chain shifts.
  set_case_analysis 1 [get_ports scan_enable]
}

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" egress*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

proc set_budget {clock direction patterns budget} {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {![llength $ports]} {
    error "kv_page_gather.sdc: no $direction port matches $patterns"
  }
  set outside [at_mean_arrival $clock]
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# Chain 15 runs on hclk, every other chain on core_clk
set hclk_chain 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != $hclk_chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set hclk_scan_in "scan_in\[$hclk_chain\]"
set hclk_scan_out "scan_out\[$hclk_chain\]"

if {$mode eq "func"} {
  # North edge: memory controller and attention sequencer
  set_budget core_clk input {m_axi_* desc_*} 400
  set_budget core_clk output {m_axi_* desc_*} 400

  # North-west edge: AHB-Lite subordinate, reset included
  set_budget hclk input {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn} 1000
  set_budget hclk output {hreadyout hrdata* hresp} 1000

  # South edge: egress ports
  set_budget core_clk input egress* 500
  set_budget core_clk output egress* 550

  # West and east edges: score feedthrough
  set_budget core_clk input score_in* 500
  set_budget core_clk output score_out* 500

  # North-west edge: test ports
  set_budget core_clk input {scan_enable test_mode} [expr {0.3 * $core_period}]
  set_budget core_clk input $core_scan_in [expr {0.3 * $core_period}]
  set_budget core_clk output $core_scan_out [expr {0.3 * $core_period}]
  set_budget hclk input $hclk_scan_in [expr {0.3 * $hclk_period}]
  set_budget hclk output $hclk_scan_out [expr {0.3 * $hclk_period}]
} else {
  # Every port in shift
  set shift_budget [expr {0.3 * 10000}]
  set_budget core_clk input {m_axi_* desc_* egress* score_in* core_rst_n} $shift_budget
  set_budget core_clk output {m_axi_* desc_* egress* score_out*} $shift_budget
  set_budget hclk input {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn} $shift_budget
  set_budget hclk output {hreadyout hrdata* hresp} $shift_budget
  set_budget core_clk input {scan_enable test_mode} $shift_budget
  set_budget core_clk input $core_scan_in $shift_budget
  set_budget core_clk output $core_scan_out $shift_budget
  set_budget hclk input $hclk_scan_in $shift_budget
  set_budget hclk output $hclk_scan_out $shift_budget
}

# Reset synchronizer cells
proc reset_sync_cells {instance} {
  set cells [get_cells -quiet -regexp "${instance}\\..*"]
  if {![llength $cells]} {
    error "kv_page_gather.sdc: no cell in $instance"
  }
  return $cells
}
set core_reset_sync [reset_sync_cells u_core_reset_sync]
set hclk_reset_sync [reset_sync_cells u_hclk_reset_sync]

# Bound core_rst_n into its synchronizer by one core_clk period. The reset is asserted asynchronously
# and released at any time, and the synchronizer's two stages resolve the release.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $core_reset_sync
# Drop the hold check of core_rst_n into its synchronizer, whose release is asynchronous to core_clk.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
# Bound core_rst_n through the gates that hold desc_ready, m_axi_arvalid, m_axi_rready and each
# egress valid low by one core_clk period less the setup uncertainty, against each output's
# budget. core_rst_n is asserted asynchronously and has no budget in func, so the bound counts from
# the pin, and it keeps these outputs low at every edge that comes a period or more after
# core_rst_n falls.
set_max_delay -ignore_clock_latency [expr {$core_period - 30}] -from [get_ports core_rst_n] \
  -to [get_ports {desc_ready m_axi_arvalid m_axi_rready egress*_valid}]
# Bound hresetn into its synchronizer by one hclk period. Only these asynchronous reset pins leave
# the AHB input budget, which the address-phase registers keep.
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn] -to $hclk_reset_sync
# Drop the hold check of hresetn into its synchronizer, whose assertion is asynchronous to hclk.
set_false_path -hold -from [get_ports hresetn] -to $hclk_reset_sync

# Clock crossings
set crossing_bound [expr {min($core_period, $hclk_period)}]
# Bound core_clk to hclk by the faster period. Every crossing goes through a synchronizer, or holds
# its data stable across the request and acknowledge handshake.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks hclk]
# Drop hold from core_clk to hclk, because the clocks are asynchronous and no edge pair is fixed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# Bound hclk to core_clk by the faster period. Every crossing goes through a synchronizer, or holds
# its data stable across the request and acknowledge handshake.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks core_clk]
# Drop hold from hclk to core_clk, because the clocks are asynchronous and no edge pair is fixed.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
