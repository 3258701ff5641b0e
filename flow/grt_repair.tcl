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

# Repair hold at the fast corner, within a bounded number of iterations. Where the global route
# takes a clock net round a macro, its registers miss hold by up to 150 ps, and repair stalls.
set hold_limits {-max_iterations 400}
source [file join [file dirname [info script]] hold_repair.tcl]

# Repair setup once more, keeping the hold buffers, then hold again. Hold buffers on a port's
# stem slow every path behind it, such as m_axi_rresp into the error gate's enable (63 ps left).
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 50 -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_enable]
source [file join [file dirname [info script]] hold_repair.tcl]

# Legalize the new cells and route what changed
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_post_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
