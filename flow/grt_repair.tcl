# Timing repair on global-route parasitics

# Repair inside an incremental global route, so that only the nets that change are routed again
set report_dir $::env(REPORTS_DIR)
set flow_dir [file dirname [info script]]
estimate_parasitics -global_routing
source $flow_dir/stage_report.tcl
report_stage 5_grt_routed_before_repair

# Split each clock net that the global route takes over the tree stage's 54 ps slew aim at the slow
# corner between its driver and a clone of it (clock_clone.tcl), and route the changed nets. The
# global route is where the band detours first show: on pass-7 its estimate read every tree pin
# that the extraction found over 60 ps. Hold and setup below then see the new clock arrivals.
# The clones are made outside the resizer's commands, which keep the estimate's list of changed
# nets; left pending, that list stopped the incremental route's next estimate (EST-0104), so
# the round estimates every net again before the changed nets are routed.
source $flow_dir/clock_clone.tcl

# Route the changed nets, and the whole block again where the incremental route leaves overflow
# On pass-11 the first clone round's incremental route ended on GRT-0116 after five clones, where
# the full route of the same tree had none. The full route is run without -allow_congestion, so
# the stage still stops on overflow that it cannot clear.
proc grt_route_changed {report} {
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "grt: incremental route left overflow ($message), so the whole block is routed again"
    global_route -congestion_iterations 30 -congestion_report_file $report -verbose
  }
}

proc grt_clock_clone_round {report} {
  set over [clock_clone_over 54.0 $report]
  if {![llength $over]} {
    return 0
  }
  global_route -start_incremental
  set clones [clock_clone_repair_nets $over]
  estimate_parasitics -placement
  detailed_placement
  grt_route_changed [file rootname $report]_congestion.rpt
  estimate_parasitics -global_routing
  return [llength $clones]
}
# Up to three rounds, all ahead of the hold repair: clones made after it, on the trial clone-p8
# (runs/clock-slew.rst), left hold at -16.7 ps at the slow corner at the end of the stage.
for {set round 1} {$round <= 3} {incr round} {
  if {![grt_clock_clone_round $report_dir/5_grt_clock_slew_$round.rpt]} {
    break
  }
}
global_route -start_incremental

# Repair slew and capacitance with margin for the length that the detailed route adds, then
# setup to the global-route stage's 40 ps target with 10 ps
# to spare, with scan_enable held at 0 as in cts_repair.tcl
repair_design -slew_margin 15 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_enable]

# Repair what hold the tree stage left, with the hold buffers only. The nets that the repair
# changes take placement estimates while every other net keeps the route's, as in the tree
# stage: inside the incremental route each of pass-11's 1,200 hold iterations routed its nets
# again. The route of the changed nets below, and the residual round after the setup round,
# measure and mend what the estimate missed. On pass-11's tree (trial grt-fast) the stage took
# 55 minutes in place of 1 h 51 min, with 2,723 hold buffers in place of 2,685, and ended at
# func setup +50.3 ps (+53.2) and hold +5.0 ps at FF (+4.8).
est::set_parasitics_src placement
source $flow_dir/hold_repair.tcl

# Legalize the new cells and route what changed
detailed_placement
grt_route_changed $report_dir/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_stage 5_grt_after_hold

# Repair setup once more on the new route, keeping the hold buffers. On grt-8 the hold round
# put 1,432 buffers on input stems, and after legalization and the route the descriptor ring's
# page bits missed setup by 46.6 ps; this round took them to +20.5 ps with hold unchanged.
global_route -start_incremental
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 50 -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_enable]
detailed_placement
grt_route_changed $report_dir/congestion_post_repair_setup.rpt
estimate_parasitics -global_routing
report_stage 5_grt_after_setup

# Residual hold round on the route, inside an incremental route. On grt-fast the hold round's
# route left 1 endpoint at -1.1 ps at FF, and this round took 4 buffers.
global_route -start_incremental
source $flow_dir/hold_repair.tcl
detailed_placement
grt_route_changed $report_dir/congestion_post_repair_hold.rpt
estimate_parasitics -global_routing
clock_clone_over 54.0 $report_dir/5_grt_clock_slew.rpt
write_guides $::env(RESULTS_DIR)/route.guide
