# After global routing

# Repair on the routed estimates, then report timing and congestion
set flow_dir [file dirname [info script]]
source $flow_dir/grt_repair.tcl
source $flow_dir/grt_report.tcl
