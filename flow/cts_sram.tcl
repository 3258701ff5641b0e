# SRAM clock pins on the register tree

# Join each SRAM clock pin to the leaf net of the nearest register that drives the SRAM's
# inputs. The SRAM then sees the same clock as its write and command registers, so its setup
# and hold checks see no skew. cts_prepare.tcl took the pins off before the tree was built.
set block [ord::get_db_block]
foreach name $::cts_srams {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set nearest ""
  set nearest_distance 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs timing] {
    if {[get_property $start is_port]} continue
    set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {$register eq $inst} continue
    set register_clock [$register findITerm CLK]
    if {$register_clock eq "NULL" || [$register_clock getNet] eq "NULL"} continue
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register drives $name"
  }

  set leaf_net [[$nearest findITerm CLK] getNet]
  $clock_pin connect $leaf_net
  puts [format "cts: %s clock on %s with %s, %.1f um away" $name [$leaf_net getName] [$nearest getName] \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}
