# Timing repair after the clock tree

# Read the constraints again against the built tree, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup to the clock-tree stage's 80 ps target, with 10 ps for legalization
repair_timing -setup -setup_margin 90 -repair_tns 100 -verbose

# Repair hold with LVT buffers only
set slvt_buffers [get_lib_cells -quiet */BUF*_ASAP7_75t_SL]
set_dont_use $slvt_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_use $slvt_buffers

detailed_placement
estimate_parasitics -placement
