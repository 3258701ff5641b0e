# After global placement

# Move the hclk logic out of the west column, put the score and ingress registers in their rows,
# then stitch the scan chains by location
set flow_dir [file dirname [info script]]
source $flow_dir/ahb_place.tcl
source $flow_dir/score_place.tcl
source $flow_dir/ingress_place.tcl
source $flow_dir/scan/scan_stitch.tcl
