# After the clock tree

# Hang the SRAMs on the register tree, balance the tree, then repair against it
set flow_dir [file dirname [info script]]
source $flow_dir/cts_sram.tcl
source $flow_dir/cts_balance.tcl
source $flow_dir/cts_repair.tcl
