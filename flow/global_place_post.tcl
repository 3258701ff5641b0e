# After global placement

# Move the score and ingress registers to their rows, then stitch the scan chains by location
set flow_dir [file dirname [info script]]
source $flow_dir/score_place.tcl
source $flow_dir/ingress_place.tcl
source $flow_dir/scan/scan_stitch.tcl
