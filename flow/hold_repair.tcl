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

# A stage may keep its hold buffers off paths whose setup slack would fall under a margin of its
# own (::hold_setup_margin, ps); unset, the repair keeps to its default
set hold_args [list -hold_margin $::env(HOLD_SLACK_MARGIN)]
if {[info exists ::hold_setup_margin]} {
  lappend hold_args -setup_margin $::hold_setup_margin
}
repair_timing -hold {*}$hold_args -verbose
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)
