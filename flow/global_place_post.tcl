# After global placement

# Free scan_enable and the map and limit copies, which global_place_pre.tcl held
unset_case_analysis [get_ports scan_enable]
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match {u_regs.u_core.g_copy*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "copy_place: freed $freed copy cells"

# Move the hclk logic out of the west column, put the score and ingress registers in their rows
# and the handshake outputs' reset gates at their pins, then stitch the scan chains by location
set flow_dir [file dirname [info script]]
source $flow_dir/ahb_place.tcl
source $flow_dir/score_place.tcl
source $flow_dir/ingress_place.tcl
source $flow_dir/reset_gate_place.tcl
source $flow_dir/scan/scan_stitch.tcl
