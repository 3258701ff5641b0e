# Hold repair

# Repair hold with the hold buffers of the technology set-up and nothing else
set hold_buffers [exec cat $::env(FLOW_TECH_DIR)/hold_buffers.txt]
set other_buffers {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer] && [get_name $lib_cell] ni $hold_buffers} {
    lappend other_buffers $lib_cell
  }
}
set_dont_use $other_buffers

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)
