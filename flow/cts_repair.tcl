# Timing repair after the clock tree

# Read the constraints again against the built tree, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
foreach clock {core_clk hclk} {
  foreach corner {slow fast} {
    puts [format "cts: %s mean arrival at %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# Allow SLVT again for setup repair, which cts_prepare.tcl barred from the tree
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

# Route globally and repair on the routed estimates, so that hold is repaired against the clock
# arrivals that the route gives. The global-route stage routes every net again afterwards.
detailed_placement -max_displacement {50 40}
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_report.tcl]
report_stage 4_cts_routed_before_repair

# Let the nets that repair changes take placement estimates, while every other net keeps the
# route's. Repairing inside an incremental route instead took 1.3 s an iteration, 17 minutes
# for a fifth of the hold repair.
est::set_parasitics_src placement

# Repair setup to the clock-tree stage's 80 ps target, with 10 ps for legalization.
# Hold scan_enable at 0 for it, as the functional mode is signed off. Shift runs at 100 MHz, so
# its setup never binds, and its paths into the hclk flops lose the whole tree latency against
# the 1000 ps crossing bound. Hold below is repaired with scan_enable free.
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 90 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_enable]

# Repair hold at the fast corner. With CTS_HOLD_SETUP_MARGIN set (ps), no hold buffer takes a
# path's setup slack under it, and the global-route stage repairs the hold that is left.
if {[env_var_exists_and_non_empty CTS_HOLD_SETUP_MARGIN]} {
  set ::hold_setup_margin $::env(CTS_HOLD_SETUP_MARGIN)
}
source [file join [file dirname [info script]] hold_repair.tcl]

# Repair setup once more, keeping the hold buffers, then hold again. Hold buffers on a port's
# stem slow every path behind it, such as m_axi_rresp into the error gate's enable (63 ps left).
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 90 -repair_tns 100 -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_enable]
source [file join [file dirname [info script]] hold_repair.tcl]

# Legalize the tree's delay buffers and the repair's cells. The default reach of 27 um left
# write registers unplaced in the channel of bank 1 once its hold buffers had filled it.
# The repaired block is not routed again here: that route only measured it (13 minutes on
# pass-11), and the global-route stage reports the same figures on its own first route.
detailed_placement -max_displacement {50 40}
estimate_parasitics -placement

# Report the stage's figures on placement estimates, as every stage before the route
report_stage 4_cts
