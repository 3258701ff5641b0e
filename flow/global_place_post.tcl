# After global placement

# Move the score registers beside their pins, then stitch the scan chains by location
set flow_dir [file dirname [info script]]
source $flow_dir/score_place.tcl
source $flow_dir/scan/scan_stitch.tcl
