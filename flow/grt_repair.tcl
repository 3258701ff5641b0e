# Timing repair on global-route parasitics

# Repair inside an incremental global route, so that only the nets that change are routed again
set report_dir $::env(REPORTS_DIR)
estimate_parasitics -global_routing
global_route -start_incremental

# Repair slew and capacitance, then setup to the global-route stage's 40 ps target with 10 ps
# to spare, with scan_enable held at 0 as in cts_repair.tcl
repair_design -verbose
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_enable]

# Hold is not repaired at this stage. Where the global route takes a clock net round a macro, its
# registers miss hold by up to 150 ps, and repair stalled there for over 1,700 iterations without
# moving the worst endpoint. Those misses go on to sign-off and to the ECO stage.

# Legalize the new cells and route what changed
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_post_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
